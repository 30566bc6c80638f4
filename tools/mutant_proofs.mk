# Proofs of mutants equal to the tile

# A mutant is a patch under tests/cases applied to a copy of the RTL. The copy is synthesized as
# the tile is and proved equal to the reference of the unmutated RTL, with the settings of
# equiv-tile. Only exit 0 proves a mutant equal.
#
# Both sides sit behind the feed guard of tests/cases, which holds off two kinds of feed that the
# specification forbids and that tell mutant 97 apart: a pass-start word while a pass is open on
# the link, and a reset shorter than 4 cycles, which it stretches to 4. A pass start that follows
# a splat with no pass end opens its pass a cycle late in the mutant after a splat emptied by a
# fill, and a cycle early after a splat with no entries. A reset of one cycle let the guard count
# a credit twice, so that a pass end was lost in the full FIFO and such a pass start followed.
MUTANT_ROOT = $(EQUIV_ROOT)/mutants
MUTANT_GUARD := tests/cases/feed_guard.sv
MUTANT_TOP := blend_tile_guard
MUTANT_PROVED := 97
MUTANT_FAULT := 11

# Prove one mutant
# Arguments: number, folder. The checker's exit status is left in the folder's equiv/exit_status.
define mutant_proof
	@rm -rf $(2) && mkdir -p $(2)/synth $(2)/equiv/in && cp -r rtl $(2)/rtl
	patch -p1 -d $(2) < tests/cases/mutant_tile_$(1).patch
	@if diff -rq rtl $(2)/rtl > /dev/null; then echo "mutant $(1): the patch changed nothing"; exit 1; fi
	$(SYNTH) $(MUTANT_TOP) $(2)/synth constraints/blend_tile.func.sdc $(addprefix $(2)/,$(TILE_FILES)) $(MUTANT_GUARD) \
		2>&1 | tee $(2)/synth/synth.log
	@test -s $(2)/synth/1_synth.v
	$(GATESYN) ref --top $(MUTANT_TOP) --lib $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
		--remove-port scan_out --threads $(EQUIV_THREADS) -o $(2)/equiv/in/reference.v \
		--findings $(2)/equiv/in/reference.findings $(TILE_FILES) $(MUTANT_GUARD)
	$(EQUIV_PREPARE) --top $(MUTANT_TOP) --netlist $(2)/synth/1_synth.v --stages $(2)/synth/stages \
		--template tools/equiv/blend_tile.yaml --folder $(2)/equiv --remove-output scan_out \
		--budget $(EQUIV_TILE_BUDGET) --threads $(EQUIV_THREADS) $(EQUIV_CELL_LIBS:%=--library %)
	-$(call equiv_run,$(2)/equiv,blend_tile mutant $(1))
	@test -f $(2)/equiv/exit_status || { echo "mutant $(1): the checker left no exit status"; exit 1; }
endef

.PHONY: mutant-proofs mutant-proofs-fault

# Proved mutants
# Each must be proved equal (exit 0).
mutant-proofs:
	@for number in $(MUTANT_PROVED); do \
		$(MAKE) --no-print-directory mutant-proof-$$number || exit 1; \
	done

mutant-proof-%: tests/cases/mutant_tile_%.patch $(MUTANT_GUARD) $(TILE_FILES) tools/synth.tcl
	$(call mutant_proof,$*,$(MUTANT_ROOT)/$*)
	@status=$$(cat $(MUTANT_ROOT)/$*/equiv/exit_status); \
	if [ "$$status" = 0 ]; then echo "mutant $*: proved equal to the tile"; \
	else echo "mutant $*: not proved equal (exit $$status)"; exit 1; fi

# Fault case
# A mutant that the bench catches must be found different (exit 1). A pass or no answer fails.
mutant-proofs-fault: tests/cases/mutant_tile_$(MUTANT_FAULT).patch $(MUTANT_GUARD) $(TILE_FILES) tools/synth.tcl
	$(call mutant_proof,$(MUTANT_FAULT),$(MUTANT_ROOT)/fault_$(MUTANT_FAULT))
	@status=$$(cat $(MUTANT_ROOT)/fault_$(MUTANT_FAULT)/equiv/exit_status); \
	if [ "$$status" = 1 ]; then echo "mutant $(MUTANT_FAULT): found different, as expected"; \
	else echo "mutant $(MUTANT_FAULT): not found different (exit $$status)"; exit 1; fi
