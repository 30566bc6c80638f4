# View checks

VIEWS_CHECK := build/viewchecks
VIEWS_CHECK_FAULTS := $(VIEWS_CHECK)/faults

# Check commands
# The LEF check takes the LEF, the routed database and a work folder; the Liberty check the level,
# a corner, the view, the routed netlist and SPEF, a work folder, the point at which the view was
# padded and the macros' views. Every corner of the tile takes its one SPEF.
views_lef = PNR="$(VIEWS_PNR)" python3 checks/views/check_lef.py $(1) $(TOP_VIEW_FLOW)/6_final.odb $(2)
views_liberty = PNR="$(VIEWS_PNR)" python3 checks/views/check_liberty.py sajama_fsc $(call lib_corner,$(1)) $(2) \
	$(VIEWS)/sajama_fsc.v $(VIEWS)/sajama_fsc_$(1).spef $(3) --pad-point $(VIEW_PAD_POINT) \
	--macro-lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --macro-lef $(TILE_LEF) \
	--macro-lib $(SRAM_LIB) --macro-lib $(TILE_VIEWS)/blend_tile_$(1).lib
views_tile_liberty = PNR="$(VIEWS_PNR)" python3 checks/views/check_liberty.py blend_tile $(call lib_corner,$(1)) $(2) \
	$(VIEWS)/blend_tile.v $(VIEWS)/blend_tile_slow.spef $(3) --pad-point $(VIEW_PAD_POINT)

.PHONY: check-views check-views-lef check-views-liberty check-views-liberty-slow check-views-liberty-fast \
	check-views-tile-liberty $(TILE_CORNERS:%=check-views-tile-liberty-%) check-views-faults check-views-lef-sum

check-views: check-views-lef check-views-lef-sum check-views-liberty check-views-tile-liberty

# Hold the top's LEF to release 1.3's
# Outline, pins and obstructions stay, so the abstract must be the same byte for byte.
check-views-lef-sum: $(VIEWS)/sajama_fsc.lef
	sha256sum --strict -c checks/views/sajama_fsc_lef_1_3.sha256

.PHONY: check-views-lef-sum-fault
check-views-lef-sum-fault: $(VIEWS)/sajama_fsc.lef
	@if sha256sum --strict -c tests/cases/views_lef_sum_fault.sha256; then \
		echo "FAIL  views lef sum fault: a wrong sum passed"; exit 1; \
	else echo "PASS  views lef sum fault: the wrong sum failed"; fi

# Compare the top's LEF with its routed database
check-views-lef: $(VIEWS)/sajama_fsc.lef
	$(call views_lef,$<,$(VIEWS_CHECK)/lef)

# Compare the top's Liberty with its routed netlist
check-views-liberty: check-views-liberty-slow check-views-liberty-fast

check-views-liberty-slow check-views-liberty-fast: check-views-liberty-%: $(VIEWS)/sajama_fsc_%.lib \
		$(VIEWS)/sajama_fsc.v $(VIEWS)/sajama_fsc_%.spef
	$(call views_liberty,$*,$<,$(VIEWS_CHECK)/liberty_$*)

# Compare the tile's Liberty with its routed netlist
check-views-tile-liberty: $(TILE_CORNERS:%=check-views-tile-liberty-%)

$(TILE_CORNERS:%=check-views-tile-liberty-%): check-views-tile-liberty-%: $(VIEWS)/blend_tile_%.lib \
		$(VIEWS)/blend_tile.v $(VIEWS)/blend_tile_slow.spef
	$(call views_tile_liberty,$*,$<,$(VIEWS_CHECK)/tile_liberty_$*)

# Show the checks failing on damaged views
# Each damage is a sed rule in tests/cases/. A fault passes only if the check exits 1 with its
# own FAIL line, not by a crash.
define views_fault
	@mkdir -p $(VIEWS_CHECK_FAULTS)
	sed -f tests/cases/$(1).sed $(2) > $(VIEWS_CHECK_FAULTS)/$(notdir $(2))
	@! cmp -s $(2) $(VIEWS_CHECK_FAULTS)/$(notdir $(2)) || { echo "FAIL  fault/$(1): the rule changed nothing"; exit 1; }
	@$(3) > $(VIEWS_CHECK_FAULTS)/$(1).log 2>&1; status=$$?; tail -n 4 $(VIEWS_CHECK_FAULTS)/$(1).log; \
	if [ $$status -eq 1 ] && grep -q '$(4)' $(VIEWS_CHECK_FAULTS)/$(1).log; then echo "PASS  fault/$(1): the check failed"; \
	else echo "FAIL  fault/$(1): exit $$status without '$(4)'"; exit 1; fi
endef

.PHONY: check-views-tile-fault
check-views-faults: check-views-tile-fault check-views-lef-sum-fault $(VIEWS)/sajama_fsc.lef $(VIEWS)/sajama_fsc_slow.lib $(VIEWS)/sajama_fsc.v \
		$(VIEWS)/sajama_fsc_slow.spef
	$(call views_fault,views_lef_fault,$(VIEWS)/sajama_fsc.lef,$(call views_lef,$(VIEWS_CHECK_FAULTS)/sajama_fsc.lef,$(VIEWS_CHECK_FAULTS)/lef),^fault: pin shape)
	$(call views_fault,views_liberty_fault,$(VIEWS)/sajama_fsc_slow.lib,$(call views_liberty,slow,$(VIEWS_CHECK_FAULTS)/sajama_fsc_slow.lib,$(VIEWS_CHECK_FAULTS)/liberty),^FAIL: [0-9]* of [0-9]* arcs)

check-views-tile-fault: $(VIEWS)/blend_tile_slow.lib $(VIEWS)/blend_tile.v $(VIEWS)/blend_tile_slow.spef
	$(call views_fault,views_tile_liberty_fault,$(VIEWS)/blend_tile_slow.lib,$(call views_tile_liberty,slow,$(VIEWS_CHECK_FAULTS)/blend_tile_slow.lib,$(VIEWS_CHECK_FAULTS)/tile_liberty),^FAIL: [0-9]* of [0-9]* arcs)
