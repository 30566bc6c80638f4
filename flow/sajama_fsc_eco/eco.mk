# Sajama-FSC top ECO

# A change of function after the base is made comes as patches in eco/, which make applies to a
# copy of the design. The stages below take the changed cones into the routed top.

ECO_SRC := build/eco/src
ECO_JSON := build/eco/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH := build/synth/sajama_fsc_eco

.PHONY: eco-source eco-synth

eco-source: $(ECO_JSON)

eco-synth: $(ECO_SYNTH)/1_synth.v

# Patch a copy of the frozen design
# The RTL, benches and model of the release stay as they are, and the patches apply to a copy.
$(ECO_JSON): design.json $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv) flow/sajama_fsc_eco/design_copy.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "apply $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 flow/sajama_fsc_eco/design_copy.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

# Synthesize the patched RTL
# The same script and views as the frozen top's, so that the ECO takes only the change.
ECO_FILES = $(call design_files,$(ECO_JSON))

$(ECO_SYNTH)/1_synth.v: $(ECO_JSON) $(TOP_SDC) tools/synth.tcl $(TILE_LIB)
	@mkdir -p $(ECO_SYNTH)
	MACRO_LIBS="$(SRAM_LIB) $(TILE_LIB)" $(SYNTH) sajama_fsc $(ECO_SYNTH) $(TOP_SDC) $(ECO_FILES) 2>&1 \
		| tee $(ECO_SYNTH)/synth.log
	@test -s $@

# ECO layout
# The ECO starts from the frozen top's final database, which make builds from this checkout as it
# did for release 1.2. The top's ECO procedure then repairs on extracted wires with the start cells
# held, and the top's final stage writes the database, the netlist and the GDS into the ECO's
# folder.
ECO_FLOW := build/flow/sajama_fsc_eco
ECO_STAGE = DESIGN_NAME=sajama_fsc RESULTS_DIR=$(ECO_FLOW) FLOW_SETTINGS=flow/sajama_fsc/settings.tcl \
	SDC_FILE=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB)
ECO_CONES := $(ECO_FLOW)/eco_cones.tcl

.PHONY: eco eco-change eco-final clean-eco

eco: eco-final

eco-change: $(ECO_FLOW)/5_3_fill.odb

eco-final: $(ECO_FLOW)/6_final.gds

clean-eco:
	rm -rf $(ECO_FLOW) $(ECO_SYNTH) build/eco

# Take the change's cones from the patched netlist
$(ECO_CONES): $(ECO_SYNTH)/1_synth.v $(TOP_SYNTH)/1_synth.v flow/sajama_fsc_eco/cones.tcl $(TOP_SCRIPTS) $(TILE_LIB) $(TILE_LEF)
	@mkdir -p $(ECO_FLOW)
	$(TOP_STAGE) ECO_NETLIST=$< FROZEN_REGISTERS=$(TOP_SYNTH)/synth_registers.tsv \
		ECO_REGISTERS=$(ECO_SYNTH)/synth_registers.tsv ECO_CONES=$@ \
		$(PNR) -log $(ECO_FLOW)/eco_cones.log flow/sajama_fsc_eco/cones.tcl
	@test -s $@

# Change the routed top
$(ECO_FLOW)/5_3_fill.odb: $(TOP_FLOW)/6_final.gds $(ECO_CONES) flow/sajama_fsc_eco/change.tcl flow/common/eco_check.tcl \
		$(TOP_ROUTE_SCRIPTS)
	sha256sum $(TOP_FLOW)/6_final.def $(TILE_FLOW)/6_final.def | tee $(ECO_FLOW)/start.sha256
	$(ECO_STAGE) ECO_START=$(TOP_FLOW)/6_final.odb ECO_CONES=$(ECO_CONES) \
		$(PNR) -log $(ECO_FLOW)/5_3_change.log flow/sajama_fsc_eco/change.tcl
	@test -s $@

# Repair on extracted wires
$(ECO_FLOW)/5_4_eco.odb: $(ECO_FLOW)/5_3_fill.odb flow/sajama_fsc_eco/repair.tcl flow/common/eco.tcl \
		flow/common/eco_check.tcl $(ECO_CONES) $(TOP_ROUTE_SCRIPTS)
	$(ECO_STAGE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CONES=$(ECO_CONES) $(PNR) -log $(ECO_FLOW)/5_4_eco.log \
		flow/sajama_fsc_eco/repair.tcl
	@test -s $@

# Final database, netlist and GDS
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/5_4_eco.odb flow/sajama_fsc/final.tcl $(TOP_ROUTE_SCRIPTS) $(TILE_GDS)
	$(ECO_STAGE) TILE_GDS=$(TILE_GDS) $(PNR) -log $(ECO_FLOW)/6_final.log flow/sajama_fsc/final.tcl
	@test -s $(ECO_FLOW)/6_final.def
	@test -s $@

# Prove the ECO'd netlist equal to the patched RTL
# The top's own proof runs on the patched copy, with the patched synthesis's stages for the
# register names, in a folder of its own. Only the proof's inputs are overridden: the top's own
# design and synthesis stay, or the recursive make would rebuild the frozen top from the patch.
.PHONY: eco-equiv
eco-equiv: $(ECO_FLOW)/6_final.gds $(ECO_JSON)
	$(MAKE) --no-print-directory equiv-top EQUIV_TOP_JSON=$(ECO_JSON) EQUIV_TOP_STAGES=$(ECO_SYNTH)/stages \
		EQUIV_TOP_NETLIST=$(ECO_FLOW)/6_final.v EQUIV_ROOT=$(shell realpath -m build)/equiv_eco

# Check the ECO's start
# A change is planned on release 1.5's final layouts. Their DEFs, rebuilt from this checkout, must
# have the sums that release 1.5's own build gave. The fault case holds one wrong sum.
ECO_START_SUMS := eco/release_1_5.sha256

.PHONY: eco-start-check eco-start-fault
eco-start-check: $(TOP_FLOW)/6_final.gds $(TILE_FLOW)/6_final.gds
	@echo "eco start: comparing the final DEFs with $(ECO_START_SUMS)"
	sha256sum $(TOP_FLOW)/6_final.def $(TILE_FLOW)/6_final.def
	sha256sum --strict -c $(ECO_START_SUMS)

eco-start-fault: $(TOP_FLOW)/6_final.gds $(TILE_FLOW)/6_final.gds tests/cases/eco_start_fault.sha256
	@if sha256sum --strict -c tests/cases/eco_start_fault.sha256; then \
		echo "FAIL  eco start fault: a wrong sum passed"; exit 1; \
	else echo "PASS  eco start fault: the wrong sum failed"; fi

# Pictures of the ECO'd top
# The region picture marks the change's cells in red; the layout picture is drawn as the top's.
ECO_PICTURE_AREA := 625 150 665 215

.PHONY: eco-pictures
eco-pictures: runs/sajama_fsc_eco_region.png runs/sajama_fsc_eco_routed.png

runs/sajama_fsc_eco_region.png: $(ECO_FLOW)/6_final.gds flow/sajama_fsc_eco/region_picture.py
	python3 flow/sajama_fsc_eco/region_picture.py --def $(ECO_FLOW)/6_final.def \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--area $(ECO_PICTURE_AREA) --scale 20 --png $@
	rm -f $(@:.png=.svg)

runs/sajama_fsc_eco_routed.png: $(ECO_FLOW)/6_final.gds flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LEF)" \
		PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE_RESOLUTION=0.25 PICTURE_PNG=$@ openroad -no_init -exit flow/common/picture.tcl
