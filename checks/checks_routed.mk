# Routed layout checks

ROUTED_BUILD := build/routedcheck
ROUTED_THREADS := 4
ROUTED_PNR = $(subst -threads $(THREADS),-threads $(ROUTED_THREADS),$(PNR))

# Inputs
ROUTED_TILE_DB ?= $(TILE_FLOW)/6_final.odb
# An ECO stage that routes again writes its own router report, which then holds the last word.
ROUTED_TILE_DRC ?= $(firstword $(wildcard $(dir $(ROUTED_TILE_DB))5_4_eco_drc.rpt) $(dir $(ROUTED_TILE_DB))5_2_route_drc.rpt)
ROUTED_TOP_DB ?= $(TOP_FLOW)/6_final.odb
ROUTED_TOP_DRC ?= $(firstword $(wildcard $(dir $(ROUTED_TOP_DB))5_4_eco_drc.rpt) $(dir $(ROUTED_TOP_DB))5_2_route_drc.rpt)
ROUTED_TOP_PLACED ?= $(TOP_FLOW)/3_place.odb
ROUTED_TOP_SLOW_LIBS = $(SRAM_LIB) $(TILE_LIB)
ROUTED_TOP_FAST_LIBS = $(SRAM_LIB) $(TILE_FAST_LIB)

# Check command
# Arguments: database, level, mode, SDC, items, router report, slow and fast macro libraries.
routed_check = CHECK_DATABASE=$(1) CHECK_LEVEL=$(2) CHECK_MODE=$(3) CHECK_SDC=$(4) CHECK_ITEMS="$(5)" \
	CHECK_DRC_REPORT=$(6) CHECK_SLOW_LIBS="$(7)" CHECK_FAST_LIBS="$(8)" $(ROUTED_PNR) checks/routed.tcl

# Check a level in both modes
# Arguments: database, level, router report, slow and fast macro libraries. The func run takes
# every item and the scan_shift run the constraints and slack. Exit 1 with a FAIL line is a
# failed check, and any other exit but 0 a crash, which fails as well.
define routed_level
@mkdir -p $(ROUTED_BUILD)
@start=$$(date +%s); status=0; \
for mode in func scan_shift; do \
	items=timing; [ $$mode = func ] && items="layout timing"; \
	log=$(ROUTED_BUILD)/$(2)_$$mode.log; \
	echo "check routed $(2) $$mode, log $$log"; \
	$(call routed_check,$(1),$(2),$$mode,constraints/$(2).$$mode.sdc,$$items,$(3),$(4),$(5)) 2>&1 \
		| tee $$log | grep -E '^(PASS|FAIL|[0-9]+ passed)'; \
	code=$${PIPESTATUS[0]}; \
	if [ $$code -eq 1 ] && grep -q '^FAIL ' $$log; then status=1; \
	elif [ $$code -ne 0 ]; then echo "FAIL  routed/$(2)/$$mode: the check crashed with exit $$code"; status=1; fi; \
done; \
echo "routed $(2): $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
exit $$status
endef

.PHONY: check-routed check-routed-tile check-routed-top check-routed-faults check-eco-faults routed-threads

check-routed: check-routed-tile check-routed-top

# Hold the thread count
routed-threads:
	@case "$(ROUTED_PNR) " in *"-threads $(ROUTED_THREADS) "*) ;; *) echo "no -threads $(ROUTED_THREADS) in: $(ROUTED_PNR)"; exit 1 ;; esac

check-routed-tile: routed-threads
	$(call routed_level,$(ROUTED_TILE_DB),blend_tile,$(ROUTED_TILE_DRC),,)

check-routed-top: routed-threads
	$(call routed_level,$(ROUTED_TOP_DB),sajama_fsc,$(ROUTED_TOP_DRC),$(ROUTED_TOP_SLOW_LIBS),$(ROUTED_TOP_FAST_LIBS))

# Fault cases
# Each damages the routed tile in one way, and the check must exit 1 with a FAIL line for the item
# that the damage breaks. The tile has no macro, so the macro cases move SRAMs of the placed top
# and take the layout items only. The pending case shows that a listed miss passes and an unlisted
# one still fails.
ROUTED_FAULTS := $(ROUTED_BUILD)/faults
routed_tile = $(call routed_check,$(1),blend_tile,$(2),$(3),$(4),$(5),,)

