# Blend tile clock tree, routing and final database

.PHONY: tile-cts tile-route tile-eco tile-final

tile-cts: $(TILE_FLOW)/4_cts.odb

tile-route: $(TILE_FLOW)/5_3_fill.odb

tile-eco: $(TILE_FLOW)/5_4_eco.odb

tile-final: $(TILE_FLOW)/6_final.gds

# Clock tree and timing repair
$(TILE_FLOW)/4_cts.odb: $(TILE_FLOW)/3_place.odb flow/blend_tile/cts.tcl flow/common/vt_mix.tcl flow/common/vt_return.tcl \
		flow/common/hold_endpoints.tcl flow/common/scan_reorder.tcl $(TILE_SETTINGS) constraints/blend_tile.func.sdc
	$(TILE_STAGE) $(PNR) -log $(TILE_FLOW)/4_cts.log flow/blend_tile/cts.tcl
	@test -s $@

# Global route, repair, detailed route and fill
$(TILE_FLOW)/5_3_fill.odb: $(TILE_FLOW)/4_cts.odb flow/blend_tile/route.tcl flow/common/vt_mix.tcl \
		flow/common/hold_endpoints.tcl $(TILE_SETTINGS) constraints/blend_tile.func.sdc
	$(TILE_STAGE) $(PNR) -log $(TILE_FLOW)/5_route.log flow/blend_tile/route.tcl
	@test -s $@

# ECO on extracted wires
# ECO_HOLD_MARGIN, in ps, replaces the level's own hold margin.
ECO_HOLD_MARGIN ?=

$(TILE_FLOW)/5_4_eco.odb: $(TILE_FLOW)/5_3_fill.odb flow/blend_tile/eco.tcl flow/common/eco.tcl flow/common/extract.tcl flow/common/eco_check.tcl \
		flow/common/hold_endpoints.tcl $(TILE_SETTINGS) constraints/blend_tile.func.sdc
	$(TILE_STAGE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(PNR) -log $(TILE_FLOW)/5_4_eco.log flow/blend_tile/eco.tcl
	@test -s $@

# Final database, DEF, netlist and GDS
$(TILE_FLOW)/6_final.gds: $(TILE_FLOW)/5_4_eco.odb flow/blend_tile/final.tcl flow/common/extract.tcl $(TILE_SETTINGS)
	$(TILE_STAGE) $(PNR) -log $(TILE_FLOW)/6_final.log flow/blend_tile/final.tcl
	@test -s $(TILE_FLOW)/6_final.def
	@test -s $@

# Picture of the routed tile
.PHONY: tile-picture
tile-picture: runs/blend_tile_routed.png

runs/blend_tile_routed.png: $(TILE_FLOW)/6_final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="" PICTURE_DEF=$< PICTURE_RESOLUTION=0.15 \
		PICTURE_PNG=$@ openroad -no_init -exit flow/common/picture.tcl
