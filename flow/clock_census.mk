# Clock census of the final layouts

.PHONY: tile-clock-census top-clock-census tile-hold-census clock-census-fault

# Inputs
# The census reads each level's final database and the parasitics and figures of its sign-off.
# With an empty parasitics folder it extracts the routed wires itself. It builds none of its
# inputs, the database and the tile's views included, so a missing one stops it.
TILE_CENSUS_DATABASE ?= $(TILE_FLOW)/6_final.odb
TOP_CENSUS_DATABASE ?= $(TOP_FLOW)/6_final.odb
TILE_CENSUS_PARASITICS ?= build/signoff/blend_tile/parasitics
TOP_CENSUS_PARASITICS ?= build/signoff/sajama_fsc/parasitics
TILE_CENSUS_REPORT ?= build/signoff/blend_tile/report.json
TOP_CENSUS_REPORT ?= build/signoff/sajama_fsc/report.json
TILE_CENSUS ?= $(TILE_FLOW)/clock_census.txt
TOP_CENSUS ?= $(TOP_FLOW)/clock_census.txt
CENSUS_CORNERS := SS FF
CENSUS_SCRIPTS := flow/common/clock_census.tcl flow/common/hold_census.tcl flow/sajama_fsc/clock_report.tcl \
	flow/common/vt_mix.tcl flow/census_figures.py

census_spef = $(if $(1),$(1)/$(2).spef)
census_spefs = $(foreach corner,$(CENSUS_CORNERS),$(call census_spef,$(1),$(corner)))
census_tile_lib_SS = $(TILE_LIB)
census_tile_lib_FF = $(TILE_FAST_LIB)

hold_census = CENSUS_DATABASE=$(1) $(PNR) flow/common/hold_census.tcl 2>&1 | tee $(2) | grep '^hold buffers'

# Write one level's census
# Arguments: level stage, database, parasitics folder, sign-off report, census file, and "tile"
# at the top, where each corner also loads the tile's view. The tree is counted in the first
# corner's session.
define clock_census
rm -f $(5) $(5).* && mkdir -p $(dir $(5))
test -s $(2)
@echo "census: sign-off figures from $(4)"
python3 flow/census_figures.py $(4) > $(5).figures
@for corner in $(CENSUS_CORNERS); do \
	echo "census: $$corner corner"; \
	tree=$$([ $$corner = $(firstword $(CENSUS_CORNERS)) ] && echo 1 || echo 0); \
	spef=$$([ -n "$(3)" ] && echo $(3)/$$corner.spef || true); \
	tile_lib=$$(case $$corner in (SS) echo "$(if $(6),$(census_tile_lib_SS))" ;; (FF) echo "$(if $(6),$(census_tile_lib_FF))" ;; esac); \
	$(1) CENSUS_DATABASE=$(2) CENSUS_CORNER=$$corner CENSUS_TREE=$$tree CENSUS_SPEF=$$spef \
		CENSUS_TILE_LIB=$$tile_lib $(PNR) flow/common/clock_census.tcl 2>&1 \
		| tee $(basename $(5))_$$corner.log | grep -E '^(census|insertion|stages|cells|wire|Vt mix|Error)' \
		| tee /dev/stderr | grep -v '^census' > $(5).$$corner || exit 1; \
done
@echo "census: hold buffers"
$(call hold_census,$(2),$(basename $(5))_hold.log) > $(5).hold
{ echo "clock census of $(2)"; \
	echo "parasitics: $(or $(3),extracted by the census)"; \
	echo "sign-off figures: $(4)"; \
	grep -h '^insertion' $(foreach corner,$(CENSUS_CORNERS),$(5).$(corner)); \
	grep -hv '^insertion' $(foreach corner,$(CENSUS_CORNERS),$(5).$(corner)); \
	cat $(5).hold $(5).figures; } > $(5).tmp
rm -f $(foreach part,$(CENSUS_CORNERS) hold figures,$(5).$(part))
mv $(5).tmp $(5)
@cat $(5)
endef

tile-clock-census: $(call census_spefs,$(TILE_CENSUS_PARASITICS)) $(TILE_CENSUS_REPORT) \
		$(CENSUS_SCRIPTS) $(TILE_SETTINGS) constraints/blend_tile.func.sdc
	$(call clock_census,$(TILE_STAGE),$(TILE_CENSUS_DATABASE),$(TILE_CENSUS_PARASITICS),$(TILE_CENSUS_REPORT),$(TILE_CENSUS),)

top-clock-census: $(call census_spefs,$(TOP_CENSUS_PARASITICS)) $(TOP_CENSUS_REPORT) \
		$(CENSUS_SCRIPTS) $(TOP_SCRIPTS) $(TOP_SDC)
	$(call clock_census,$(TOP_STAGE),$(TOP_CENSUS_DATABASE),$(TOP_CENSUS_PARASITICS),$(TOP_CENSUS_REPORT),$(TOP_CENSUS),tile)

# Hold buffers of the tile by interface
tile-hold-census: flow/common/hold_census.tcl
	@test -s $(TILE_CENSUS_DATABASE)
	$(call hold_census,$(TILE_CENSUS_DATABASE),$(TILE_FLOW)/hold_census.log) | tee $(TILE_FLOW)/hold_census.txt

# Fault case
# The tile's census runs on a copy of its sign-off report without the clock power. It must stop
# on the missing figure and leave no census behind.
CENSUS_FAULTS := build/census_faults

clock-census-fault: $(TILE_CENSUS_REPORT) tests/cases/census_report_fault.py
	@rm -rf $(CENSUS_FAULTS) && mkdir -p $(CENSUS_FAULTS)
	@echo "fault census_report: the tile's sign-off report without clock_power_mw"
	@python3 tests/cases/census_report_fault.py $(TILE_CENSUS_REPORT) $(CENSUS_FAULTS)/report.json clock_power_mw
	@status=0; $(MAKE) --no-print-directory tile-clock-census TILE_CENSUS_REPORT=$(CENSUS_FAULTS)/report.json \
		TILE_CENSUS=$(CENSUS_FAULTS)/clock_census.txt > $(CENSUS_FAULTS)/census.log 2>&1 || status=$$?; \
		grep '^census: ' $(CENSUS_FAULTS)/census.log | sed 's/^/    /'; \
		if [ $$status -ne 0 ] && grep -q 'has no figure clock_power_mw' $(CENSUS_FAULTS)/census.log \
			&& [ ! -e $(CENSUS_FAULTS)/clock_census.txt ]; then \
			echo "PASS  fault/census_report: the census failed"; \
		else echo "FAIL  fault/census_report: the census gave exit $$status"; exit 1; fi
