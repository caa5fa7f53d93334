# ----------------------------------------------------------------------
# metal.mk    Patched copy, benches and synthesis of the metal change
# ----------------------------------------------------------------------

# The released files stay as they are. The metal change is a copy of
# them under METAL_DIR/src with the patches of metal/ applied, and every
# run on the patched design is a make call inside that copy. Each
# variant has its own copy, named by the variant block of the Makefile.
METAL_DIR     ?= $(abspath $(BUILD_DIR)/../$(METAL_NAME))
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES := metal/rtl.patch $(sort $(filter-out metal/rtl.patch,$(wildcard metal/*.patch)))
METAL_COPIED  := Makefile design.json rtl tb tests model constraints tools flow signoff metal

# Make inside the copy, with its build folder beside it and the variant's
# settings
METAL_MAKE = $(MAKE) --no-print-directory -C $(METAL_SRC) VARIANT=$(VARIANT) BUILD_DIR=$(METAL_DIR)

# The copy includes this file too, with BUILD_DIR set to METAL_DIR,
# where these rules must not stand
ifneq ($(abspath $(BUILD_DIR)),$(METAL_DIR))

.PHONY: metal-src metal-bench metal-lock-unpatched metal-unit metal-unit-broken metal-synth \
        metal-tests

# ======================================================================
# Patched copy
# ======================================================================

metal-src: $(METAL_SRC)/.patched

$(METAL_SRC)/.patched: $(METAL_PATCHES) \
                       $(shell find $(METAL_COPIED) -type f -not -name '*.pyc' 2>/dev/null)
	@test -n "$(METAL_SRC)"
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	@cp -r $(METAL_COPIED) $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  echo "metal: $$patch"; \
	  patch -p1 -s -F 0 -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@sed 's|build/prfe_metal/|build/$(METAL_NAME)/|' metal/design.json > $(METAL_DIR)/design.json
	@grep -q '"build/$(METAL_NAME)/src/rtl/' $(METAL_DIR)/design.json \
	  || { echo "metal: $(METAL_DIR)/design.json names no RTL of the copy"; exit 1; }
	@touch $@

# ======================================================================
# Benches
# ======================================================================

# The twelve counted runs and the preamble echo on the main testbench,
# then the case bench and the REFUSED bench, as the sign-off command's
# extra benches list them
metal-bench: metal-src
	@status=0; \
	$(MAKE) --no-print-directory -C $(METAL_SRC) -f tests/bench.mk BENCH_DIR=$(METAL_DIR)/bench \
	  PERIOD_NS=$(SCLK_PERIOD_NS) bench bench-cases || status=1; \
	$(METAL_MAKE) REFUSED_DIR=$(METAL_DIR)/refused refused-bench || status=1; \
	exit $$status

# The patched testbench on release 2.1's RTL. Its lock run must fail on
# LOCKED read as 1 with RUN clear, and on nothing before it.
METAL_UNPATCHED := $(METAL_DIR)/unpatched

metal-lock-unpatched: metal-src
	@rm -rf $(METAL_UNPATCHED)
	@$(MAKE) --no-print-directory -C $(METAL_SRC) -f tests/bench.mk BENCH_DIR=$(METAL_UNPATCHED) \
	  RTL_FILES="$(abspath $(RTL_FILES))" bench-build > $(METAL_DIR)/unpatched_build.log 2>&1 \
	  || { tail -n 20 $(METAL_DIR)/unpatched_build.log; exit 1; }
	@cd $(METAL_SRC) && $(METAL_UNPATCHED)/obj/Vprfe_tb +test=lock +period_ns=$(SCLK_PERIOD_NS) \
	  > $(METAL_UNPATCHED)/lock.log 2>&1; \
	  grep -E 'ERROR|^BENCH' $(METAL_UNPATCHED)/lock.log; \
	  if grep -q '^BENCH PASS' $(METAL_UNPATCHED)/lock.log \
	     || ! grep -m 1 'ERROR' $(METAL_UNPATCHED)/lock.log | grep -q 'STATUS.LOCKED is 1 with RUN clear'; then \
	    echo "metal-lock-unpatched: the lock run did not fail on LOCKED with RUN clear"; exit 1; \
	  fi
	@echo "metal-lock-unpatched: the lock run fails on release 2.1's RTL"

# The register and synchronizer unit benches on the patched RTL
metal-unit: metal-src
	@status=0; \
	$(MAKE) --no-print-directory -C $(METAL_SRC)/tests/unit/regs run BUILD=$(METAL_DIR)/unit/regs \
	  PERIOD_NS=$(SCLK_PERIOD_NS) || status=1; \
	$(MAKE) --no-print-directory -C $(METAL_SRC)/tests/unit/sync test WORK=$(METAL_DIR)/unit/sync \
	  || status=1; \
	exit $$status

# Each unit bench must fail on a copy of the patched RTL with one line
# changed: STATUS reads locked itself, or the late copy is taken only at
# gate steps
METAL_BROKEN := $(METAL_DIR)/unit_broken

metal-unit-broken: metal-src
	@rm -rf $(METAL_BROKEN)
	@mkdir -p $(METAL_BROKEN)/status $(METAL_BROKEN)/stale
	@cp -r $(METAL_SRC)/rtl $(METAL_BROKEN)/status/rtl
	@cp -r $(METAL_SRC)/rtl $(METAL_BROKEN)/stale/rtl
	@sed -i 's/status_locked = locked_late && run_q;/status_locked = locked \&\& run_q;/' \
	  $(METAL_BROKEN)/status/rtl/prfe_regs_sample.sv
	@sed -i 's/^    locked_late <= locked;/    if (step_gate) locked_late <= locked;/' \
	  $(METAL_BROKEN)/stale/rtl/prfe_sync_gate.sv
	@for fault in status stale; do \
	  test "$$(diff -r $(METAL_SRC)/rtl $(METAL_BROKEN)/$$fault/rtl | grep -c '^<')" = 1 \
	    || { echo "metal-unit-broken: $$fault changes other than one line"; exit 1; }; \
	done
	@if $(MAKE) --no-print-directory -C $(METAL_SRC)/tests/unit/regs run BUILD=$(METAL_BROKEN)/status \
	      RTL_DIR=$(METAL_BROKEN)/status/rtl SEEDS=1 PERIOD_NS=$(SCLK_PERIOD_NS) \
	      > $(METAL_BROKEN)/status.log 2>&1 \
	    || ! grep -q 'BENCH FAIL.*STATUS locked, late copy clear' $(METAL_BROKEN)/status.log; then \
	  echo "metal-unit-broken: the register bench did not fail on STATUS read from locked"; exit 1; \
	fi
	@grep -m 1 'BENCH FAIL.*STATUS' $(METAL_BROKEN)/status.log
	@if (cd $(METAL_SRC)/tests/unit/sync && python3 run.py --work $(METAL_BROKEN)/stale/work \
	      --rtl $(METAL_BROKEN)/stale/rtl nominal) > $(METAL_BROKEN)/stale.log 2>&1 \
	    || ! grep -q 'error locked_late' $(METAL_BROKEN)/stale/work/nominal.log; then \
	  echo "metal-unit-broken: the synchronizer bench did not fail on the late copy"; exit 1; \
	fi
	@grep -m 1 'CASE FAIL' $(METAL_BROKEN)/stale.log
	@grep 'error locked_late' $(METAL_BROKEN)/stale/work/nominal.log | sed 's/^[0-9]* //' | sort | uniq -c
	@echo "metal-unit-broken: both copies fail"

# Every step runs, and any failure fails the group
metal-tests:
	@status=0; \
	$(MAKE) --no-print-directory metal-bench || status=1; \
	$(MAKE) --no-print-directory metal-lock-unpatched || status=1; \
	$(MAKE) --no-print-directory metal-unit || status=1; \
	$(MAKE) --no-print-directory metal-unit-broken || status=1; \
	exit $$status

# ======================================================================
# Synthesis
# ======================================================================

# The patched RTL with release 2.1's settings, weighed by the workload
# run on the patched copy. It is the reference of the changed netlist's
# equivalence.
metal-synth: metal-src
	@$(METAL_MAKE) synth

endif
