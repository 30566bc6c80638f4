# Simulation checks

include tools/sim.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIM_CHECKS := build/simchecks
SIM_TIME_LIMIT := 1800

# Netlists
# Each level's final netlist, with the tile's as the blend_tile module at the top. A netlist can
# also be written from a layout database (TOP_FINAL_NETLIST=$(SIM_CHECKS)/sajama_fsc/layout.v).
TILE_FINAL_NETLIST ?= build/flow/blend_tile/6_final.v
TOP_NETLIST_DATABASE ?= build/flow/sajama_fsc/6_final.odb
TOP_FINAL_NETLIST ?= build/flow/sajama_fsc/6_final.v
TILE_SCAN_CHAINS := 4
TOP_SCAN_CHAINS := 36

# Models and sources
SIM_CELLS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SIM_MODELS := model/ICGx1_ASAP7_75t_L.sv model/fakeram_256x64.sv
sim_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_SIM_RTL = $(call sim_design_files,designs/blend_tile.json)
TOP_SIM_RTL = $(call sim_design_files,design.json)
PREPARE_NETLIST := checks/scan_shift/prepare_netlist.py
SCAN_CHECK := checks/scan_shift/scan_chain_check.sv
TILE_SCAN_TB := checks/scan_shift/blend_tile_scan_tb.sv
TOP_SCAN_TB := checks/scan_shift/sajama_fsc_scan_tb.sv
TILE_RESET_TB := checks/four_state/blend_tile_reset_tb.sv
TOP_RESET_TB := checks/four_state/sajama_fsc_reset_tb.sv
TILE_SIM_NETLIST := $(SIM_CHECKS)/blend_tile/netlist.v
TOP_SIM_NETLIST := $(SIM_CHECKS)/sajama_fsc/netlist.v

# Run a check and judge it by its exit and its verdict line
# Arguments: log, verdict, command. A time-out, a crash or a missing verdict fails.
define sim_check
@mkdir -p $(dir $(1))
@echo "check $(notdir $(basename $(1))), log $(1)"
@start=$$(date +%s); timeout $(SIM_TIME_LIMIT) $(3) 2>&1 | tee $(1); status=$${PIPESTATUS[0]}; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q '^$(2) PASS$$' $(1); then \
	echo "PASS $(notdir $(basename $(1))) in $$seconds s"; \
else \
	echo "FAIL $(notdir $(basename $(1))) in $$seconds s (exit $$status, log $(1))"; exit 1; \
fi
endef

# Run a check on a fault case and pass only when it fails as expected
# Arguments: log, verdict, command, expected lines. The check must end with its own verdict, so a
# crash or a time-out does not count as a caught fault.
define sim_fault
@mkdir -p $(dir $(1))
@echo "fault case $(notdir $(basename $(1))), log $(1)"
@start=$$(date +%s); timeout $(SIM_TIME_LIMIT) $(3) 2>&1 | tee $(1); status=$${PIPESTATUS[0]}; \
seconds=$$(( $$(date +%s) - start )); missing=0; \
for line in $(4); do \
	grep -Eq "^$$line" $(1) || { echo "expected line missing: $$line"; missing=1; }; \
done; \
if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^$(2) FAIL$$' $(1) && [ $$missing -eq 0 ]; then \
	echo "PASS $(notdir $(basename $(1))): the check failed as expected in $$seconds s"; \
else \
	echo "FAIL $(notdir $(basename $(1))): the check did not fail as expected (exit $$status, log $(1))"; exit 1; \
fi
endef

# Run an assertion's fault case and pass only when the assertion fires after the marker
# Arguments: log, command, message, marker, last line. The testbench must reach its last line, so a
# crash or a time-out does not count, and a message before the marker fails the case.
define sim_assertion_fault
@mkdir -p $(dir $(1))
@echo "fault case $(notdir $(basename $(1))), log $(1)"
@start=$$(date +%s); timeout $(SIM_TIME_LIMIT) $(2) 2>&1 | tee $(1); status=$${PIPESTATUS[0]}; \
seconds=$$(( $$(date +%s) - start )); \
marker=$$(grep -n -m 1 -F '$(4)' $(1) | cut -d: -f1); \
first=$$(grep -n -m 1 -F '$(3)' $(1) | cut -d: -f1); \
fired=$$(grep -c -F '$(3)' $(1)); \
echo "marker at line $${marker:-none}, first message at line $${first:-none}, $$fired messages"; \
if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^$(5)$$' $(1) && [ -n "$$marker" ] && [ -n "$$first" ] \
		&& [ $$first -gt $$marker ]; then \
	echo "PASS $(notdir $(basename $(1))): the assertion fired as expected in $$seconds s"; \
else \
	echo "FAIL $(notdir $(basename $(1))): the assertion did not fire as expected (exit $$status, log $(1))"; exit 1; \
fi
endef

