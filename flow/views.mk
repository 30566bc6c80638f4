# Hand-off views

VIEWS := build/views
VIEWS_THREADS := 4
VIEWS_PNR = $(subst -threads $(THREADS),-threads $(VIEWS_THREADS),$(PNR))
VIEW_MODES := func scan_shift
TOP_VIEW_CORNERS := slow fast

# Top's source folder
# An ECO'd top writes its views from its own folder.
TOP_VIEW_FLOW ?= $(TOP_FLOW)
TOP_VIEW_SDC := $(TOP_VIEW_FLOW)/sajama_fsc.views.sdc
VIEW_ARCS := $(TOP_VIEW_FLOW)/view_arcs
VIEW_PAD_POINT := 20/20
lib_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# Record the commit of each written file
# The manifest takes the last line for each file, so a file that make leaves alone keeps the
# commit that it was built from.
view_stamp = echo "$(notdir $(1)) $$(git describe --always --dirty)" >> $(VIEWS)/built.txt

VIEW_FILES := \
	$(foreach level,blend_tile sajama_fsc,$(addprefix $(VIEWS)/$(level),.gds .lef .v .pg.v _slow.spef _fast.spef \
		$(VIEW_MODES:%=.%.sdc))) \
	$(TILE_CORNERS:%=$(VIEWS)/blend_tile_%.lib) $(TOP_VIEW_CORNERS:%=$(VIEWS)/sajama_fsc_%.lib)

.PHONY: views
views: $(VIEWS)/manifest.txt

$(VIEWS)/manifest.txt: $(VIEW_FILES) flow/views_manifest.py
	python3 flow/views_manifest.py $(VIEWS) > $@.new
	mv $@.new $@
	cat $@

# Name the final databases
# Each level's final stage writes its database beside the GDS, which is the stage's target.
$(TILE_FLOW)/6_final.odb: $(TILE_FLOW)/6_final.gds
	@test -s $@

$(TOP_FLOW)/6_final.odb: $(TOP_FLOW)/6_final.gds
	@test -s $@

# Check the thread count and make the folder
$(VIEWS)/.folder:
	@case "$(VIEWS_PNR) " in *"-threads $(VIEWS_THREADS) "*) ;; *) echo "no -threads $(VIEWS_THREADS) in: $(VIEWS_PNR)"; exit 1 ;; esac
	mkdir -p $(VIEWS)
	touch $@

# Copy the layouts, constraints and the tile's views
$(VIEWS)/blend_tile.gds: $(TILE_FLOW)/6_final.gds | $(VIEWS)/.folder
	cp $< $@
	@$(call view_stamp,$@)

$(VIEWS)/sajama_fsc.gds: $(TOP_VIEW_FLOW)/6_final.gds | $(VIEWS)/.folder
	cp $< $@
	@$(call view_stamp,$@)

$(VIEWS)/blend_tile.lef $(TILE_CORNERS:%=$(VIEWS)/blend_tile_%.lib): $(VIEWS)/%: $(TILE_FLOW)/% | $(VIEWS)/.folder
	cp $< $@
	@$(call view_stamp,$@)

$(VIEWS)/%.sdc: constraints/%.sdc | $(VIEWS)/.folder
	cp $< $@
	@$(call view_stamp,$@)

# Write the netlists and parasitics
# The kit has one set of extraction rules, so the fast corner's file is the slow corner's. The
# netlists take the SPEF's time, so that make counts them as written with it.
$(VIEWS)/blend_tile_slow.spef: $(TILE_FLOW)/6_final.odb flow/common/handoff.tcl $(TILE_SETTINGS) | $(VIEWS)/.folder
	DESIGN_NAME=blend_tile FLOW_SETTINGS=flow/blend_tile/settings.tcl VIEW_DATABASE=$< VIEW_DIR=$(VIEWS) \
		VIEW_SPEF=$@ $(VIEWS_PNR) -log $(VIEWS)/blend_tile_handoff.log flow/common/handoff.tcl
	@test -s $@ && test -s $(VIEWS)/blend_tile.v && test -s $(VIEWS)/blend_tile.pg.v
	@touch -r $@ $(VIEWS)/blend_tile.v $(VIEWS)/blend_tile.pg.v
	@$(call view_stamp,$(VIEWS)/blend_tile.v) && $(call view_stamp,$(VIEWS)/blend_tile.pg.v) && $(call view_stamp,$@)

$(VIEWS)/sajama_fsc_slow.spef: $(TOP_VIEW_FLOW)/6_final.odb flow/common/handoff.tcl $(TOP_SCRIPTS) | $(VIEWS)/.folder
	DESIGN_NAME=sajama_fsc FLOW_SETTINGS=flow/sajama_fsc/settings.tcl VIEW_DATABASE=$< VIEW_DIR=$(VIEWS) \
		VIEW_SPEF=$@ $(VIEWS_PNR) -log $(VIEWS)/sajama_fsc_handoff.log flow/common/handoff.tcl
	@test -s $@ && test -s $(VIEWS)/sajama_fsc.v && test -s $(VIEWS)/sajama_fsc.pg.v
	@touch -r $@ $(VIEWS)/sajama_fsc.v $(VIEWS)/sajama_fsc.pg.v
	@$(call view_stamp,$(VIEWS)/sajama_fsc.v) && $(call view_stamp,$(VIEWS)/sajama_fsc.pg.v) && $(call view_stamp,$@)

