# ----------------------------------------------------------------------
# tests.mk    Release 1.2 testbench runs on the patched copy
# ----------------------------------------------------------------------

# The eco- targets are called from the repository and make every run
# inside the copy, with its files in ECO_TESTS. The refused- targets are
# what they call there, since the copy's Makefile includes this file too.
ECO_TESTS ?= $(ECO_ABS)/tests
PERIOD_NS ?= 0.8889

ECO_TESTS_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD_DIR=$(ECO_ABS) \
                   ECO_TESTS=$(ECO_TESTS) CHECK_DIR=$(ECO_TESTS)/checks

# The locked runs, as design.json lists them
ECO_BENCH_RUNS = $(shell python3 -c 'import json; \
                   print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: eco-bench eco-units eco-case eco-case-data eco-case-broken eco-reset eco-reset-broken \
        refused-data refused-bench refused-broken refused-broken-build refused-reset-broken

# ======================================================================
# Runs from the repository
# ======================================================================

eco-bench: eco-src
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -f tests/bench.mk bench \
	  BENCH_DIR=$(ECO_TESTS)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)" PERIOD_NS=$(PERIOD_NS)

eco-units: eco-src
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -f tests/units.mk unit-check UNIT_DIR=$(ECO_TESTS)/unit

eco-case: eco-src
	@$(ECO_TESTS_MAKE) refused-data refused-bench

# The case's files are written by its generator on the copy's model, and
# committed under eco/new
eco-case-data: eco-src
	@cd $(ECO_SRC) && python3 tests/cases/generate_refused.py --out $(abspath eco/new/tests/cases)

eco-case-broken: eco-src
	@$(ECO_TESTS_MAKE) refused-broken

eco-reset: eco-src
	@$(ECO_TESTS_MAKE) reset-x
	@grep '^REFUSED read 0x00000000' $(ECO_TESTS)/checks/reset_x.log \
	  || { echo "eco-reset: no read of REFUSED as 0 in the log"; exit 1; }

eco-reset-broken: eco-src
	@$(ECO_TESTS_MAKE) refused-reset-broken

# ======================================================================
# Refused case, inside the copy
# ======================================================================

REFUSED_DIR   = $(ECO_TESTS)/refused
REFUSED_BENCH = tests/bench/prfe_refused_tb.sv
REFUSED_RAMS  = fakeram7_256x34 fakeram7_256x32 fakeram_256x64
REFUSED_KIT   = $(foreach ram,$(REFUSED_RAMS),$(REFUSED_DIR)/kit/$(ram).v) \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The bench as the sign-off command builds it, on the RTL of folder $(1),
# into folder $(2)
define refused_build
	@mkdir -p $(2)
	@verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module prfe_refused_tb -Mdir $(2)/obj -o Vprfe_refused_tb \
	  $(REFUSED_KIT) $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(REFUSED_BENCH) \
	  > $(2)/build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; }
endef

# A run passes on a clean exit with BENCH PASS and no BENCH FAIL. The
# shell's start and status are set before.
define refused_verdict
	end=$$(date +%s.%N); \
	grep -E '^(point|trial|srst_n|beats|BENCH)|ERROR' $(2) | head -n 30; \
	printf '%s: %.1f s, log %s\n' "$(1)" $$(awk "BEGIN { print $$end - $$start }") $(2); \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(2) && ! grep -q '^BENCH FAIL' $(2)
endef

# The committed case against the generator and the model of the copy
refused-data:
	@rm -rf $(REFUSED_DIR)/data
	@python3 tests/cases/generate_refused.py --out $(REFUSED_DIR)/data
	@diff -r -q tests/cases/refused $(REFUSED_DIR)/data/refused
	@echo "refused-data: tests/cases/refused is what the generator gives"

$(REFUSED_DIR)/kit/%.v: tests/bench.mk
	@$(MAKE) --no-print-directory -f tests/bench.mk BENCH_DIR=$(REFUSED_DIR) $@ > /dev/null