# Apply a fault case's rules to a netlist
# Arguments: rules, netlist, result. Rules that change nothing fail.
define sim_fault_netlist
@mkdir -p $(dir $(3))
sed -E -f $(1) $(2) > $(3)
@if cmp -s $(2) $(3); then echo "FAIL the rules of $(1) change nothing"; rm -f $(3); exit 1; fi
@diff $(2) $(3) | sed -n 's/^[<>]/    &/p' || true
endef

.PHONY: sim-checks sim-scan sim-scan-tile sim-scan-top sim-four-state sim-four-state-tile-rtl \
	sim-four-state-top-rtl sim-four-state-tile-netlist sim-four-state-top-netlist sim-faults \
	sim-scan-tile-fault sim-scan-top-fault sim-four-state-tile-rtl-fault sim-four-state-tile-netlist-fault \
	sim-four-state-top-netlist-fault sim-queue-check-fault sim-ring-node sim-ring-node-fault

sim-checks: sim-scan sim-four-state sim-ring-node sim-faults

sim-scan: sim-scan-tile sim-scan-top

sim-four-state: sim-four-state-tile-rtl sim-four-state-top-rtl sim-four-state-tile-netlist sim-four-state-top-netlist

sim-faults: sim-scan-tile-fault sim-scan-top-fault sim-four-state-tile-rtl-fault sim-four-state-tile-netlist-fault \
	sim-four-state-top-netlist-fault sim-queue-check-fault sim-ring-node-fault

# Write the top's netlist from its layout
$(SIM_CHECKS)/sajama_fsc/layout.v: $(TOP_NETLIST_DATABASE) checks/scan_shift/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DATABASE=$< NETLIST_OUT=$@ $(SIM_LAYOUT) checks/scan_shift/write_netlist.tcl
	@test -s $@

# Prepare the netlists for simulation
$(TILE_SIM_NETLIST): $(TILE_FINAL_NETLIST) $(PREPARE_NETLIST) $(SIM_MODELS)
	@mkdir -p $(dir $@)
	python3 $(PREPARE_NETLIST) --top blend_tile --scan-chains $(TILE_SCAN_CHAINS) --models $(SIM_MODELS) --out $@ \
		$(TILE_FINAL_NETLIST)

$(TOP_SIM_NETLIST): $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(PREPARE_NETLIST) $(SIM_MODELS)
	@mkdir -p $(dir $@)
	python3 $(PREPARE_NETLIST) --top sajama_fsc --scan-chains $(TOP_SCAN_CHAINS) --models $(SIM_MODELS) --out $@ \
		$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST)

# Scan shift
sim-scan-tile: $(TILE_SIM_NETLIST) $(SCAN_CHECK) $(TILE_SCAN_TB)
	$(call sim_check,$(SIM_CHECKS)/scan_tile.log,SCAN SHIFT,$(SIM_NETLIST) $(SIM_TOP) blend_tile_scan_tb \
		$(SIM_CELLS) $(SIM_MODELS) $(TILE_SIM_NETLIST) $(SCAN_CHECK) $(TILE_SCAN_TB) \
		+scan_flops=$$(cat $(TILE_SIM_NETLIST:.v=.flops)))

sim-scan-top: $(TOP_SIM_NETLIST) $(SCAN_CHECK) $(TOP_SCAN_TB)
	$(call sim_check,$(SIM_CHECKS)/scan_top.log,SCAN SHIFT,$(SIM_NETLIST) $(SIM_TOP) sajama_fsc_scan_tb \
		$(SIM_CELLS) $(SIM_MODELS) $(TOP_SIM_NETLIST) $(SCAN_CHECK) $(TOP_SCAN_TB) \
		+scan_flops=$$(cat $(TOP_SIM_NETLIST:.v=.flops)))

