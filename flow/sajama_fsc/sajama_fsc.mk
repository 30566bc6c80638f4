# Sajama-FSC top level

TOP_JSON ?= design.json
TOP_SYNTH := build/synth/sajama_fsc
TOP_FLOW := build/flow/sajama_fsc
TOP_FILES = $(call design_files,$(TOP_JSON))
TOP_SDC := constraints/sajama_fsc.func.sdc
TOP_SCRIPTS := flow/sajama_fsc/settings.tcl flow/common/setup.tcl

# Macro views
# The tile's abstract and slow timing view come from its own flow.
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
TILE_VIEWS ?= build/flow/blend_tile
TILE_LEF ?= $(TILE_VIEWS)/blend_tile.lef
TILE_LIB ?= $(TILE_VIEWS)/blend_tile_slow.lib

TOP_STAGE = DESIGN_NAME=sajama_fsc RESULTS_DIR=$(TOP_FLOW) FLOW_SETTINGS=flow/sajama_fsc/settings.tcl \
	SDC_FILE=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB)

.PHONY: top top-synth top-floorplan top-place top-early clean-top

top: top-place

top-synth: $(TOP_SYNTH)/1_synth.v

top-floorplan: $(TOP_FLOW)/2_4_pdn.odb

top-place: $(TOP_FLOW)/3_place.def

# Synthesis
# The tile's Liberty cell takes the place of its RTL, so the tiles stay instances.
$(TOP_SYNTH)/1_synth.v: $(TOP_JSON) $(TOP_FILES) $(TOP_SDC) tools/synth.tcl $(TILE_LIB)
	@mkdir -p $(TOP_SYNTH)
	MACRO_LIBS="$(SRAM_LIB) $(TILE_LIB)" $(SYNTH) sajama_fsc $(TOP_SYNTH) $(TOP_SDC) $(TOP_FILES) 2>&1 \
		| tee $(TOP_SYNTH)/synth.log
	@test -s $@

# Floorplan, scan flops
$(TOP_FLOW)/2_1_floorplan.odb: $(TOP_SYNTH)/1_synth.v flow/sajama_fsc/floorplan.tcl $(TOP_SCRIPTS) \
		flow/common/scan_swap.tcl $(TOP_SDC) $(TILE_LEF)
	@mkdir -p $(TOP_FLOW)
	$(TOP_STAGE) SYNTH_NETLIST=$< $(PNR) -log $(TOP_FLOW)/2_1_floorplan.log flow/sajama_fsc/floorplan.tcl
	@test -s $@

# Tiles, SRAMs, blockages and taps
$(TOP_FLOW)/2_2_macros.odb: $(TOP_FLOW)/2_1_floorplan.odb flow/sajama_fsc/macros.tcl
	$(TOP_STAGE) $(PNR) -log $(TOP_FLOW)/2_2_macros.log flow/sajama_fsc/macros.tcl
	@test -s $@

# Pins
$(TOP_FLOW)/2_3_pins.odb: $(TOP_FLOW)/2_2_macros.odb flow/sajama_fsc/pins.tcl
	$(TOP_STAGE) $(PNR) -log $(TOP_FLOW)/2_3_pins.log flow/sajama_fsc/pins.tcl
	@test -s $@

# Power grid
$(TOP_FLOW)/2_4_pdn.odb: $(TOP_FLOW)/2_3_pins.odb flow/sajama_fsc/pdn.tcl
	$(TOP_STAGE) $(PNR) -log $(TOP_FLOW)/2_4_pdn.log flow/sajama_fsc/pdn.tcl
	@test -s $@

# Placement, scan chains
$(TOP_FLOW)/3_place.def: $(TOP_FLOW)/2_4_pdn.odb flow/sajama_fsc/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl \
		flow/common/vt_mix.tcl $(TILE_LIB)
	$(TOP_STAGE) $(PNR) -log $(TOP_FLOW)/3_place.log flow/sajama_fsc/place.tcl
	@test -s $(TOP_FLOW)/3_place.odb
	@test -s $@

# Check the placed top's constraints and taps
top-early: $(TOP_FLOW)/3_place.def
	$(SIGNOFF) run signoff/sajama_fsc.toml --early $< --out build/signoff_early/sajama_fsc

clean-top:
	rm -rf $(TOP_SYNTH) $(TOP_FLOW)

# Clock trees, routing and final database
include flow/sajama_fsc/route.mk
