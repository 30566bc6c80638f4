# Equivalence of the last netlists to the RTL

# The checker refuses a path through a symbolic link and inputs in its working folder, so each
# level runs in the resolved build folder with its inputs one folder below.
EQUIV_ROOT = $(shell realpath -m build)/equiv
EQUIV_THREADS := 4
EQUIV_PREPARE := python3 tools/equiv/prepare.py

# Libraries
# The slow corner, as the layout reads it; the cells' logic is the same at every corner.
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELL_LIBS = $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach vt,LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
		$(foreach group,SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Run one job
# Only exit 0 passes. Exit 2 is no answer and fails like a difference.
define equiv_run
	@cd $(1) && rm -f report.json detail.log exit_status && echo "equivalence: $(2) in $(1)" && \
		{ $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; echo $$status > exit_status; \
		grep -h 'Verdict:' eqcheck.log | tail -n 1 | cut -c1-2000; \
		echo "equivalence: $(2) exit $$status"; exit $$status; }
endef

.PHONY: equiv equiv-tile equiv-top equiv-fault equiv-top-fault

equiv: equiv-tile equiv-fault equiv-top equiv-top-fault

# Blend tile
# The routed tile's chains are stitched, so its scan outputs, tied low in the RTL, are taken off
# both sides and scan_en is held low.
EQUIV_TILE_NETLIST ?= $(TILE_FLOW)/6_final.v
EQUIV_TILE = $(EQUIV_ROOT)/blend_tile
EQUIV_TILE_BUDGET := 1200

define equiv_tile_prepare
	@mkdir -p $(1)/in
	$(GATESYN) ref --top blend_tile --lib $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
		--remove-port scan_out --threads $(EQUIV_THREADS) -o $(1)/in/reference.v \
		--findings $(1)/in/reference.findings $(TILE_FILES)
	$(EQUIV_PREPARE) --top blend_tile --netlist $(EQUIV_TILE_NETLIST) --stages $(TILE_SYNTH)/stages \
		--template tools/equiv/blend_tile.yaml --folder $(1) --remove-output scan_out \
		--budget $(EQUIV_TILE_BUDGET) --threads $(EQUIV_THREADS) $(EQUIV_CELL_LIBS:%=--library %)
endef

equiv-tile: $(EQUIV_TILE_NETLIST) $(TILE_JSON) $(TILE_FILES)
	$(call equiv_tile_prepare,$(EQUIV_TILE))
	$(call equiv_run,$(EQUIV_TILE),blend_tile)

# Fault case
# One gate of the tile's netlist copy is changed by a rule under tests/cases, and the check has to
# find the difference (exit 1). A pass or no answer fails the target.
EQUIV_FAULT_RULE := tests/cases/equiv_fault.sed
EQUIV_FAULT = $(EQUIV_ROOT)/blend_tile_fault

equiv-fault: $(EQUIV_TILE_NETLIST) $(TILE_JSON) $(TILE_FILES) $(EQUIV_FAULT_RULE)
	$(call equiv_tile_prepare,$(EQUIV_FAULT))
	cp $(EQUIV_FAULT)/in/netlist.v $(EQUIV_FAULT)/netlist.clean.v
	sed -i -f $(EQUIV_FAULT_RULE) $(EQUIV_FAULT)/in/netlist.v
	@diff $(EQUIV_FAULT)/netlist.clean.v $(EQUIV_FAULT)/in/netlist.v; test $$? -eq 1 || \
		{ echo "equivalence: the fault rule changed nothing"; exit 1; }
	@rm $(EQUIV_FAULT)/netlist.clean.v
	-$(call equiv_run,$(EQUIV_FAULT),blend_tile with a fault)
	@test "$$(cat $(EQUIV_FAULT)/exit_status)" = 1 && echo "equivalence: the fault was found, as expected" || \
		{ echo "equivalence: the fault was not found"; exit 1; }

# Top level
# The tiles and SRAMs are compared at their pins. With two clocks the control rule is off, so
# glitches and clock-domain crossings are not checked here (sign-off's crossings check covers them).
# An x of the RTL must match every value, as at the tile. The top's own chains (scan_out[35:32])
# exist only in the layout, so scan_out is narrowed to the tiles' chain outputs (scan_out[31:0])
# on both sides rather than removed, and those 32 bits are compared.
EQUIV_TOP = $(EQUIV_ROOT)/sajama_fsc
EQUIV_TOP_NETLIST ?= $(TOP_FLOW)/6_final.v

# Design of the proof
# The ECO's proof takes the patched copy and its synthesis's stages. These are inputs only, so
# that the proof never remakes the top's layout from another design.
EQUIV_TOP_JSON ?= $(TOP_JSON)
EQUIV_TOP_FILES = $(call design_files,$(EQUIV_TOP_JSON))
EQUIV_TOP_STAGES ?= $(TOP_SYNTH)/stages
EQUIV_TOP_BUDGET := 1200

# Write the placed top's netlist
# It stands in for the routed one with EQUIV_TOP_NETLIST=build/equiv/sajama_fsc/3_place.v.
build/equiv/sajama_fsc/3_place.v: $(TOP_FLOW)/3_place.odb tools/equiv/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(LAYPNR) -threads $(EQUIV_THREADS) -no_init -no_splash -exit \
		tools/equiv/write_netlist.tcl
	@test -s $@

# Write the top's reference and job
define equiv_top_prepare
	@mkdir -p $(1)/in
	$(GATESYN) ref --top sajama_fsc --lib $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
		--lib $(SRAM_LIB) --blackbox blend_tile --threads $(EQUIV_THREADS) \
		-o $(1)/in/reference.v --findings $(1)/in/reference.findings $(EQUIV_TOP_FILES)
	$(EQUIV_PREPARE) --top sajama_fsc --netlist $(2) --stages $(EQUIV_TOP_STAGES) \
		--template tools/equiv/sajama_fsc.yaml --folder $(1) --narrow-output scan_out=31:0 \
		--budget $(EQUIV_TOP_BUDGET) --threads $(EQUIV_THREADS) \
		$(EQUIV_CELL_LIBS:%=--library %) --library $(SRAM_LIB)
endef

equiv-top: $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_JSON) $(EQUIV_TOP_FILES)
	$(call equiv_top_prepare,$(EQUIV_TOP),$(EQUIV_TOP_NETLIST))
	$(call equiv_run,$(EQUIV_TOP),sajama_fsc)