# Four-state reset
sim-four-state-tile-rtl: $(TILE_SIM_RTL) $(TILE_RESET_TB)
	$(call sim_check,$(SIM_CHECKS)/four_state_tile_rtl.log,FOUR STATE,$(SIM_RTL) $(SIM_TOP) blend_tile_reset_tb \
		$(SIM_MODELS) $(TILE_SIM_RTL) $(TILE_RESET_TB))

sim-four-state-top-rtl: $(TOP_SIM_RTL) $(TOP_RESET_TB)
	$(call sim_check,$(SIM_CHECKS)/four_state_top_rtl.log,FOUR STATE,$(SIM_RTL) $(SIM_TOP) sajama_fsc_reset_tb \
		$(SIM_MODELS) $(TOP_SIM_RTL) $(TOP_RESET_TB))

sim-four-state-tile-netlist: $(TILE_SIM_NETLIST) $(TILE_RESET_TB)
	$(call sim_check,$(SIM_CHECKS)/four_state_tile_netlist.log,FOUR STATE,$(SIM_NETLIST) $(SIM_TOP) \
		blend_tile_reset_tb $(SIM_CELLS) $(SIM_MODELS) $(TILE_SIM_NETLIST) $(TILE_RESET_TB))

sim-four-state-top-netlist: $(TOP_SIM_NETLIST) $(TOP_RESET_TB)
	$(call sim_check,$(SIM_CHECKS)/four_state_top_netlist.log,FOUR STATE,$(SIM_NETLIST) $(SIM_TOP) \
		sajama_fsc_reset_tb $(SIM_CELLS) $(SIM_MODELS) $(TOP_SIM_NETLIST) $(TOP_RESET_TB))

# Fault cases
$(SIM_CHECKS)/faults/scan_tile.v: tests/cases/scan_shift_tile.sed $(TILE_SIM_NETLIST)
	$(call sim_fault_netlist,$<,$(TILE_SIM_NETLIST),$@)

$(SIM_CHECKS)/faults/scan_top.v: tests/cases/scan_shift_top.sed $(TOP_SIM_NETLIST)
	$(call sim_fault_netlist,$<,$(TOP_SIM_NETLIST),$@)

$(SIM_CHECKS)/faults/four_state_tile.v: tests/cases/four_state_tile.sed $(TILE_SIM_NETLIST)
	$(call sim_fault_netlist,$<,$(TILE_SIM_NETLIST),$@)

$(SIM_CHECKS)/faults/four_state_top.v: tests/cases/four_state_top.sed $(TOP_SIM_NETLIST)
	$(call sim_fault_netlist,$<,$(TOP_SIM_NETLIST),$@)

sim-scan-tile-fault: $(SIM_CHECKS)/faults/scan_tile.v $(SCAN_CHECK) $(TILE_SCAN_TB)
	$(call sim_fault,$(SIM_CHECKS)/faults/scan_tile.log,SCAN SHIFT,$(SIM_NETLIST) $(SIM_TOP) blend_tile_scan_tb \
		$(SIM_CELLS) $(SIM_MODELS) $< $(SCAN_CHECK) $(TILE_SCAN_TB) +scan_flops=$$(cat $(TILE_SIM_NETLIST:.v=.flops)),\
		'chain 0: PASS' 'chain 1: FAIL' 'chain 2: PASS' 'chain 3: FAIL')

sim-scan-top-fault: $(SIM_CHECKS)/faults/scan_top.v $(SCAN_CHECK) $(TOP_SCAN_TB)
	$(call sim_fault,$(SIM_CHECKS)/faults/scan_top.log,SCAN SHIFT,$(SIM_NETLIST) $(SIM_TOP) sajama_fsc_scan_tb \
		$(SIM_CELLS) $(SIM_MODELS) $< $(SCAN_CHECK) $(TOP_SCAN_TB) +scan_flops=$$(cat $(TOP_SIM_NETLIST:.v=.flops)),\
		'chain 4: PASS' 'chain 5: FAIL' 'chain 33: PASS' 'chain 34: FAIL' 'scan shift: 34 of 36 chains delivered')

