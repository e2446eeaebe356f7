# ============================================================================
# mutant_equiv.mk : equivalence check of a mutated top against its RTL
# ============================================================================

.PHONY: mutant-equiv-21

MUTANT_EQUIV_DIR := build/top_bench/eqcheck

# Survivor 21: the register-bus valid of tile 3's port held at 1. The
# mutated copy is synthesized and compared from reset with the design's
# reference, with the tiles inside and every register free.
MUTANT_EQUIV_FILE_21 := rtl/tile/bdm_tile.sv
MUTANT_EQUIV_EDIT_21 := s@\.cfg_valid       (cfg_valid_port),@.cfg_valid       (1'b1),@

# mutant_equiv NUMBER: reference, mutated netlist, job and check
define mutant_equiv
	@rm -rf $(MUTANT_EQUIV_DIR)/$(1)
	@mkdir -p $(MUTANT_EQUIV_DIR)/$(1)/in $(MUTANT_EQUIV_DIR)/$(1)/rtl/$(dir $(MUTANT_EQUIV_FILE_$(1)))
	sed -e "$(MUTANT_EQUIV_EDIT_$(1))" $(MUTANT_EQUIV_FILE_$(1)) > $(MUTANT_EQUIV_DIR)/$(1)/rtl/$(MUTANT_EQUIV_FILE_$(1))
	@test "$$(diff $(MUTANT_EQUIV_FILE_$(1)) $(MUTANT_EQUIV_DIR)/$(1)/rtl/$(MUTANT_EQUIV_FILE_$(1)) | grep -c '^>')" = 1 || \
	  { echo "mutant $(1): the edit did not change exactly one line"; exit 1; }
	$(SYNTH) ref --top bdm_top $(addprefix --lib ,$(EQUIV_LIBS)) -o $(MUTANT_EQUIV_DIR)/$(1)/in/ref.v \
	  $(RTL_bdm_top) > $(MUTANT_EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -n 20 $(MUTANT_EQUIV_DIR)/$(1)/ref.log; exit 1; }
	$(SYNTH) --top bdm_top $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) --same-polarity \
	  --stages $(MUTANT_EQUIV_DIR)/$(1)/in/stages -o $(MUTANT_EQUIV_DIR)/$(1)/in/net.v \
	  $(patsubst $(MUTANT_EQUIV_FILE_$(1)),$(MUTANT_EQUIV_DIR)/$(1)/rtl/$(MUTANT_EQUIV_FILE_$(1)),$(RTL_bdm_top)) \
	  > $(MUTANT_EQUIV_DIR)/$(1)/synth.log 2>&1 || { tail -n 20 $(MUTANT_EQUIV_DIR)/$(1)/synth.log; exit 1; }
	sed -e "s|@LIBRARIES@|$(subst ' ','$(EQUIV_COMMA) ',$(patsubst %,'%',$(EQUIV_LIBS)))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    tools/mutant_equiv_job.yaml > $(MUTANT_EQUIV_DIR)/$(1)/job.yaml
	cd "$$(realpath $(MUTANT_EQUIV_DIR)/$(1))" && $(EQUIV) --config job.yaml || \
	  { status=$$?; echo "mutant $(1): eqcheck exit $$status, the mutant is not proved equivalent"; exit 1; }
endef

mutant-equiv-21:
	$(call mutant_equiv,21)