# Top fault case
# A rule under tests/cases swaps the first tile's two chain outputs in a copy of the top's netlist,
# and the check has to find a difference (exit 1) on one of them. This keeps the tiles' scan outputs
# in the comparison.
EQUIV_TOP_FAULT_RULE := tests/cases/equiv_top_scan_fault.sed
EQUIV_TOP_FAULT = $(EQUIV_ROOT)/sajama_fsc_fault

equiv-top-fault: $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_JSON) $(EQUIV_TOP_FILES) $(EQUIV_TOP_FAULT_RULE)
	@mkdir -p $(EQUIV_TOP_FAULT)
	sed -E -f $(EQUIV_TOP_FAULT_RULE) $(EQUIV_TOP_NETLIST) > $(EQUIV_TOP_FAULT)/faulty.v
	@diff $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_FAULT)/faulty.v; test $$? -eq 1 || \
		{ echo "equivalence: the fault rule changed nothing"; exit 1; }
	$(call equiv_top_prepare,$(EQUIV_TOP_FAULT),$(EQUIV_TOP_FAULT)/faulty.v)
	@rm $(EQUIV_TOP_FAULT)/faulty.v
	-$(call equiv_run,$(EQUIV_TOP_FAULT),sajama_fsc with a fault)
	@test "$$(cat $(EQUIV_TOP_FAULT)/exit_status)" = 1 && \
		grep -Eq '"golden": *"scan_out\[[01]\]"' $(EQUIV_TOP_FAULT)/report.json && \
		echo "equivalence: the fault was found on scan_out, as expected" || \
		{ echo "equivalence: the fault was not found on scan_out"; exit 1; }
