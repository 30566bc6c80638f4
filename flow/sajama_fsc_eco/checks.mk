# Project checks of the ECO'd top

# The level's checks run again by recursive make, with the ECO's inputs and output folders of
# their own, so that the base's results stay where they are.
ECO_SIGNOFF_RUN ?= build/signoff/sajama_fsc_eco
ECO_SIGNOFF_CONFIG ?= signoff/sajama_fsc_eco.toml
ECO_CHECKS := build/ecochecks
ECO_FAULTS := $(ECO_CHECKS)/faults
ECO_SIM_CHECKS := build/simchecks_eco
ECO_PHYS := build/physchecks_eco
ECO_ROUTED := build/routedcheck_eco
ECO_VIEWS_CHECK := build/viewchecks_eco
ECO_SUBMAKE = $(MAKE) --no-print-directory

# Chain lengths
# The tiles' chains are those of release 1.2. The ten new flops join chain 34.
ECO_TOP_CHAIN_LENGTHS := 32:3325 33:3326 34:3336 35:424
ECO_CHAIN_LENGTHS := \
	0:1864 1:1864 2:1864 3:1865 4:1864 5:1864 6:1864 7:1865 8:1864 9:1864 10:1864 11:1865 \
	12:1864 13:1864 14:1864 15:1865 16:1864 17:1864 18:1864 19:1865 20:1864 21:1864 22:1864 23:1865 \
	24:1864 25:1864 26:1864 27:1865 28:1864 29:1864 30:1864 31:1865 $(ECO_TOP_CHAIN_LENGTHS)

# Router report of the ECO'd layout
# The repair stage deletes its own report and writes one only when it routes again. Without it,
# the change stage's report covers the last detailed route.
ECO_ROUTED_DRC = $(firstword $(wildcard $(ECO_FLOW)/5_4_eco_drc.rpt) $(ECO_FLOW)/5_3_route_drc.rpt)

ECO_FLAT_TARGETS := eco-flat-func-slow eco-flat-func-fast eco-flat-scan-shift-slow eco-flat-scan-shift-fast
eco_flat_corner = $(lastword $(subst -, ,$(1)))
eco_flat_mode = $(subst -,_,$(patsubst %-$(call eco_flat_corner,$(1)),%,$(1)))

ECO_CHECK_STEPS := eco-sim-scan eco-sim-four-state-rtl eco-sim-four-state-netlist $(ECO_FLAT_TARGETS) eco-slvt \
	eco-ir eco-channels eco-utilization eco-floorplan eco-clocks eco-routed eco-views eco-liberty-arc eco-lef \
	eco-lef-fault eco-liberty-arc-fault eco-lengths-fault

.PHONY: eco-checks $(ECO_CHECK_STEPS)

# Name the ECO's final files
# The final stage writes its database, DEF and netlist beside the GDS, which is the stage's target.
$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.def: $(ECO_FLOW)/6_final.gds
	@test -s $@

# Run every check in turn
# A step passes on exit 0 alone. Its verdict lines are printed under it, and its log is kept.
eco-checks: $(ECO_FLOW)/6_final.gds
	@mkdir -p $(ECO_CHECKS)/logs
	@passed=0; failed=0; \
	for step in $(ECO_CHECK_STEPS); do \
		log=$(ECO_CHECKS)/logs/$$step.log; \
		echo "step $$step, log $$log"; \
		start=$$(date +%s); status=0; \
		$(ECO_SUBMAKE) $$step > $$log 2>&1 || status=$$?; \
		grep -E '^ *(PASS|FAIL)' $$log | sed 's/^ */    /'; \
		if [ $$status -eq 0 ]; then passed=$$((passed + 1)); echo "PASS $$step in $$(( $$(date +%s) - start )) s"; \
		else failed=$$((failed + 1)); tail -n 3 $$log | sed 's/^/    /'; \
			echo "FAIL $$step in $$(( $$(date +%s) - start )) s (exit $$status)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Shift every chain of the ECO'd netlist and hold each chain to its length
eco-sim-scan: $(ECO_FLOW)/6_final.v
	$(ECO_SUBMAKE) sim-scan-top SIM_CHECKS=$(ECO_SIM_CHECKS) TOP_FINAL_NETLIST=$(ECO_FLOW)/6_final.v \
		TOP_NETLIST_DATABASE=$(ECO_FLOW)/6_final.odb
	python3 flow/sajama_fsc_eco/chain_lengths.py $(ECO_SIM_CHECKS)/scan_top.log $(ECO_CHAIN_LENGTHS)