# Check the top's layout items
# The placed top has no router report, so the tile's stands in.
routed_top_layout = $(call routed_check,$(1),sajama_fsc,func,constraints/sajama_fsc.func.sdc,layout,$(ROUTED_TILE_DRC),$(ROUTED_TOP_SLOW_LIBS),$(ROUTED_TOP_FAST_LIBS))

# Expect a case to fail on an item
# Arguments: case, item, command.
define routed_expect
status=0; $(3) > $(ROUTED_FAULTS)/$(1).log 2>&1 || status=$$?; \
grep -F 'FAIL  $(2):' $(ROUTED_FAULTS)/$(1).log | sed 's/^/    /'; \
others=$$(grep '^FAIL ' $(ROUTED_FAULTS)/$(1).log | grep -vcF 'FAIL  $(2):'); \
if [ $$status -eq 1 ] && grep -qF 'FAIL  $(2):' $(ROUTED_FAULTS)/$(1).log; then \
	echo "PASS  fault/$(1): $(2) failed, $$others other items failed"; \
else echo "FAIL  fault/$(1): exit $$status without a FAIL line for $(2)"; echo $(1) >> $(ROUTED_FAULTS)/missed; fi
endef

# Expect a line in a case's log
# Arguments: case, pattern, what it shows.
define routed_expect_line
if grep -q '$(2)' $(ROUTED_FAULTS)/$(1).log; then grep '$(2)' $(ROUTED_FAULTS)/$(1).log | sed 's/^/    /'; \
	echo "PASS  fault/$(1): $(3)"; \
else echo "FAIL  fault/$(1): no line shows that $(3)"; echo $(1) >> $(ROUTED_FAULTS)/missed; fi
endef

# Damage a copy of a database
# Arguments: kind, source database.
define routed_damage
CHECK_DATABASE=$(2) FAULT_DATABASE=$(ROUTED_FAULTS)/$(1).odb FAULT_KIND=$(1) $(ROUTED_PNR) tests/cases/routed_fault.tcl \
	> $(ROUTED_FAULTS)/$(1)_write.log 2>&1 && test -s $(ROUTED_FAULTS)/$(1).odb \
	&& grep -E '^(deleted|disconnected|moved|loosened)' $(ROUTED_FAULTS)/$(1)_write.log | sed 's/^/    /' \
	|| { echo "FAIL  fault/$(1): no damaged copy written"; echo $(1) >> $(ROUTED_FAULTS)/missed; }
endef

