# Sajama-FSC top clock tree, routing and final database

.PHONY: top-cts top-route top-eco top-final

top-cts: $(TOP_FLOW)/4_cts.odb

top-route: $(TOP_FLOW)/5_3_fill.odb

top-eco: $(TOP_FLOW)/5_4_eco.odb

top-final: $(TOP_FLOW)/6_final.gds

# Fast timing view of the tile
# Stages after placement load the slow and fast corners, each with its own view.
TILE_FAST_LIB ?= $(TILE_VIEWS)/blend_tile_fast.lib
TOP_CORNER_STAGE = $(TOP_STAGE) TILE_FAST_LIB=$(TILE_FAST_LIB)
TOP_ROUTE_SCRIPTS := $(TOP_SCRIPTS) flow/sajama_fsc/clock_report.tcl flow/common/vt_mix.tcl flow/common/vt_return.tcl flow/common/scan_reorder.tcl \
	flow/common/hold_endpoints.tcl $(TOP_SDC)

# Clock trees and timing repair
$(TOP_FLOW)/4_cts.odb: $(TOP_FLOW)/3_place.def flow/sajama_fsc/cts.tcl $(TOP_ROUTE_SCRIPTS) $(TILE_LIB) $(TILE_FAST_LIB)
	$(TOP_CORNER_STAGE) $(PNR) -log $(TOP_FLOW)/4_cts.log flow/sajama_fsc/cts.tcl
	@test -s $@

# Global route, repair, detailed route and fill
$(TOP_FLOW)/5_3_fill.odb: $(TOP_FLOW)/4_cts.odb flow/sajama_fsc/route.tcl $(TOP_ROUTE_SCRIPTS)
	$(TOP_CORNER_STAGE) $(PNR) -log $(TOP_FLOW)/5_route.log flow/sajama_fsc/route.tcl
	@test -s $@

# ECO on extracted wires
$(TOP_FLOW)/5_4_eco.odb: $(TOP_FLOW)/5_3_fill.odb flow/sajama_fsc/eco.tcl flow/common/eco.tcl flow/common/extract.tcl flow/common/eco_check.tcl $(TOP_ROUTE_SCRIPTS)
	$(TOP_CORNER_STAGE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(PNR) -log $(TOP_FLOW)/5_4_eco.log flow/sajama_fsc/eco.tcl
	@test -s $@

# Final database, DEF, netlist and GDS
# The GDS takes in the tile's own GDS, which its flow writes beside its views.
TILE_GDS ?= $(TILE_VIEWS)/6_final.gds

$(TOP_FLOW)/6_final.gds: $(TOP_FLOW)/5_4_eco.odb flow/sajama_fsc/final.tcl flow/common/extract.tcl $(TOP_ROUTE_SCRIPTS) $(TILE_GDS)
	$(TOP_CORNER_STAGE) TILE_GDS=$(TILE_GDS) $(PNR) -log $(TOP_FLOW)/6_final.log flow/sajama_fsc/final.tcl
	@test -s $(TOP_FLOW)/6_final.def
	@test -s $@

# Hold buffers by interface
.PHONY: top-hold-census
top-hold-census: $(TOP_FLOW)/6_final.gds flow/common/hold_census.tcl
	CENSUS_DATABASE=$(TOP_FLOW)/6_final.odb $(PNR) flow/common/hold_census.tcl | grep '^hold buffers' \
		| tee $(TOP_FLOW)/hold_census.txt

# Picture of the routed top
.PHONY: top-picture
top-picture: runs/sajama_fsc_routed.png

runs/sajama_fsc_routed.png: $(TOP_FLOW)/6_final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LEF)" \
		PICTURE_DEF=$< PICTURE_RESOLUTION=0.25 PICTURE_PNG=$@ openroad -no_init -exit flow/common/picture.tcl

# Sign-off's power sources
# The grid stage lists the bump feed points and stops where they differ from
# signoff/sajama_fsc.power.toml, which sign-off includes. This target runs the stage so that it
# writes that file first. Every move of the floorplan or the bumps needs it.
.PHONY: top-power-sources
top-power-sources: $(TOP_FLOW)/2_3_pins.odb
	$(TOP_STAGE) POWER_SOURCES_WRITE=1 $(PNR) -log $(TOP_FLOW)/2_4_pdn.log flow/sajama_fsc/pdn.tcl
	@test -s $(TOP_FLOW)/2_4_pdn.odb
	$(SIGNOFF) validate signoff/sajama_fsc.toml
