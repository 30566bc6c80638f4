# Physical checks

# Every check prints a PASS or FAIL line for each item and exits 1 on a miss. Flat timing and the
# IR split read whole sign-off runs of both levels; the others read the layout databases.

PHYS_BUILD := build/physchecks
PHYS_THREADS := 4
PHYS_PNR = $(subst -threads $(THREADS),-threads $(PHYS_THREADS),$(PNR))

# Inputs
PHYS_TILE_RUN ?= build/signoff/blend_tile
PHYS_TOP_RUN ?= build/signoff/sajama_fsc
PHYS_TILE_DB ?= $(TILE_FLOW)/6_final.odb
PHYS_TOP_DB ?= $(TOP_FLOW)/6_final.odb
PHYS_TOP_PLACED ?= $(TOP_FLOW)/3_place.odb
PHYS_BUMPS ?= $(TOP_FLOW)/bump_sources.toml
PHYS_FLAT_SDC ?= constraints/sajama_fsc.func.sdc
PHYS_TOP_CONFIG ?= signoff/sajama_fsc.toml

# Check commands
# Flat timing takes a corner, an SDC and an output folder; the top's clock check takes the file
# of the tile's insertion.
phys_flat = CHECK_TILE_RUN=$(PHYS_TILE_RUN) CHECK_TOP_RUN=$(PHYS_TOP_RUN) CHECK_TILE_MODULE=blend_tile \
	CHECK_TOP_MODULE=sajama_fsc CHECK_CORNER=$(1) CHECK_SDC=$(2) CHECK_OUT=$(3) $(PHYS_PNR) checks/physical/flat_timing.tcl
phys_slvt = CHECK_DATABASE=$(1) CHECK_LEVEL=$(2) $(PHYS_PNR) checks/physical/vt_share.tcl
phys_utilization = CHECK_DATABASE=$(1) CHECK_LEVEL=blend_tile $(PHYS_PNR) checks/physical/utilization.tcl
phys_channels = CHECK_DATABASE=$(1) CHECK_TILE_MASTER=blend_tile $(PHYS_PNR) checks/physical/channels.tcl
phys_clocks_tile = CHECK_DATABASE=$(PHYS_TILE_DB) CHECK_LEVEL=blend_tile CHECK_SDC=constraints/blend_tile.func.sdc \
	CHECK_CORNER=slow CHECK_MACRO_LIBS= CHECK_FIGURES=$(1) CHECK_TILE_MASTER=blend_tile CHECK_TILE_FIGURES= \
	$(PHYS_PNR) checks/physical/clock_tree.tcl
phys_clocks_top = CHECK_DATABASE=$(PHYS_TOP_DB) CHECK_LEVEL=sajama_fsc CHECK_SDC=$(TOP_SDC) CHECK_CORNER=slow \
	CHECK_MACRO_LIBS="$(SRAM_LIB) $(TILE_VIEWS)/blend_tile_slow.lib" CHECK_FIGURES=$(1) CHECK_TILE_MASTER=blend_tile \
	CHECK_TILE_FIGURES=$(2) $(PHYS_PNR) checks/physical/clock_tree.tcl
phys_spares = CHECK_DATABASE=$(1) CHECK_LEVEL=$(2) CHECK_SETTINGS=flow/$(2)/settings.tcl $(PHYS_PNR) \
	checks/physical/spare_reach.tcl
phys_ir = python3 checks/physical/ir_split.py --tile-report $(1) --top-report $(PHYS_TOP_RUN)/report.json \
	--top-config $(PHYS_TOP_CONFIG) --bumps $(2)

.PHONY: check-phys check-flat check-flat-slow check-flat-fast check-slvt check-slvt-tile check-slvt-top \
	check-utilization check-channels check-clocks check-clocks-tile check-clocks-top check-ir check-phys-faults \
	check-spares check-spares-tile check-spares-top phys-threads

check-phys: check-flat check-flat-shift check-slvt check-utilization check-channels check-clocks check-ir check-spares

# Check the thread count and make the output folders
phys-threads:
	@case "$(PHYS_PNR) " in *"-threads $(PHYS_THREADS) "*) ;; *) echo "no -threads $(PHYS_THREADS) in: $(PHYS_PNR)"; exit 1 ;; esac
	@mkdir -p $(PHYS_BUILD)/flat $(PHYS_BUILD)/clocks

# Flat timing, one corner a session
check-flat: check-flat-slow check-flat-fast