check-routed-faults: routed-threads
	@rm -rf $(ROUTED_FAULTS) && mkdir -p $(ROUTED_FAULTS)
	@echo "case clean: the undamaged tile passes every item"
	@status=0; $(call routed_tile,$(ROUTED_TILE_DB),func,constraints/blend_tile.func.sdc,layout timing,$(ROUTED_TILE_DRC)) \
		> $(ROUTED_FAULTS)/clean.log 2>&1 || status=$$?; grep '^FAIL ' $(ROUTED_FAULTS)/clean.log | sed 's/^/    /'; \
		if [ $$status -eq 0 ]; then echo "PASS  fault/clean: $$(tail -n 1 $(ROUTED_FAULTS)/clean.log)"; \
		else echo "FAIL  fault/clean: exit $$status"; echo clean >> $(ROUTED_FAULTS)/missed; fi
	@echo "case unconstrained: feed_credit without an output delay"
	@$(call routed_expect,unconstrained,unconstrained/func,$(call routed_tile,$(ROUTED_TILE_DB),func,tests/cases/routed_unconstrained.sdc,timing,$(ROUTED_TILE_DRC)))
	@echo "case unmatched: an input delay on a port that does not exist"
	@$(call routed_expect,unmatched,sdc/func,$(call routed_tile,$(ROUTED_TILE_DB),func,tests/cases/routed_unmatched.sdc,timing,$(ROUTED_TILE_DRC)))
	@echo "case cell_grid: a cell half a site off the grid"
	@$(call routed_damage,cell_grid,$(ROUTED_TILE_DB))
	@$(call routed_expect,cell_grid,placement,$(call routed_tile,$(ROUTED_FAULTS)/cell_grid.odb,func,constraints/blend_tile.func.sdc,layout,$(ROUTED_TILE_DRC)))
	@echo "case macro_grid: an SRAM of the placed top half a site off the grid"
	@$(call routed_top_layout,$(ROUTED_TOP_PLACED)) > $(ROUTED_FAULTS)/macro_base.log 2>&1; \
		$(call routed_expect_line,macro_base,^PASS  macros:,the undamaged top's macros pass)
	@$(call routed_damage,macro_grid,$(ROUTED_TOP_PLACED))
	@$(call routed_expect,macro_grid,macros,$(call routed_top_layout,$(ROUTED_FAULTS)/macro_grid.odb))
	@echo "case macro_place: an SRAM loose, one stacked on it and one over the die's edge"
	@$(call routed_damage,macro_place,$(ROUTED_TOP_PLACED))
	@$(call routed_expect,macro_place,macros,$(call routed_top_layout,$(ROUTED_FAULTS)/macro_place.odb))
	@$(call routed_expect_line,macro_place,FAIL  macros: .* 1 not fixed.* 0 off the.* 1 outside the die.* [1-9][0-9]* overlapping,each of these is found)
	@echo "case supply_pin: a cell's VDD pin disconnected"
	@$(call routed_damage,supply_pin,$(ROUTED_TILE_DB))
	@$(call routed_expect,supply_pin,supply/pins,$(call routed_tile,$(ROUTED_FAULTS)/supply_pin.odb,func,constraints/blend_tile.func.sdc,layout,$(ROUTED_TILE_DRC)))
	@echo "case supply_wires: the VSS grid deleted"
	@$(call routed_damage,supply_wires,$(ROUTED_TILE_DB))
	@$(call routed_expect,supply_wires,supply/VSS,$(call routed_tile,$(ROUTED_FAULTS)/supply_wires.odb,func,constraints/blend_tile.func.sdc,layout,$(ROUTED_TILE_DRC)))
	@echo "case wires: one net's wires deleted"
	@$(call routed_damage,wires,$(ROUTED_TILE_DB))
	@$(call routed_expect,wires,routed,$(call routed_tile,$(ROUTED_FAULTS)/wires.odb,func,constraints/blend_tile.func.sdc,layout,$(ROUTED_TILE_DRC)))
	@echo "case drc: a router report with one short"
	@$(call routed_expect,drc,drc,$(call routed_tile,$(ROUTED_TILE_DB),func,constraints/blend_tile.func.sdc,layout,tests/cases/routed_drc_fault.rpt))
	@echo "case drc_missing: no router report"
	@$(call routed_expect,drc_missing,inputs,$(call routed_tile,$(ROUTED_TILE_DB),func,constraints/blend_tile.func.sdc,layout,$(ROUTED_FAULTS)/5_2_route_drc.rpt))
	@echo "case slack: the core clock tightened by 200 ps, 100 ps of hold uncertainty"
	@$(call routed_expect,slack_setup,setup/func/SS,$(call routed_tile,$(ROUTED_TILE_DB),func,tests/cases/routed_tight.sdc,timing,$(ROUTED_TILE_DRC)))
	@$(call routed_expect_line,slack_setup,^FAIL  hold/func/FF:,hold fails at the fast corner)
	@echo "case pending: the same misses with setup and the router's violations listed as open"
	@$(call routed_expect,pending,hold/func/FF,CHECK_PENDING=tests/cases/routed_pending $(call routed_tile,$(ROUTED_TILE_DB),func,tests/cases/routed_tight.sdc,layout timing,tests/cases/routed_drc_fault.rpt))
	@$(call routed_expect_line,pending,^PASS  setup/func/SS: .*open under blend_tile:slack:setup,a listed setup miss passes)
	@$(call routed_expect_line,pending,^PASS  drc: .*open under blend_tile:drc,listed violations pass)
	@if [ -s $(ROUTED_FAULTS)/missed ]; then echo "missed: $$(sort -u $(ROUTED_FAULTS)/missed | tr '\n' ' ')"; exit 1; fi
	@echo "every fault case failed as expected"

# ECO check fault cases
# The ECO stage's own check of its routed result, on the routed tile, clean and damaged.
check-eco-faults: routed-threads
	@mkdir -p $(ROUTED_BUILD)/eco_faults
	CHECK_DATABASE=$(ROUTED_TILE_DB) CHECK_OUT=$(ROUTED_BUILD)/eco_faults $(ROUTED_PNR) tests/cases/eco_check_fault.tcl \
		2>&1 | tee $(ROUTED_BUILD)/eco_faults/eco_check.log | grep -E '^(PASS|FAIL|fault)'