$(VIEWS)/blend_tile.v $(VIEWS)/blend_tile.pg.v: $(VIEWS)/blend_tile_slow.spef
	@test -s $@

$(VIEWS)/sajama_fsc.v $(VIEWS)/sajama_fsc.pg.v: $(VIEWS)/sajama_fsc_slow.spef
	@test -s $@

$(VIEWS)/%_fast.spef: $(VIEWS)/%_slow.spef
	ln -f $< $@
	@$(call view_stamp,$@)

# Write the top's abstract
$(VIEWS)/sajama_fsc.lef: $(TOP_VIEW_FLOW)/6_final.odb flow/sajama_fsc/abstract.tcl $(TOP_SCRIPTS) | $(VIEWS)/.folder
	DESIGN_NAME=sajama_fsc FLOW_SETTINGS=flow/sajama_fsc/settings.tcl VIEW_DATABASE=$< VIEW_LEF=$@ \
		$(VIEWS_PNR) -log $(VIEWS)/sajama_fsc_lef.log flow/sajama_fsc/abstract.tcl
	@test -s $@
	@$(call view_stamp,$@)

# Time the tile's boundary arcs
# The netlist and the written view are timed as at the top. The kit has one set of extraction
# rules, so every corner takes the slow corner's SPEF.
TILE_ARC_SCRIPTS := flow/common/port_arcs.tcl flow/blend_tile/arc_settings.tcl
TILE_ARCS = ARC_SETTINGS=flow/blend_tile/arc_settings.tcl ARC_POINTS=$(VIEW_PAD_POINT) ARC_CORNER=$(call lib_corner,$(1))

$(TILE_CORNERS:%=$(TILE_VIEW_ARCS)/netlist_%.arcs): $(TILE_VIEW_ARCS)/netlist_%.arcs: $(VIEWS)/blend_tile.v \
		$(VIEWS)/blend_tile_slow.spef $(TILE_ARC_SCRIPTS)
	@mkdir -p $(TILE_VIEW_ARCS)
	$(call TILE_ARCS,$*) ARC_SOURCE=netlist ARC_NETLIST=$(VIEWS)/blend_tile.v ARC_SPEF=$(VIEWS)/blend_tile_slow.spef \
		ARC_MACRO_LEFS= ARC_MACRO_LIBS= ARC_RESULTS=$@ $(VIEWS_PNR) -log $(TILE_VIEW_ARCS)/netlist_$*.log \
		flow/common/port_arcs.tcl
	@test -s $@

$(TILE_CORNERS:%=$(TILE_VIEW_ARCS)/model_%.arcs): $(TILE_VIEW_ARCS)/model_%.arcs: $(TILE_VIEW_ARCS)/blend_tile_%.raw.lib \
		flow/view_wrapper.py $(TILE_ARC_SCRIPTS)
	python3 flow/view_wrapper.py $< $(TILE_VIEW_ARCS)/wrapper_$*.v blend_tile
	$(call TILE_ARCS,$*) ARC_SOURCE=model ARC_LIB=$< ARC_WRAPPER=$(TILE_VIEW_ARCS)/wrapper_$*.v ARC_RESULTS=$@ \
		$(VIEWS_PNR) -log $(TILE_VIEW_ARCS)/model_$*.log flow/common/port_arcs.tcl
	@test -s $@

# Pad the tile's setup arcs
# The view writer can give the tile's setup arcs early too, so each setup arc of the written view
# is raised to the netlist's figure where that is later. The tile's hold arcs agree with the
# netlist's to within the arcs' rounding, and they and the output arcs are left as written.
# Early views from the placed tile have no routed netlist to be held to, and are taken as written.
ifeq ($(TILE_VIEW_STAGE),6_final)
$(TILE_CORNERS:%=$(TILE_FLOW)/blend_tile_%.lib): $(TILE_FLOW)/blend_tile_%.lib: $(TILE_VIEW_ARCS)/blend_tile_%.raw.lib \
		$(TILE_VIEW_ARCS)/netlist_%.arcs $(TILE_VIEW_ARCS)/model_%.arcs flow/view_pad.py
	python3 flow/view_pad.py $< $(TILE_VIEW_ARCS)/netlist_$*.arcs $(TILE_VIEW_ARCS)/model_$*.arcs $@ $(VIEW_PAD_POINT) \
		| tee $(TILE_VIEW_ARCS)/pad_$*.txt
	@test -s $@
else
$(TILE_CORNERS:%=$(TILE_FLOW)/blend_tile_%.lib): $(TILE_FLOW)/blend_tile_%.lib: $(TILE_VIEW_ARCS)/blend_tile_%.raw.lib
	cp $< $@