check-flat-slow check-flat-fast: check-flat-%: phys-threads
	$(call phys_flat,$*,$(PHYS_FLAT_SDC),$(PHYS_BUILD)/flat) 2>&1 | tee $(PHYS_BUILD)/flat_$*.log | grep -v '^read '

# Flat timing in scan shift
# The port budgets count from the reference pins of the top run's own shift constraints.
.PHONY: check-flat-shift check-flat-shift-slow check-flat-shift-fast
check-flat-shift: check-flat-shift-slow check-flat-shift-fast

check-flat-shift-slow check-flat-shift-fast: check-flat-shift-%: phys-threads
	@mkdir -p $(PHYS_BUILD)/flat_scan_shift
	CHECK_TOP_CONSTRAINTS=$(PHYS_TOP_RUN)/timing/scan_shift/$(if $(filter slow,$*),SS,FF)/effective.sdc \
		$(call phys_flat,$*,constraints/sajama_fsc.scan_shift.sdc,$(PHYS_BUILD)/flat_scan_shift) 2>&1 \
		| tee $(PHYS_BUILD)/flat_shift_$*.log | grep -v '^read '

# SLVT share of each level
check-slvt: check-slvt-tile check-slvt-top

check-slvt-tile: phys-threads
	$(call phys_slvt,$(PHYS_TILE_DB),blend_tile) 2>&1 | tee $(PHYS_BUILD)/slvt_blend_tile.log | grep -v '^read '

check-slvt-top: phys-threads
	$(call phys_slvt,$(PHYS_TOP_DB),sajama_fsc) 2>&1 | tee $(PHYS_BUILD)/slvt_sajama_fsc.log | grep -v '^read '

# Routed utilization of the tile
check-utilization: phys-threads
	$(call phys_utilization,$(PHYS_TILE_DB)) 2>&1 | tee $(PHYS_BUILD)/utilization.log | grep -v '^read '

# Channels between the top's tiles
check-channels: phys-threads
	$(call phys_channels,$(PHYS_TOP_PLACED)) 2>&1 | tee $(PHYS_BUILD)/channels.log | grep -v '^read '

# Clock insertion and skew, the tile first
# The top's check adds each tile clock pin's arrival to the insertion that the tile's check wrote.
check-clocks: check-clocks-top

check-clocks-tile: phys-threads
	$(call phys_clocks_tile,$(PHYS_BUILD)/clocks/blend_tile_slow.txt) 2>&1 | tee $(PHYS_BUILD)/clocks_blend_tile.log \
		| grep -v '^read '

check-clocks-top: check-clocks-tile
	$(call phys_clocks_top,$(PHYS_BUILD)/clocks/sajama_fsc_slow.txt,$(PHYS_BUILD)/clocks/blend_tile_slow.txt) 2>&1 \
		| tee $(PHYS_BUILD)/clocks_sajama_fsc.log | grep -v '^read '

# Static drop split and the top's power sources
check-ir: phys-threads
	$(call phys_ir,$(PHYS_TILE_RUN)/report.json,$(PHYS_BUMPS)) 2>&1 | tee $(PHYS_BUILD)/ir_split.log

# Spare clusters' reach from each level's registers
check-spares: check-spares-tile check-spares-top

check-spares-tile: phys-threads
	$(call phys_spares,$(PHYS_TILE_DB),blend_tile) 2>&1 | tee $(PHYS_BUILD)/spares_blend_tile.log | grep -v '^read '

check-spares-top: phys-threads
	$(call phys_spares,$(PHYS_TOP_DB),sajama_fsc) 2>&1 | tee $(PHYS_BUILD)/spares_sajama_fsc.log | grep -v '^read '

# Fault cases
# Each check must exit 1 with a FAIL line on its damaged input. Any other exit, or a check that
# only stopped, misses the fault.
PHYS_FAULTS := $(PHYS_BUILD)/faults

define phys_expect_fail
status=0; $(1) > $(PHYS_FAULTS)/$(2).log 2>&1 || status=$$?; \
grep '^FAIL ' $(PHYS_FAULTS)/$(2).log | sed 's/^/    /'; \
if [ $$status -eq 1 ] && grep '^FAIL ' $(PHYS_FAULTS)/$(2).log | grep -vq ' stopped: '; then echo "PASS  fault/$(2): the check failed"; \
else echo "FAIL  fault/$(2): the check gave exit $$status"; exit 1; fi
endef