# Reset the patched RTL and the ECO'd netlist from X
eco-sim-four-state-rtl: $(ECO_JSON)
	$(ECO_SUBMAKE) sim-four-state-top-rtl SIM_CHECKS=$(ECO_SIM_CHECKS) TOP_SIM_RTL="$(ECO_FILES)"

eco-sim-four-state-netlist: $(ECO_FLOW)/6_final.v
	$(ECO_SUBMAKE) sim-four-state-top-netlist SIM_CHECKS=$(ECO_SIM_CHECKS) TOP_FINAL_NETLIST=$(ECO_FLOW)/6_final.v \
		TOP_NETLIST_DATABASE=$(ECO_FLOW)/6_final.odb

# Time the tiles and the ECO'd top flat, each mode and corner a session
# The port budgets count from the reference pins of the same mode and corner in the ECO's run.
$(ECO_FLAT_TARGETS): eco-flat-%: $(ECO_FLOW)/6_final.gds
	CHECK_TOP_CONSTRAINTS=$(ECO_SIGNOFF_RUN)/timing/$(call eco_flat_mode,$*)/$(call lib_corner,$(call eco_flat_corner,$*))/effective.sdc \
		$(ECO_SUBMAKE) check-flat-$(call eco_flat_corner,$*) PHYS_TOP_RUN=$(ECO_SIGNOFF_RUN) \
		PHYS_FLAT_SDC=constraints/sajama_fsc.$(call eco_flat_mode,$*).sdc PHYS_BUILD=$(ECO_PHYS)/flat_$(call eco_flat_mode,$*)

# SLVT share, static drop, channels and the tile's utilization
eco-slvt: $(ECO_FLOW)/6_final.odb
	$(ECO_SUBMAKE) check-slvt-top PHYS_TOP_DB=$(ECO_FLOW)/6_final.odb PHYS_BUILD=$(ECO_PHYS)

eco-ir:
	$(ECO_SUBMAKE) check-ir PHYS_TOP_RUN=$(ECO_SIGNOFF_RUN) PHYS_TOP_CONFIG=$(ECO_SIGNOFF_CONFIG) \
		PHYS_BUILD=$(ECO_PHYS)

eco-channels: $(ECO_FLOW)/6_final.odb
	$(ECO_SUBMAKE) check-channels PHYS_TOP_PLACED=$(ECO_FLOW)/6_final.odb PHYS_BUILD=$(ECO_PHYS)

eco-utilization:
	$(ECO_SUBMAKE) check-utilization PHYS_BUILD=$(ECO_PHYS)

# Check the top's floorplan rules on the ECO'd layout
# The rules were written for the placed top. The ECO folder has only its final database, whose
# outline, macros and pins are frozen and whose chains the change has lengthened.
ECO_FLOORPLAN_LOG := $(ECO_PHYS)/floorplan_sajama_fsc.log

eco-floorplan: $(ECO_FLOW)/6_final.odb
	@mkdir -p $(ECO_PHYS)
	@echo "check floorplan rules of $<, log $(ECO_FLOORPLAN_LOG)"
	@status=0; CHECK_DATABASE=$< CHECK_RULES=checks/floorplan_sajama_fsc.tcl $(PHYS_PNR) checks/floorplan.tcl \
		> $(ECO_FLOORPLAN_LOG) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $(ECO_FLOORPLAN_LOG); \
	if [ $$status -eq 1 ] && ! grep -q '^FAIL ' $(ECO_FLOORPLAN_LOG); then echo "FAIL  floorplan: exit 1 without a FAIL line"; fi; \
	[ $$status -eq 0 ] || { echo "floorplan rules: exit $$status"; exit 1; }
	python3 flow/sajama_fsc_eco/chain_lengths.py $(ECO_FLOORPLAN_LOG) $(ECO_TOP_CHAIN_LENGTHS)

# Clock balance and the routed-layout gate
eco-clocks: $(ECO_FLOW)/6_final.odb
	$(ECO_SUBMAKE) check-clocks-top PHYS_TOP_DB=$(ECO_FLOW)/6_final.odb PHYS_BUILD=$(ECO_PHYS)