endif

# Write the top's timing views
# Each corner is written in a session of its own with only its libraries and the tile's view of
# the same corner. The SDC loses its driving cells, which the model would otherwise add to every
# arc.
$(TOP_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(TOP_VIEW_FLOW)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(TOP_VIEW_CORNERS:%=$(VIEW_ARCS)/sajama_fsc_%.raw.lib): $(VIEW_ARCS)/sajama_fsc_%.raw.lib: $(TOP_VIEW_FLOW)/6_final.odb \
		$(VIEWS)/sajama_fsc_%.spef $(TOP_VIEW_SDC) $(TILE_VIEWS)/blend_tile_%.lib flow/sajama_fsc/timing_view.tcl $(TOP_SCRIPTS)
	@mkdir -p $(VIEW_ARCS)
	DESIGN_NAME=sajama_fsc FLOW_SETTINGS=flow/sajama_fsc/settings.tcl VIEW_DATABASE=$< VIEW_LIB=$@ \
		VIEW_CORNER=$* VIEW_SPEF=$(VIEWS)/sajama_fsc_$*.spef VIEW_SDC=$(TOP_VIEW_SDC) \
		VIEW_TILE_LIB=$(TILE_VIEWS)/blend_tile_$*.lib $(VIEWS_PNR) -log $(VIEW_ARCS)/sajama_fsc_$*.log \
		flow/sajama_fsc/timing_view.tcl
	@test -s $@

# Time the boundary arcs of the netlist and of the written view
# Both are timed at the padding's pair of slews, that of the clock and that of the data ports.
TOP_ARC_SCRIPTS := flow/common/port_arcs.tcl flow/sajama_fsc/arc_settings.tcl
TOP_ARCS = ARC_SETTINGS=flow/sajama_fsc/arc_settings.tcl ARC_POINTS=$(VIEW_PAD_POINT) ARC_CORNER=$(call lib_corner,$(1))

$(TOP_VIEW_CORNERS:%=$(VIEW_ARCS)/netlist_%.arcs): $(VIEW_ARCS)/netlist_%.arcs: $(VIEWS)/sajama_fsc.v \
		$(VIEWS)/sajama_fsc_%.spef $(TILE_VIEWS)/blend_tile_%.lib $(TILE_LEF) $(TOP_ARC_SCRIPTS)
	@mkdir -p $(VIEW_ARCS)
	$(call TOP_ARCS,$*) ARC_SOURCE=netlist ARC_NETLIST=$(VIEWS)/sajama_fsc.v ARC_SPEF=$(VIEWS)/sajama_fsc_$*.spef \
		ARC_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LEF)" \
		ARC_MACRO_LIBS="$(SRAM_LIB) $(TILE_VIEWS)/blend_tile_$*.lib" \
		ARC_RESULTS=$@ $(VIEWS_PNR) -log $(VIEW_ARCS)/netlist_$*.log flow/common/port_arcs.tcl
	@test -s $@

$(TOP_VIEW_CORNERS:%=$(VIEW_ARCS)/model_%.arcs): $(VIEW_ARCS)/model_%.arcs: $(VIEW_ARCS)/sajama_fsc_%.raw.lib \
		flow/view_wrapper.py $(TOP_ARC_SCRIPTS)
	python3 flow/view_wrapper.py $< $(VIEW_ARCS)/wrapper_$*.v sajama_fsc
	$(call TOP_ARCS,$*) ARC_SOURCE=model ARC_LIB=$< ARC_WRAPPER=$(VIEW_ARCS)/wrapper_$*.v ARC_RESULTS=$@ \
		$(VIEWS_PNR) -log $(VIEW_ARCS)/model_$*.log flow/common/port_arcs.tcl
	@test -s $@

# Pad the view's setup and hold arcs
# The view writer gives setup up to 2 ps early on most input ports, and 3.2 ps early at SS on
# one path through a full adder's carry-to-sum arc, which it leaves out. It can also give a hold
# arc early: pix_out_ready's rising hold by 4.2 ps at SS and 3.9 ps at FF. Each setup and hold arc
# of the view is raised to the netlist's figure where that is later. Output arcs are left as
# written.
$(TOP_VIEW_CORNERS:%=$(VIEWS)/sajama_fsc_%.lib): $(VIEWS)/sajama_fsc_%.lib: $(VIEW_ARCS)/sajama_fsc_%.raw.lib \
		$(VIEW_ARCS)/netlist_%.arcs $(VIEW_ARCS)/model_%.arcs flow/view_pad.py | $(VIEWS)/.folder
	python3 flow/view_pad.py $< $(VIEW_ARCS)/netlist_$*.arcs $(VIEW_ARCS)/model_$*.arcs $@ $(VIEW_PAD_POINT) \
		setup,hold | tee $(VIEW_ARCS)/pad_$*.txt
	@test -s $@
	@$(call view_stamp,$@)

# Checks of the top's views
include checks/views/checks.mk