check-phys-faults: phys-threads
	@rm -rf $(PHYS_FAULTS) && mkdir -p $(PHYS_FAULTS)
	@echo "fault flat_timing: a quarter period of setup and 300 ps of hold uncertainty"
	@$(call phys_expect_fail,$(call phys_flat,slow,tests/cases/flat_timing_fault.sdc,$(PHYS_FAULTS)),flat_timing)
	@echo "fault flat_reference: the top's constraints without a reference pin"
	@$(call phys_expect_fail,CHECK_TOP_CONSTRAINTS=tests/cases/flat_reference_fault.sdc \
		$(call phys_flat,slow,$(PHYS_FLAT_SDC),$(PHYS_FAULTS)),flat_reference)
	@echo "fault slvt: 40% of the tile's cells turned SLVT"
	@CHECK_DATABASE=$(PHYS_TILE_DB) FAULT_DATABASE=$(PHYS_FAULTS)/slvt.odb $(PHYS_PNR) tests/cases/slvt_fault.tcl \
		> $(PHYS_FAULTS)/slvt_write.log 2>&1 \
		&& test -s $(PHYS_FAULTS)/slvt.odb
	@$(call phys_expect_fail,$(call phys_slvt,$(PHYS_FAULTS)/slvt.odb,blend_tile),slvt)
	@echo "fault utilization: every tenth logic cell of the tile removed"
	@CHECK_DATABASE=$(PHYS_TILE_DB) FAULT_DATABASE=$(PHYS_FAULTS)/utilization.odb $(PHYS_PNR) \
		tests/cases/utilization_fault.tcl > $(PHYS_FAULTS)/utilization_write.log 2>&1 \
		&& test -s $(PHYS_FAULTS)/utilization.odb
	@$(call phys_expect_fail,$(call phys_utilization,$(PHYS_FAULTS)/utilization.odb),utilization)
	@echo "fault channels: u_tile3 moved 8 um east"
	@CHECK_DATABASE=$(PHYS_TOP_PLACED) FAULT_DATABASE=$(PHYS_FAULTS)/channels.odb $(PHYS_PNR) \
		tests/cases/channels_fault.tcl > $(PHYS_FAULTS)/channels_write.log 2>&1 \
		&& test -s $(PHYS_FAULTS)/channels.odb
	@$(call phys_expect_fail,$(call phys_channels,$(PHYS_FAULTS)/channels.odb),channels)
	@echo "fault clocks: the tile's insertion taken 100 ps later"
	@$(call phys_clocks_tile,$(PHYS_FAULTS)/blend_tile_slow.txt) > $(PHYS_FAULTS)/clocks_tile.log 2>&1; \
		python3 tests/cases/clock_balance_fault.py $(PHYS_FAULTS)/blend_tile_slow.txt $(PHYS_FAULTS)/blend_tile_late.txt
	@$(call phys_expect_fail,$(call phys_clocks_top,$(PHYS_FAULTS)/sajama_fsc_slow.txt,$(PHYS_FAULTS)/blend_tile_late.txt),clocks)
	@echo "fault ir: the tile's drop at 0.6% and one VDD bump point left out"
	@python3 tests/cases/ir_split_fault.py $(PHYS_TILE_RUN)/report.json $(PHYS_FAULTS)/report.json $(PHYS_BUMPS) \
		$(PHYS_FAULTS)/bump_sources.toml
	@$(call phys_expect_fail,$(call phys_ir,$(PHYS_FAULTS)/report.json,$(PHYS_FAULTS)/bump_sources.toml),ir)

# Power sources fault case
# The top's grid stage runs from the pins' database twice, against the committed sources, which
# must pass, and against a copy with one feed point moved, which must stop it before it writes
# its database.
POWER_FAULTS := $(PHYS_FAULTS)/power_sources
power_sources_stage = $(TOP_STAGE) RESULTS_DIR=$(POWER_FAULTS)/$(1) POWER_SOURCES=$(2) $(PHYS_PNR) flow/sajama_fsc/pdn.tcl \
	> $(POWER_FAULTS)/$(1).log 2>&1

