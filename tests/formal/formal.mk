# ----------------------------------------------------------------------
# formal.mk    Equivalence proofs, their planted faults and witnesses
# ----------------------------------------------------------------------

# Run from the repository root: make -f tests/formal/formal.mk formal

PYTHON     ?= python3
SBY        ?= sby
FORMAL_DIR ?= build/formal
FORMAL_ABS := $(abspath $(FORMAL_DIR))

# ======================================================================
# Runs
# ======================================================================

# A run is CONFIG.TASK. Proofs must end PASS. Planted faults and witness
# runs must end FAIL, because their failure is the evidence.
PROOF_RUNS   := derot_first_ram.prove front_spacing.ddc_prove front_spacing.rrc_prove \
                timing_spacing.prove front_miter.prove
FAULT_RUNS   := derot_first_ram.bad front_spacing.ddc_bad front_spacing.rrc_bad \
                timing_spacing.bad front_miter.bad
WITNESS_RUNS := derot_first_ram.reach derot_first_ram.fast timing_spacing.adjacent \
                front_miter.toggle

# Edited RTL copies, by run
EDIT_derot_first_ram.prove  := derot_first_ram
EDIT_derot_first_ram.reach  := derot_first_ram
EDIT_derot_first_ram.fast   := derot_first_ram
EDIT_derot_first_ram.bad    := derot_first_ram_bad
EDIT_front_spacing.ddc_bad  := ddc_spacing_bad
EDIT_front_spacing.rrc_bad  := rrc_spacing_bad
EDIT_timing_spacing.bad     := timing_spacing_bad
EDIT_front_miter.bad        := front_miter_bad

# Released RTL copies, by run: the commit whose RTL files RELEASE_FILES
# the run reads with git show. Each module and package name prfe_X in
# them becomes prfe_X$(RELEASE_SUFFIX), so that both copies elaborate
# together. A commit or file that git cannot read stops the run.
GIT            ?= git
RELEASE_FILES  := prfe_pkg prfe_cdc_sync prfe_icg prfe_clkctl \
                  prfe_ddc_sincos prfe_ddc_multiplier prfe_ddc_cic prfe_ddc \
                  prfe_rrc_tap prfe_rrc
RELEASE_SUFFIX := _r10

RELEASE_front_miter.prove  := e302da9
RELEASE_front_miter.bad    := e302da9
RELEASE_front_miter.toggle := e302da9

result = $(addprefix $(FORMAL_ABS)/,$(addsuffix .result,$(1)))

# ======================================================================
# One run
# ======================================================================

# RESULT holds the status word and the seconds taken
$(FORMAL_ABS)/%.result: FORCE
	@mkdir -p $(FORMAL_ABS)
	@rm -rf $(FORMAL_ABS)/$* $(FORMAL_ABS)/copy_$* $@
	@if [ -n "$(EDIT_$*)" ]; then \
	  $(PYTHON) tests/formal/mutate.py $(EDIT_$*) --out $(FORMAL_ABS)/copy_$* > /dev/null || exit 1; \
	fi
	@if [ -n "$(RELEASE_$*)" ]; then \
	  mkdir -p $(FORMAL_ABS)/copy_$* || exit 1; \
	  for name in $(RELEASE_FILES); do \
	    copy=$(FORMAL_ABS)/copy_$*/$${name}$(RELEASE_SUFFIX).sv; \
	    $(GIT) show $(RELEASE_$*):rtl/$${name}.sv > $$copy.orig || { \
	      echo "formal: $*: cannot read rtl/$${name}.sv at commit $(RELEASE_$*)" >&2; exit 1; }; \
	    sed 's/\bprfe_\([A-Za-z0-9_]*\)\b/prfe_\1$(RELEASE_SUFFIX)/g' $$copy.orig > $$copy || exit 1; \
	    grep -Eq "^(module|package) $${name}$(RELEASE_SUFFIX)\b" $$copy || { \
	      echo "formal: $*: no module $${name}$(RELEASE_SUFFIX) in $$copy" >&2; exit 1; }; \
	    rm -f $$copy.orig; \
	  done; \
	fi
	@start=$$(date +%s); \
	FORMAL_COPY=$(FORMAL_ABS)/copy_$* $(SBY) -f -d $(FORMAL_ABS)/$* \
	  tests/formal/$(basename $*).sby $(subst .,,$(suffix $*)) > $(FORMAL_ABS)/$*.log 2>&1; \
	end=$$(date +%s); \
	status=$$(cut -d' ' -f1 $(FORMAL_ABS)/$*/status 2>/dev/null || echo ERROR); \
	echo "$$status $$((end - start))" > $@; \
	echo "$$status $* $$((end - start)) s"

FORCE:

# ======================================================================
# Targets
# ======================================================================

.PHONY: formal formal-bad formal-witness FORCE

# A proof that fails while signoff/pending lists it (key formal-RUN) is
# reported open, and one that passes while listed fails the target
FORMAL_PENDING ?= signoff/pending

formal: $(call result,$(PROOF_RUNS))
	@status=0; open=0; \
	for run in $(PROOF_RUNS); do \
	  listed=$$(grep -c "^formal-$$run " $(FORMAL_PENDING)); \
	  if grep -q '^PASS ' $(FORMAL_ABS)/$$run.result; then \
	    [ $$listed -eq 0 ] || { echo "formal: $$run passes but signoff/pending lists it"; status=1; }; \
	  elif [ $$listed -ne 0 ]; then \
	    echo "formal: $$run did not pass, open in signoff/pending"; open=1; \
	  else \
	    echo "formal: $$run did not pass"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	if [ $$open -eq 0 ]; then echo "formal: every proof passed"; else echo "formal: every other proof passed"; fi

formal-bad: $(call result,$(FAULT_RUNS))
	@for run in $(FAULT_RUNS); do \
	  grep -q '^FAIL ' $(FORMAL_ABS)/$$run.result || { echo "formal-bad: $$run did not fail"; exit 1; }; \
	done
	@echo "formal-bad: every planted fault failed its proof"

formal-witness: $(call result,$(WITNESS_RUNS))
	@for run in $(WITNESS_RUNS); do \
	  grep -q '^FAIL ' $(FORMAL_ABS)/$$run.result || { echo "formal-witness: $$run found no trace"; exit 1; }; \
	done
	@echo "formal-witness: every witness trace was found"
