# Sajama-FSC build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS

# Read a design description's file list
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: all tile tile-synth tile-floorplan tile-place tile-early clean-tile

all: tile

# Blend tile

TILE_JSON := designs/blend_tile.json
TILE_SYNTH := build/synth/blend_tile
TILE_FLOW := build/flow/blend_tile
TILE_FILES = $(call design_files,$(TILE_JSON))
TILE_SETTINGS := flow/blend_tile/settings.tcl flow/common/setup.tcl
TILE_STAGE = DESIGN_NAME=blend_tile RESULTS_DIR=$(TILE_FLOW) FLOW_SETTINGS=flow/blend_tile/settings.tcl \
	SDC_FILE=constraints/blend_tile.func.sdc

tile: tile-place

tile-synth: $(TILE_SYNTH)/1_synth.v

tile-floorplan: $(TILE_FLOW)/2_3_pins.odb

tile-place: $(TILE_FLOW)/3_place.def

# Synthesize
$(TILE_SYNTH)/1_synth.v: $(TILE_JSON) $(TILE_FILES) constraints/blend_tile.func.sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(TILE_SYNTH)
	$(SYNTH) blend_tile $(TILE_SYNTH) constraints/blend_tile.func.sdc $(TILE_FILES) 2>&1 | tee $(TILE_SYNTH)/synth.log
	@test -s $@

# Floorplan, scan swap, regions and taps
$(TILE_FLOW)/2_1_floorplan.odb: $(TILE_SYNTH)/1_synth.v flow/blend_tile/floorplan.tcl flow/common/scan_swap.tcl \
		$(TILE_SETTINGS) constraints/blend_tile.func.sdc
	@mkdir -p $(TILE_FLOW)
	$(TILE_STAGE) SYNTH_NETLIST=$< $(PNR) -log $(TILE_FLOW)/2_1_floorplan.log flow/blend_tile/floorplan.tcl
	@test -s $@

# Power grid
$(TILE_FLOW)/2_2_pdn.odb: $(TILE_FLOW)/2_1_floorplan.odb flow/blend_tile/pdn.tcl $(TILE_SETTINGS)
	$(TILE_STAGE) $(PNR) -log $(TILE_FLOW)/2_2_pdn.log flow/blend_tile/pdn.tcl
	@test -s $@

# Pins
$(TILE_FLOW)/2_3_pins.odb: $(TILE_FLOW)/2_2_pdn.odb flow/blend_tile/pins.tcl $(TILE_SETTINGS)
	$(TILE_STAGE) $(PNR) -log $(TILE_FLOW)/2_3_pins.log flow/blend_tile/pins.tcl
	@test -s $@

# Placement, scan stitch and design repair
$(TILE_FLOW)/3_place.def: $(TILE_FLOW)/2_3_pins.odb flow/blend_tile/place.tcl flow/common/scan_stitch.tcl \
		flow/common/vt_mix.tcl $(TILE_SETTINGS)
	$(TILE_STAGE) $(PNR) -log $(TILE_FLOW)/3_place.log flow/blend_tile/place.tcl
	@test -s $(TILE_FLOW)/3_place.odb
	@test -s $@

# Check the placed tile's constraints and taps
tile-early: $(TILE_FLOW)/3_place.def
	$(SIGNOFF) run signoff/blend_tile.toml --early $< --out build/signoff_early/blend_tile

clean-tile:
	rm -rf $(TILE_SYNTH) $(TILE_FLOW)

# Top level
include flow/sajama_fsc/sajama_fsc.mk
