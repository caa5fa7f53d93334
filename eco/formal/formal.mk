# ----------------------------------------------------------------------
# formal.mk    Release 1.1 and 1.2 miter, fault and witness runs
# ----------------------------------------------------------------------

# Included by eco/eco.mk and run from the repository root, for example
# make eco-formal eco-formal-bad eco-formal-witness

ECO_FORMAL_DIR ?= $(ECO_DIR)/formal
ECO_FORMAL_ABS := $(abspath $(ECO_FORMAL_DIR))
ECO_FORMAL_SBY ?= sby -j 2

# ======================================================================
# Sources of the two copies
# ======================================================================

# Release 1.1 is read from rtl/, and every module and package name
# prfe_X in it becomes prfe_X_r11, so that both releases elaborate
# together. Release 1.2 is read from the patched copy as it is.
ECO_FORMAL_FILES  := prfe_pkg prfe_cdc_sync prfe_icg prfe_clkctl \
                     prfe_regs_host prfe_regs_sample prfe_regs prfe_sync_gate
ECO_FORMAL_SUFFIX := _r11

# Runs whose release 1.2 copy gets the planted decode fault
ECO_FORMAL_FAULTY := eco_miter.bad_shared eco_miter.bad_refused

# ======================================================================
# One run
# ======================================================================

# The result file holds the status word, the seconds taken and the step
# of the counterexample or cover trace (- when there is none).
$(ECO_FORMAL_ABS)/%.result: eco-src
	@rm -rf $(ECO_FORMAL_ABS)/$* $(ECO_FORMAL_ABS)/copy_$* $@
	@mkdir -p $(ECO_FORMAL_ABS)/copy_$*
	@copy=$(ECO_FORMAL_ABS)/copy_$*; \
	for name in $(ECO_FORMAL_FILES); do \
	  cp $(ECO_SRC)/rtl/$$name.sv $$copy/ || exit 1; \
	  released=$$copy/$${name}$(ECO_FORMAL_SUFFIX).sv; \
	  sed 's/\bprfe_\([A-Za-z0-9_]*\)\b/prfe_\1$(ECO_FORMAL_SUFFIX)/g' rtl/$$name.sv > $$released || exit 1; \
	  grep -Eq "^(module|package) $${name}$(ECO_FORMAL_SUFFIX)\b" $$released || { \
	    echo "eco-formal: $*: no module $${name}$(ECO_FORMAL_SUFFIX) in $$released" >&2; exit 1; }; \
	done
	@if [ -n "$(filter $*,$(ECO_FORMAL_FAULTY))" ]; then \
	  python3 eco/formal/plant_fault.py $(ECO_FORMAL_ABS)/copy_$*/prfe_regs_sample.sv || exit 1; \
	fi
	@start=$$(date +%s); \
	ECO_FORMAL_COPY=$(ECO_FORMAL_ABS)/copy_$* $(ECO_FORMAL_SBY) -f -d $(ECO_FORMAL_ABS)/$* \
	  eco/formal/$(basename $*).sby $(subst .,,$(suffix $*)) > $(ECO_FORMAL_ABS)/$*.log 2>&1; \
	end=$$(date +%s); \
	status=$$(cut -d' ' -f1 $(ECO_FORMAL_ABS)/$*/status 2>/dev/null || echo ERROR); \
	step=$$(grep -oE '(failed assertion|reached cover statement) .* step [0-9]+' $(ECO_FORMAL_ABS)/$*.log \
	        | head -n 1 | grep -oE '[0-9]+$$'); \
	echo "$$status $$((end - start)) $${step:--}" > $@

# ======================================================================
# Targets
# ======================================================================

# The proof must pass, each fault run must end with a counterexample and
# the witness must reach its cover. Each target prints one verdict line.
.PHONY: eco-formal eco-formal-bad eco-formal-witness

eco-formal: $(ECO_FORMAL_ABS)/eco_miter.prove.result
	@read status seconds step < $<; \
	if [ "$$status" = PASS ]; then \
	  echo "eco-formal: PASS eco_miter.prove, releases 1.1 and 1.2 agree, $$seconds s"; \
	else \
	  echo "eco-formal: $$status eco_miter.prove, expected PASS, log $(ECO_FORMAL_DIR)/eco_miter.prove.log"; \
	  exit 1; \
	fi

eco-formal-bad: $(addprefix $(ECO_FORMAL_ABS)/,$(addsuffix .result,$(ECO_FORMAL_FAULTY)))
	@found=""; \
	for run in $(ECO_FORMAL_FAULTY); do \
	  read status seconds step < $(ECO_FORMAL_ABS)/$$run.result; \
	  if [ "$$status" != FAIL ] || [ "$$step" = - ]; then \
	    echo "eco-formal-bad: $$status $$run, expected FAIL with a counterexample, log $(ECO_FORMAL_DIR)/$$run.log"; \
	    exit 1; \
	  fi; \
	  found="$$found, $$run step $$step in $$seconds s"; \
	done; \
	echo "eco-formal-bad: FAIL as planted$$found"

eco-formal-witness: $(ECO_FORMAL_ABS)/eco_miter.witness.result
	@read status seconds step < $<; \
	if [ "$$status" = PASS ] && [ "$$step" != - ]; then \
	  echo "eco-formal-witness: PASS eco_miter.witness, REFUSED counts at step $$step, $$seconds s"; \
	else \
	  echo "eco-formal-witness: $$status eco_miter.witness, expected a cover trace, log $(ECO_FORMAL_DIR)/eco_miter.witness.log"; \
	  exit 1; \
	fi
