# ----------------------------------------------------------------------
# bench.mk    Testbench vectors and simulator runs
# ----------------------------------------------------------------------

# Included from the top Makefile, or run alone: make -f tests/bench.mk bench

PYTHON      ?= python3
VERILATOR   ?= verilator
BENCH_DIR   ?= build/bench
BENCH_JOBS  ?= 4
PERIOD_NS   ?= 0.8

BENCH_RUNS  := workload ppm_plus ppm_minus idle partial gaps lock \
               sreset hreset regs resets_both edge preamble_echo

RTL_FILES   := rtl/prfe_pkg.sv $(filter-out rtl/prfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_FILES    := tb/prfe_tb.sv $(wildcard tb/*.svh)
CASE_FILES  := $(foreach run,$(BENCH_RUNS),tests/cases/$(run)/info.hex)

# ======================================================================
# Kit models
# ======================================================================

# The kit's RAM models OR each write into the old word. The copies under
# build/ write plainly, which is what the macros do.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
KIT_RAMS    := fakeram7_256x34 fakeram7_256x32 fakeram_256x64
KIT_MODELS  := $(foreach ram,$(KIT_RAMS),$(BENCH_DIR)/kit/$(ram).v) \
               $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               $(KIT_VERILOG)/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

$(BENCH_DIR)/kit/%.v: $(KIT_VERILOG)/%.v
	mkdir -p $(dir $@)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# ======================================================================
# Vectors
# ======================================================================

.PHONY: vectors
vectors:
	$(PYTHON) tests/cases/generate.py

# ======================================================================
# Build and runs
# ======================================================================

BENCH_BIN := $(BENCH_DIR)/obj/Vprfe_tb

$(BENCH_BIN): $(RTL_FILES) $(TB_FILES) $(KIT_MODELS)
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module prfe_tb -Itb -Mdir $(BENCH_DIR)/obj -o Vprfe_tb \
	  $(KIT_MODELS) $(RTL_FILES) tb/prfe_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench-build
bench-build: $(BENCH_BIN)

# One log per run; the summary lists each run's last line and its time
.PHONY: bench
bench: $(BENCH_BIN) $(CASE_FILES)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-12s %-11s %6.1f s\n' $$run "$${result:-no verdict}" $$(awk "BEGIN { print $$end - $$start }"); \
	  grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log || status=1; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log || true; \
	exit $$status

.PHONY: bench-%
bench-%: $(BENCH_BIN)
	$(BENCH_BIN) +test=$* +period_ns=$(PERIOD_NS) | tee $(BENCH_DIR)/$*.log

# ======================================================================
# Damaged inputs
# ======================================================================

# Every damaged copy must make its run fail
NEGATIVE_KINDS := beat extra missing counter latency early readback watchdog sent silent spacing

.PHONY: bench-negative
bench-negative: $(BENCH_BIN)
	@status=0; \
	for kind in $(NEGATIVE_KINDS); do \
	  rm -rf $(BENCH_DIR)/negative/$$kind; \
	  mkdir -p $(BENCH_DIR)/negative/$$kind/tests/cases; \
	  run=$$($(PYTHON) tests/cases/generate.py --corrupt $$kind \
	         --out $(BENCH_DIR)/negative/$$kind/tests/cases | cut -d' ' -f1); \
	  (cd $(BENCH_DIR)/negative/$$kind && $(abspath $(BENCH_BIN)) +test=$$run +period_ns=$(PERIOD_NS) \
	     > bench.log 2>&1); \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/negative/$$kind/bench.log; then \
	    printf '%-10s %-12s passed, which it must not\n' $$kind $$run; status=1; \
	  else \
	    printf '%-10s %-12s fails: %s\n' $$kind $$run \
	      "$$(grep -m1 'ERROR' $(BENCH_DIR)/negative/$$kind/bench.log | cut -d' ' -f4- | cut -c1-70)"; \
	  fi; \
	done; \
	exit $$status

# ======================================================================
# Case bench
# ======================================================================

# Traffic runs beyond the main testbench's list, each a case folder that
# tests/bench/prfe_case_tb.sv drives and checks
CASE_RUNS  := eos_twice eos_locked preamble_change_13 preamble_change_25 cut_hold_13 cut_hold_25 \
              start_load_13 start_load_25
CASE_BENCH := tests/bench/prfe_case_tb.sv
CASE_BIN   := $(BENCH_DIR)/case_obj/Vprfe_case_tb

# Filter lengths of the case builds. The bench instantiates the block
# without parameters, as its netlist runs need, so a build at another
# length takes a copy of the top level with that default.
CASE_TAPS    := 13 25
TOP_FILE     := $(filter %/prfe.sv,$(RTL_FILES))
TOP_TAPS     := $(shell sed -n 's/^ *parameter int RRC_TAPS *= *\([0-9]*\).*/\1/p' $(TOP_FILE))
CASE_BINS    := $(foreach taps,$(CASE_TAPS),$(if $(filter $(TOP_TAPS),$(taps)),$(CASE_BIN),\
                  $(BENCH_DIR)/case_obj_$(taps)/Vprfe_case_tb))

# Assertions are built in, and the first failed one stops the run
CASE_FLAGS := --binary --timing --assert -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
              --top-module prfe_case_tb -o Vprfe_case_tb

$(CASE_BIN): $(RTL_FILES) $(CASE_BENCH) $(KIT_MODELS)
	$(VERILATOR) $(CASE_FLAGS) -Mdir $(BENCH_DIR)/case_obj \
	  $(KIT_MODELS) $(RTL_FILES) $(CASE_BENCH) > $(BENCH_DIR)/case_build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/case_build.log; exit 1)

.PRECIOUS: $(BENCH_DIR)/taps%/prfe.sv

$(BENCH_DIR)/taps%/prfe.sv: $(TOP_FILE)
	mkdir -p $(dir $@)
	sed 's/^\( *parameter int RRC_TAPS *= *\)[0-9]*/\1$*/' $< > $@
	grep -q '^ *parameter int RRC_TAPS *= *$*$$' $@

$(BENCH_DIR)/case_obj_%/Vprfe_case_tb: $(RTL_FILES) $(CASE_BENCH) $(KIT_MODELS) $(BENCH_DIR)/taps%/prfe.sv
	$(VERILATOR) $(CASE_FLAGS) -Mdir $(BENCH_DIR)/case_obj_$* \
	  $(KIT_MODELS) $(filter-out $(TOP_FILE),$(RTL_FILES)) $(BENCH_DIR)/taps$*/prfe.sv $(CASE_BENCH) \
	  > $(BENCH_DIR)/case_build_$*.log 2>&1 || (tail -40 $(BENCH_DIR)/case_build_$*.log; exit 1)

# Each case runs on the build of its own filter length (word 0x18 of
# info.hex). A failed RTL assertion fails the run whatever the bench
# printed, and a run without a verdict shows its first error instead.
ASSERTION_LINE := s/^\[\([0-9]*\)\] %Error: \([^:]*:[0-9]*\): Assertion failed in prfe_case_tb\.dut\.[^ ]*\.\([A-Za-z0-9_]*\):.*/\3 failed at \1 ps (\2)/p

.PHONY: bench-cases
bench-cases: $(CASE_BINS)
	@status=0; \
	for run in $(CASE_RUNS); do \
	  log=$(BENCH_DIR)/case_$$run.log; \
	  taps=$$(printf '%d' 0x$$(sed -n 's/^@18 \([0-9a-f]*\).*/\1/p' tests/cases/$$run/info.hex)); \
	  if [ $$taps -eq $(TOP_TAPS) ]; then bin=$(CASE_BIN); else bin=$(BENCH_DIR)/case_obj_$$taps/Vprfe_case_tb; fi; \
	  start=$$(date +%s.%N); \
	  $$bin +case=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  assertion=$$(sed -n '$(ASSERTION_LINE)' $$log | head -1); \
	  [ -z "$$assertion" ] || result="BENCH FAIL, $$assertion"; \
	  [ -n "$$result" ] || result="no verdict: $$(grep -m1 -E 'Error|ERROR' $$log | cut -c1-100)"; \
	  printf '%-14s %2d taps %6.1f s  %s\n' $$run $$taps $$(awk "BEGIN { print $$end - $$start }") "$$result"; \
	  case "$$result" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# The damaged copies of the traffic runs must fail on the case bench too
.PHONY: bench-cases-negative
bench-cases-negative: $(CASE_BIN)
	@status=0; \
	for kind in $(NEGATIVE_KINDS); do \
	  rm -rf $(BENCH_DIR)/case_negative/$$kind; \
	  mkdir -p $(BENCH_DIR)/case_negative/$$kind/tests/cases; \
	  run=$$($(PYTHON) tests/cases/generate.py --corrupt $$kind \
	         --out $(BENCH_DIR)/case_negative/$$kind/tests/cases | cut -d' ' -f1); \
	  (cd $(BENCH_DIR)/case_negative/$$kind && $(abspath $(CASE_BIN)) +case=$$run +period_ns=$(PERIOD_NS) \
	     > bench.log 2>&1); \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/case_negative/$$kind/bench.log; then \
	    printf '%-10s %-12s passed, which it must not\n' $$kind $$run; status=1; \
	  else \
	    printf '%-10s %-12s fails: %s\n' $$kind $$run \
	      "$$(grep -m1 'ERROR' $(BENCH_DIR)/case_negative/$$kind/bench.log | cut -d' ' -f4- | cut -c1-70)"; \
	  fi; \
	done; \
	exit $$status

# ======================================================================
# Line write mutant
# ======================================================================

# The look-ahead line's write with its enable stuck at 1 changes the
# output of case eos_locked, so the case must fail on a copy with that
# mutant, on a beat and not on a build or a missing verdict
LINE_MUTANT_DIR  := $(BENCH_DIR)/line_mutant
LINE_MUTANT_CASE ?= eos_locked
LINE_MUTANT_BIN  := $(LINE_MUTANT_DIR)/obj/Vprfe_case_tb

.PHONY: bench-line-mutant
bench-line-mutant: $(KIT_MODELS)
	@rm -rf $(LINE_MUTANT_DIR)
	@mkdir -p $(LINE_MUTANT_DIR)
	@cp -r rtl $(LINE_MUTANT_DIR)/rtl
	@patch -p1 -s -d $(LINE_MUTANT_DIR) --no-backup-if-mismatch < tests/faults/line_write_stuck.patch
	@test "$$(diff -r rtl $(LINE_MUTANT_DIR)/rtl | grep -c '^<')" = 1 \
	  || { echo "bench-line-mutant: the patch changes other than one line"; exit 1; }
	@$(VERILATOR) $(CASE_FLAGS) -Mdir $(LINE_MUTANT_DIR)/obj $(KIT_MODELS) \
	  $(patsubst rtl/%,$(LINE_MUTANT_DIR)/rtl/%,$(RTL_FILES)) $(CASE_BENCH) \
	  > $(LINE_MUTANT_DIR)/build.log 2>&1 || { tail -20 $(LINE_MUTANT_DIR)/build.log; exit 1; }
	@$(LINE_MUTANT_BIN) +case=$(LINE_MUTANT_CASE) +period_ns=$(PERIOD_NS) > $(LINE_MUTANT_DIR)/run.log 2>&1; \
	if grep -q '^BENCH FAIL' $(LINE_MUTANT_DIR)/run.log && grep -q 'ERROR beat' $(LINE_MUTANT_DIR)/run.log; then \
	  echo "bench-line-mutant: $(LINE_MUTANT_CASE) fails on the mutant: $$(grep -m1 'ERROR beat' $(LINE_MUTANT_DIR)/run.log | cut -d' ' -f3-)"; \
	else \
	  echo "bench-line-mutant: $(LINE_MUTANT_CASE) does not fail on a beat with the mutant"; exit 1; \
	fi

# ======================================================================
# Review cases
# ======================================================================

# Model-level cases of open review findings; a failing case fails the target
REVIEW_CASES := burst_phase

.PHONY: review
review:
	@status=0; \
	for name in $(REVIEW_CASES); do \
	  $(PYTHON) tests/review/$$name.py || status=1; \
	done; \
	exit $$status

# ======================================================================
# Vectors against the models
# ======================================================================

# The committed vectors must be what the generator and the models give now.
# The REFUSED case has a generator and a check of its own in tests/refused.mk.
.PHONY: vectors-check
vectors-check:
	rm -rf $(BENCH_DIR)/vectors
	$(PYTHON) tests/cases/generate.py --out $(BENCH_DIR)/vectors > /dev/null
	diff -r -q tests/cases $(BENCH_DIR)/vectors --exclude=generate.py --exclude=__pycache__ \
	  --exclude=generate_refused.py --exclude=refused