sim-four-state-tile-rtl-fault: $(TILE_SIM_RTL) $(TILE_RESET_TB) tests/cases/four_state_undriven_tile.sv
	$(call sim_fault,$(SIM_CHECKS)/faults/four_state_tile_rtl.log,FOUR STATE,$(SIM_RTL) $(SIM_TOP) blend_tile_reset_tb \
		$(SIM_DEFINE) FOUR_STATE_TILE=blend_tile_undriven $(SIM_MODELS) $(TILE_SIM_RTL) \
		tests/cases/four_state_undriven_tile.sv $(TILE_RESET_TB),'feed_credit: PASS' 'drain_valid: FAIL')

sim-four-state-tile-netlist-fault: $(SIM_CHECKS)/faults/four_state_tile.v $(TILE_RESET_TB)
	$(call sim_fault,$(SIM_CHECKS)/faults/four_state_tile_netlist.log,FOUR STATE,$(SIM_NETLIST) $(SIM_TOP) \
		blend_tile_reset_tb $(SIM_CELLS) $(SIM_MODELS) $< $(TILE_RESET_TB),'feed_credit: PASS' 'drain_valid: FAIL')

sim-four-state-top-netlist-fault: $(SIM_CHECKS)/faults/four_state_top.v $(TOP_RESET_TB)
	$(call sim_fault,$(SIM_CHECKS)/faults/four_state_top_netlist.log,FOUR STATE,$(SIM_NETLIST) $(SIM_TOP) \
		sajama_fsc_reset_tb $(SIM_CELLS) $(SIM_MODELS) $< $(TOP_RESET_TB),'splat_in_ready: PASS' \
		'pix_out_valid: PASS' 'ring_out_valid: FAIL')

# Queue check after reset
# The tile's queue check is held off until its reset has been sampled, so a bad queue forced
# before the first reset must pass unseen and the same queue forced after it must be reported.
QUEUE_CHECK_TB := tests/cases/queue_check_tile.sv
QUEUE_CHECK_MESSAGE := queue slot A holds entries without a splat
QUEUE_CHECK_MARKER := queue check: bad queue after reset

sim-queue-check-fault: $(TILE_SIM_RTL) $(QUEUE_CHECK_TB)
	$(call sim_assertion_fault,$(SIM_CHECKS)/faults/queue_check_tile.log,$(SIM_RTL) $(SIM_TOP) queue_check_tile_tb \
		$(SIM_MODELS) $(TILE_SIM_RTL) $(QUEUE_CHECK_TB),$(QUEUE_CHECK_MESSAGE),$(QUEUE_CHECK_MARKER),QUEUE CHECK DONE)

# Ring node
# The bench runs random packets and resets against a model of the node. The fault case patches a
# copy of the RTL with a node whose header count restarts at the reset.
RING_NODE_TB := checks/ring_node/ring_node_tb.sv
RING_NODE_FAULT := tests/cases/ring_node_framing_fault.patch
RING_NODE_FAULT_COPY := $(SIM_CHECKS)/faults/ring_node_framing

sim-ring-node: rtl/ring_node.sv $(RING_NODE_TB)
	$(call sim_check,$(SIM_CHECKS)/ring_node.log,RING_NODE,$(SIM_RTL) $(SIM_TOP) ring_node_tb rtl/ring_node.sv \
		$(RING_NODE_TB))

sim-ring-node-fault: rtl/ring_node.sv $(RING_NODE_TB) $(RING_NODE_FAULT)
	@rm -rf $(RING_NODE_FAULT_COPY) && mkdir -p $(RING_NODE_FAULT_COPY) && cp -r rtl $(RING_NODE_FAULT_COPY)/rtl
	patch -p1 -d $(RING_NODE_FAULT_COPY) < $(RING_NODE_FAULT)
	@if diff -rq rtl $(RING_NODE_FAULT_COPY)/rtl > /dev/null; then echo "ring node fault: the patch changed nothing"; exit 1; fi
	$(call sim_fault,$(SIM_CHECKS)/faults/ring_node_framing.log,RING_NODE,$(SIM_RTL) $(SIM_TOP) ring_node_tb \
		$(RING_NODE_FAULT_COPY)/rtl/ring_node.sv $(RING_NODE_TB),'odd runs of ring_out_valid: [1-9]' \
		'data words forwarded as headers: [1-9]' 'accesses for packets that did not leave whole: [1-9]')