refused-bench: $(REFUSED_KIT)
	$(call refused_build,rtl,$(REFUSED_DIR)/bench)
	@start=$$(date +%s.%N); \
	  $(REFUSED_DIR)/bench/obj/Vprfe_refused_tb +case=refused +period_ns=$(PERIOD_NS) \
	    > $(REFUSED_DIR)/bench/run.log 2>&1; \
	  status=$$?; \
	  $(call refused_verdict,refused,$(REFUSED_DIR)/bench/run.log)

# ======================================================================
# Damaged copies of the patched RTL
# ======================================================================

# Each fault must make the case fail on an error that names the counter
# it damages: REFUSED cleared by a write of FLAGGED, FLAGGED cleared by a
# write of REFUSED, the hold sampled one cycle after the detection, and
# a write of REFUSED that loses the event of its cycle.
REFUSED_FAULTS = refused_decode:REFUSED flagged_decode:FLAGGED refused_late:REFUSED refused_clear:REFUSED

refused-broken: $(REFUSED_KIT)
	@status=0; \
	for fault in $(REFUSED_FAULTS); do \
	  name=$${fault%%:*}; \
	  counter=$${fault##*:}; \
	  folder=$(REFUSED_DIR)/broken/$$name; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  cp -r rtl $$folder/rtl; \
	  patch -p1 -s -d $$folder --no-backup-if-mismatch < tests/faults/$$name.patch || exit 1; \
	  if [ "$$(diff -r rtl $$folder/rtl | grep -c '^<')" != 1 ]; then \
	    echo "refused-broken: $$name changes other than one line"; exit 1; \
	  fi; \
	  $(MAKE) --no-print-directory refused-broken-build REFUSED_BROKEN=$$folder \
	    > $$folder/make.log 2>&1 || { tail -n 20 $$folder/make.log; exit 1; }; \
	  $$folder/obj/Vprfe_refused_tb +case=refused +period_ns=$(PERIOD_NS) > $$folder/run.log 2>&1; \
	  if grep -q '^BENCH PASS' $$folder/run.log || ! grep -q "ERROR.*$$counter" $$folder/run.log; then \
	    echo "refused-broken: $$name did not fail on $$counter"; \
	    status=1; \
	  else \
	    echo "refused-broken: $$name fails: $$(grep -m1 'ERROR' $$folder/run.log | cut -d' ' -f4-)"; \
	  fi; \
	done; \
	exit $$status

refused-broken-build:
	$(call refused_build,$(REFUSED_BROKEN)/rtl,$(REFUSED_BROKEN))

# A copy with REFUSED's count out of reset must fail the four-state reset
# run, which reads REFUSED as unknown
REFUSED_RESET_BROKEN = $(CHECK_DIR)/refused_reset_broken

refused-reset-broken:
	@rm -rf $(REFUSED_RESET_BROKEN)
	@mkdir -p $(REFUSED_RESET_BROKEN)/tests
	@cp -r rtl $(REFUSED_RESET_BROKEN)/rtl
	@cp -r tests/reset $(REFUSED_RESET_BROKEN)/tests/reset
	@patch -p1 -s -d $(REFUSED_RESET_BROKEN) --no-backup-if-mismatch < tests/faults/refused_reset.patch
	@test "$$(diff -r rtl $(REFUSED_RESET_BROKEN)/rtl | grep -c '^<')" = 1
	@$(MAKE) --no-print-directory reset-x CHECK_DIR=$(REFUSED_RESET_BROKEN)/checks \
	  RESET_FILES=$(REFUSED_RESET_BROKEN)/tests/reset/rtl.f > $(REFUSED_RESET_BROKEN)/make.log 2>&1; \
	  status=$$?; \
	  grep -h -E '^RESET-X|REFUSED' $(REFUSED_RESET_BROKEN)/make.log | head -n 4; \
	  if test $$status -eq 0 || ! grep -q 'REFUSED read returned unknown bits' \
	       $(REFUSED_RESET_BROKEN)/checks/reset_x.log; then \
	    echo "refused-reset-broken: the run did not fail on REFUSED"; exit 1; \
	  fi
	@echo "refused-reset-broken: the copy without REFUSED's reset fails"
