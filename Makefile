# Sajama-FSC build

include tools/tools.mk

.DEFAULT_GOAL := all
include checks/checks_sim.mk
include checks/checks_phys.mk
include checks/checks_routed.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS

# Read a design description's file list
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: all ci tile tile-synth tile-floorplan tile-place tile-views tile-early clean-tile

all: tile

# Continuous integration
# Every step runs and prints PASS or FAIL, and the target fails if any step did. A fresh clone has
# no build folder, so a plain one is made.
ci:
	@test -d build || mkdir build
	@MAKE="$(MAKE)" PNR="$(PNR)" SIGNOFF="$(SIGNOFF)" THREADS=$(THREADS) bash flow/ci.sh

# Sign-off
# Every level is rebuilt from clean to GDS, signed off in turn, and held to the project's own
# checks. It runs outside continuous integration.
.PHONY: signoff release
signoff:
	@MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash flow/signoff.sh

# Release
# The same run under the release bars, where nothing may be open. Each level's figures are
# compared with runs/signoff.csv, which a run of its own has to write (signoff run --record).
release:
	@MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" SIGNOFF_FLAGS="--release" THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash flow/signoff.sh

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
$(TILE_FLOW)/3_place.def: $(TILE_FLOW)/2_3_pins.odb flow/blend_tile/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl \
		flow/common/vt_mix.tcl $(TILE_SETTINGS)
	$(TILE_STAGE) $(PNR) -log $(TILE_FLOW)/3_place.log flow/blend_tile/place.tcl
	@test -s $(TILE_FLOW)/3_place.odb
	@test -s $@

$(TILE_FLOW)/3_place.odb: $(TILE_FLOW)/3_place.def
	@test -s $@

# Hand-off views
# They come from the routed tile (TILE_VIEW_STAGE = 3_place gives early ones). Each corner's
# Liberty is written in a session of its own with only that corner's libraries, since with several
# loaded every view takes the slow delays. The SDC loses its driving cells, which the timing model
# would otherwise add to every arc. The written views go to view_arcs, and flow/views.mk pads
# their setup arcs into the views that the top reads.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_SOURCE = $(TILE_FLOW)/$(TILE_VIEW_STAGE).odb
TILE_VIEW_PARASITICS = $(if $(filter 6_final,$(TILE_VIEW_STAGE)),extracted,estimated)
TILE_VIEW_SDC := $(TILE_FLOW)/blend_tile.views.sdc
TILE_VIEW_ARCS := $(TILE_FLOW)/view_arcs
TILE_CORNERS := slow typical fast
TILE_VIEW_FILES := $(TILE_FLOW)/blend_tile.lef $(TILE_CORNERS:%=$(TILE_FLOW)/blend_tile_%.lib)

tile-views: $(TILE_VIEW_FILES)

$(TILE_VIEW_SDC): constraints/blend_tile.func.sdc
	@mkdir -p $(TILE_FLOW)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(TILE_FLOW)/blend_tile.lef: $(TILE_VIEW_SOURCE) flow/blend_tile/abstract.tcl $(TILE_SETTINGS)
	$(TILE_STAGE) VIEW_DATABASE=$< $(PNR) -log $(TILE_FLOW)/blend_tile_lef.log flow/blend_tile/abstract.tcl
	@test -s $@

$(TILE_CORNERS:%=$(TILE_VIEW_ARCS)/blend_tile_%.raw.lib): $(TILE_VIEW_ARCS)/blend_tile_%.raw.lib: $(TILE_VIEW_SOURCE) \
		$(TILE_VIEW_SDC) flow/blend_tile/timing_view.tcl $(TILE_SETTINGS)
	@mkdir -p $(TILE_VIEW_ARCS)
	$(TILE_STAGE) VIEW_DATABASE=$< VIEW_SDC=$(TILE_VIEW_SDC) VIEW_CORNER=$* VIEW_PARASITICS=$(TILE_VIEW_PARASITICS) \
		VIEW_LIB=$@ $(PNR) -log $(TILE_VIEW_ARCS)/blend_tile_$*.log flow/blend_tile/timing_view.tcl
	@test -s $@

# Clock tree, routing and final database
include flow/blend_tile/route.mk

# Check the placed tile's constraints and taps
tile-early: $(TILE_FLOW)/3_place.def
	$(SIGNOFF) run signoff/blend_tile.toml --early $< --out build/signoff_early/blend_tile

clean-tile:
	rm -rf $(TILE_SYNTH) $(TILE_FLOW)

# Top level
include flow/sajama_fsc/sajama_fsc.mk

# Layout pictures
# The pictures under runs/ are made by this target from the placed DEFs.
.PHONY: pictures
pictures: $(TILE_FLOW)/3_place.def $(TOP_FLOW)/3_place.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="" PICTURE_DEF=$(TILE_FLOW)/3_place.def \
		PICTURE_RESOLUTION=0.15 PICTURE_PNG=runs/blend_tile_placed.png openroad -no_init -exit flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LEF)" \
		PICTURE_DEF=$(TOP_FLOW)/3_place.def PICTURE_RESOLUTION=0.25 PICTURE_PNG=runs/sajama_fsc_placed.png \
		openroad -no_init -exit flow/common/picture.tcl
	convert runs/sajama_fsc_placed.png -resize 720x runs/sajama_fsc_small.png

# Spare pictures
# Each level's final layout with its spare cells in red and every cluster boxed and named.
SPARE_PICTURE_LEFS = --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
.PHONY: spare-pictures
spare-pictures: runs/blend_tile_spares.png runs/sajama_fsc_spares.png

runs/blend_tile_spares.png: $(TILE_FLOW)/6_final.def flow/spare_picture.py
	python3 flow/spare_picture.py --def $< $(SPARE_PICTURE_LEFS) --scale 6 --title "blend_tile, spare clusters in red" --png $@
	rm -f $(@:.png=.svg)

runs/sajama_fsc_spares.png: $(TOP_FLOW)/6_final.def flow/spare_picture.py
	python3 flow/spare_picture.py --def $< $(SPARE_PICTURE_LEFS) --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
		--lef $(TILE_LEF) --scale 2 --title "sajama_fsc, spare clusters in red" --png $@
	rm -f $(@:.png=.svg)

# Equivalence
include tools/equiv.mk

include flow/views.mk

# Mutant proofs
include tools/mutant_proofs.mk
include flow/clock_census.mk
include flow/hold_margins.mk
include flow/sajama_fsc_eco/eco.mk
include flow/sajama_fsc_eco/checks.mk