.PHONY: check-power-sources-fault
check-power-sources-fault: phys-threads
	@test -s $(TOP_FLOW)/2_3_pins.odb
	@rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)/clean $(POWER_FAULTS)/moved
	@for case in clean moved; do ln -s $(abspath $(TOP_FLOW))/2_3_pins.odb $(POWER_FAULTS)/$$case/2_3_pins.odb; done
	@echo "case clean: the committed sources"
	@status=0; $(call power_sources_stage,clean,signoff/sajama_fsc.power.toml) || status=$$?; \
		grep 'power sources: ' $(POWER_FAULTS)/clean.log | sed 's/^/    /'; \
		if [ $$status -eq 0 ] && grep -q 'power sources: .* equals' $(POWER_FAULTS)/clean.log; then \
			echo "PASS  fault/power_sources_clean: the grid stage passed"; \
		else echo "FAIL  fault/power_sources_clean: the grid stage gave exit $$status"; exit 1; fi
	@echo "case moved: the first VDD feed point moved to the south edge"
	@sed -f tests/cases/power_sources_fault.sed signoff/sajama_fsc.power.toml > $(POWER_FAULTS)/moved.toml
	@! cmp -s signoff/sajama_fsc.power.toml $(POWER_FAULTS)/moved.toml
	@status=0; $(call power_sources_stage,moved,$(POWER_FAULTS)/moved.toml) || status=$$?; \
		grep 'power sources: ' $(POWER_FAULTS)/moved.log | sed 's/^/    /'; \
		if [ $$status -ne 0 ] && grep -q 'differs from .*make top-power-sources' $(POWER_FAULTS)/moved.log \
				&& [ ! -e $(POWER_FAULTS)/moved/2_4_pdn.odb ]; then \
			echo "PASS  fault/power_sources: the grid stage stopped with exit $$status"; \
		else echo "FAIL  fault/power_sources: the grid stage gave exit $$status"; exit 1; fi

# Spare reach fault case
# The tile loses the one cluster whose absence leaves a register farthest out of reach; the case
# stops without a database where no such cluster exists.
.PHONY: check-spares-fault
check-spares-fault: phys-threads
	@mkdir -p $(PHYS_FAULTS) && rm -f $(PHYS_FAULTS)/spares.odb
	@echo "fault spares: the tile's most needed spare cluster taken out"
	@CHECK_DATABASE=$(PHYS_TILE_DB) CHECK_SETTINGS=flow/blend_tile/settings.tcl FAULT_DATABASE=$(PHYS_FAULTS)/spares.odb \
		$(PHYS_PNR) tests/cases/spare_reach_fault.tcl > $(PHYS_FAULTS)/spares_write.log 2>&1 \
		|| { tail -n 3 $(PHYS_FAULTS)/spares_write.log; exit 1; }
	@grep -E '^(fault|removed) ' $(PHYS_FAULTS)/spares_write.log | sed 's/^/    /'
	@test -s $(PHYS_FAULTS)/spares.odb
	@$(call phys_expect_fail,$(call phys_spares,$(PHYS_FAULTS)/spares.odb,blend_tile),spares)

# Spare spread fault case
# One spare cell of the tile moves 40 um along its row; the check must fail on the cluster's
# spread, whatever else it finds.
.PHONY: check-spares-spread-fault
check-spares-spread-fault: phys-threads
	@mkdir -p $(PHYS_FAULTS) && rm -f $(PHYS_FAULTS)/spares_spread.odb
	@echo "fault spares_spread: one spare cell of the tile moved 40 um"
	@CHECK_DATABASE=$(PHYS_TILE_DB) FAULT_DATABASE=$(PHYS_FAULTS)/spares_spread.odb \
		$(PHYS_PNR) tests/cases/spare_spread_fault.tcl > $(PHYS_FAULTS)/spares_spread_write.log 2>&1 \
		|| { tail -n 3 $(PHYS_FAULTS)/spares_spread_write.log; exit 1; }
	@grep -E '^moved ' $(PHYS_FAULTS)/spares_spread_write.log | sed 's/^/    /'
	@test -s $(PHYS_FAULTS)/spares_spread.odb
	@status=0; $(call phys_spares,$(PHYS_FAULTS)/spares_spread.odb,blend_tile) > $(PHYS_FAULTS)/spares_spread.log 2>&1 \
		|| status=$$?; \
	grep '^FAIL ' $(PHYS_FAULTS)/spares_spread.log | sed 's/^/    /'; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  spare_spread/' $(PHYS_FAULTS)/spares_spread.log; then \
		echo "PASS  fault/spares_spread: the check failed on the spread"; \
	else echo "FAIL  fault/spares_spread: the check gave exit $$status"; exit 1; fi
