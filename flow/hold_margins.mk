# Hold margin measurement

.PHONY: tile-hold-margins top-hold-margins flat-hold-endpoints hold-margins-fault

# Inputs
# Each level's stage files lie beside its flow results, and sign-off's timing facts in its run.
# Nothing here builds them, so a missing one stops the measurement.
HOLD_TILE_RUN ?= build/signoff/blend_tile
HOLD_TOP_RUN ?= build/signoff/sajama_fsc
HOLD_OUT ?= build/hold_margins
HOLD_MODES := func scan_shift

hold_facts = $(foreach mode,$(HOLD_MODES),$(1)/timing/$(mode)/$(2)/sta.tsv)
hold_stage = --stage $(2) $(1)/$(3).hold_before.tsv $(1)/$(3).hold_after.tsv "$(4)"

# Margins of each stage, read from the levels' settings; an empty one repairs no hold
setting = $(shell sed -n 's/^set $(2) //p' flow/$(1)/settings.tcl)
TILE_ROUTED_HOLD_MARGIN := $(call setting,blend_tile,routed_hold_margin)
TOP_ROUTED_HOLD_MARGIN := $(call setting,sajama_fsc,routed_hold_margin)
TILE_ECO_HOLD_MARGIN := $(call setting,blend_tile,eco_hold_margin)
TOP_ECO_HOLD_MARGIN := $(call setting,sajama_fsc,eco_hold_margin)
TILE_HOLD_STAGES = $(call hold_stage,$(TILE_FLOW),tree,4_cts,) $(call hold_stage,$(TILE_FLOW),global_route,5_1_grt,) \
	$(call hold_stage,$(TILE_FLOW),routed,5_2_route,$(TILE_ROUTED_HOLD_MARGIN)) \
	$(call hold_stage,$(TILE_FLOW),eco,5_4_eco,$(TILE_ECO_HOLD_MARGIN))
TOP_HOLD_STAGES = $(call hold_stage,$(TOP_FLOW),tree,4_cts,) $(call hold_stage,$(TOP_FLOW),global_route,5_1_grt,) \
	$(call hold_stage,$(TOP_FLOW),routed,5_2_route,$(TOP_ROUTED_HOLD_MARGIN)) \
	$(call hold_stage,$(TOP_FLOW),eco,5_4_eco,$(TOP_ECO_HOLD_MARGIN))

# Time the tile's endpoints alone and in the flat top, in each mode
flat-hold-endpoints:
	@mkdir -p $(HOLD_OUT)
	@for mode in $(HOLD_MODES); do for scope in alone flat; do \
		echo "hold endpoints: $$scope, $$mode"; \
		HOLD_TILE_RUN=$(HOLD_TILE_RUN) HOLD_TOP_RUN=$(HOLD_TOP_RUN) HOLD_MODE=$$mode HOLD_SCOPE=$$scope \
			HOLD_OUT=$(HOLD_OUT)/$${scope}_$$mode.tsv $(PNR) flow/common/flat_hold_endpoints.tcl \
			> $(HOLD_OUT)/$${scope}_$$mode.log 2>&1 || { tail -n 5 $(HOLD_OUT)/$${scope}_$$mode.log; exit 1; }; \
	done; done

tile-hold-margins: flat-hold-endpoints
	@for corner in FF SS; do \
		python3 flow/hold_margins.py --level blend_tile --corner $$corner \
			--signoff $(call hold_facts,$(HOLD_TILE_RUN),$$corner) $(TILE_HOLD_STAGES) \
			$$([ $$corner = FF ] && for mode in $(HOLD_MODES); do \
				echo --flat $$mode $(HOLD_OUT)/alone_$$mode.tsv $(HOLD_OUT)/flat_$$mode.tsv; done) \
			|| exit 1; \
	done | tee $(HOLD_OUT)/blend_tile.txt

top-hold-margins:
	@mkdir -p $(HOLD_OUT)
	@for corner in FF SS; do \
		python3 flow/hold_margins.py --level sajama_fsc --corner $$corner \
			--signoff $(call hold_facts,$(HOLD_TOP_RUN),$$corner) $(TOP_HOLD_STAGES) || exit 1; \
	done | tee $(HOLD_OUT)/sajama_fsc.txt

# Show the measurement reading a stage file and stopping on one with an unparsed line
# The sign-off facts are cut down to three endpoints (tests/cases), so no sign-off run is needed.
HOLD_FAULT_FACTS := tests/cases/hold_margins_sta.tsv

hold-margins-fault:
	@mkdir -p $(HOLD_OUT)/fault
	@python3 flow/hold_margins.py --level blend_tile --signoff $(HOLD_FAULT_FACTS) \
		--stage eco $(TILE_FLOW)/5_4_eco.hold_before.tsv $(TILE_FLOW)/5_4_eco.hold_after.tsv $(TILE_ROUTED_HOLD_MARGIN) \
		> $(HOLD_OUT)/fault/good.txt 2>&1 || { tail -n 3 $(HOLD_OUT)/fault/good.txt; \
		echo "FAIL  fault/hold_margins: the measurement stopped on the stage's own file"; exit 1; }
	@sed '2s/\t/ /g' $(TILE_FLOW)/5_4_eco.hold_after.tsv > $(HOLD_OUT)/fault/5_4_eco.hold_after.tsv
	@if python3 flow/hold_margins.py --level blend_tile --signoff $(HOLD_FAULT_FACTS) \
			--stage eco $(TILE_FLOW)/5_4_eco.hold_before.tsv $(HOLD_OUT)/fault/5_4_eco.hold_after.tsv \
			$(TILE_ROUTED_HOLD_MARGIN) > $(HOLD_OUT)/fault/out.txt 2>&1; then \
		echo "FAIL  fault/hold_margins: the measurement read a stage file with an unparsed line"; exit 1; \
	else \
		tail -n 1 $(HOLD_OUT)/fault/out.txt; echo "PASS  fault/hold_margins: the measurement stopped"; \
	fi