eco-routed: $(ECO_FLOW)/6_final.odb
	$(ECO_SUBMAKE) check-routed-top ROUTED_TOP_DB=$(ECO_FLOW)/6_final.odb ROUTED_TOP_DRC=$(ECO_ROUTED_DRC) \
		ROUTED_BUILD=$(ECO_ROUTED)

# Build and check the hand-off views
eco-views: $(ECO_FLOW)/6_final.odb
	$(ECO_SUBMAKE) views check-views TOP_VIEW_FLOW=$(ECO_FLOW) VIEWS_CHECK=$(ECO_VIEWS_CHECK)

# Check bit 63's clock-to-output arc at both corners
ECO_ARC_CHECK = python3 flow/sajama_fsc_eco/port_arc.py --port 'pix_out_data[63]' --neighbour 'pix_out_data[62]' --clock clk

eco-liberty-arc: $(TOP_VIEW_CORNERS:%=$(VIEWS)/sajama_fsc_%.lib)
	$(ECO_ARC_CHECK) $^

# Write release 1.2's abstract
# The same script as the views', from release 1.2's final database, into a folder of its own.
ECO_RELEASE_LEF := $(ECO_CHECKS)/release_lef/sajama_fsc.lef

$(ECO_RELEASE_LEF): $(TOP_FLOW)/6_final.odb flow/sajama_fsc/abstract.tcl $(TOP_SCRIPTS)
	@mkdir -p $(dir $@)
	DESIGN_NAME=sajama_fsc FLOW_SETTINGS=flow/sajama_fsc/settings.tcl VIEW_DATABASE=$< VIEW_LEF=$@ \
		$(VIEWS_PNR) -log $(dir $@)sajama_fsc_lef.log flow/sajama_fsc/abstract.tcl
	@test -s $@

# Hold the ECO'd abstract to release 1.2's
eco-lef: $(VIEWS)/sajama_fsc.lef $(ECO_RELEASE_LEF)
	python3 flow/sajama_fsc_eco/lef_compare.py $^

# Show the new checks failing on damaged inputs
# Arguments: case, input, damaged copy, command, expected line. A case passes only if the check
# exits 1 with that line, so that a crash or a missing input does not count.
define eco_fault
@mkdir -p $(ECO_FAULTS)
@test -s $(2) || { echo "FAIL  fault/$(1): no input $(2)"; exit 1; }
sed -f tests/cases/$(1).sed $(2) > $(3)
@! cmp -s $(2) $(3) || { echo "FAIL  fault/$(1): the rule changed nothing"; exit 1; }
@diff $(2) $(3) | sed -n 's/^[<>]/    &/p' | head -n 4 || true
@status=0; $(4) > $(ECO_FAULTS)/$(1).log 2>&1 || status=$$?; grep -E '^(PASS|FAIL) ' $(ECO_FAULTS)/$(1).log | sed 's/^/    /'; \
if [ $$status -eq 1 ] && grep -Eq '$(5)' $(ECO_FAULTS)/$(1).log; then echo "PASS  fault/$(1): the check failed"; \
else echo "FAIL  fault/$(1): exit $$status without '$(5)'"; exit 1; fi
endef

eco-lef-fault: $(VIEWS)/sajama_fsc.lef $(ECO_RELEASE_LEF)
	$(call eco_fault,eco_lef_fault,$<,$(ECO_FAULTS)/sajama_fsc.lef,\
		python3 flow/sajama_fsc_eco/lef_compare.py $(ECO_FAULTS)/sajama_fsc.lef $(ECO_RELEASE_LEF),^FAIL  lef/equal:)

eco-liberty-arc-fault: $(VIEWS)/sajama_fsc_slow.lib
	$(call eco_fault,eco_liberty_arc_fault,$<,$(ECO_FAULTS)/sajama_fsc_slow.lib,\
		$(ECO_ARC_CHECK) $(ECO_FAULTS)/sajama_fsc_slow.lib,^FAIL  arc/sajama_fsc_slow.lib:)

eco-lengths-fault:
	$(call eco_fault,eco_scan_lengths_fault,$(ECO_SIM_CHECKS)/scan_top.log,$(ECO_FAULTS)/scan_top.log,\
		python3 flow/sajama_fsc_eco/chain_lengths.py $(ECO_FAULTS)/scan_top.log $(ECO_CHAIN_LENGTHS),^FAIL  length/34:)
