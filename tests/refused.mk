# ----------------------------------------------------------------------
# refused.mk    The REFUSED case, its damaged copies and its reset check
# ----------------------------------------------------------------------

# The case runs on its own bench, at the grade's sample clock
REFUSED_PERIOD_NS ?= $(SCLK_PERIOD_NS)

.PHONY: refused-tests refused-data refused-bench refused-broken refused-broken-build \
        refused-reset refused-reset-broken

# Every step runs, and any failure fails the group
refused-tests:
	@status=0; \
	$(MAKE) --no-print-directory refused-data || status=1; \
	$(MAKE) --no-print-directory refused-bench || status=1; \
	$(MAKE) --no-print-directory refused-broken || status=1; \
	$(MAKE) --no-print-directory refused-reset-broken || status=1; \
	exit $$status

# The four-state reset run reads REFUSED as 0
refused-reset:
	@$(MAKE) --no-print-directory reset-x
	@grep '^REFUSED read 0x00000000' $(CHECK_DIR)/reset_x.log \
	  || { echo "refused-reset: no read of REFUSED as 0 in the log"; exit 1; }

# ======================================================================
# Refused case
# ======================================================================

REFUSED_DIR  ?= $(BUILD_DIR)/refused
REFUSED_BENCH = tests/bench/prfe_refused_tb.sv
REFUSED_RAMS  = fakeram7_256x34 fakeram7_256x32 fakeram_256x64
REFUSED_KIT   = $(foreach ram,$(REFUSED_RAMS),$(REFUSED_DIR)/kit/$(ram).v) \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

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

# The committed case against its generator and the model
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
	  $(REFUSED_DIR)/bench/obj/Vprfe_refused_tb +case=refused +period_ns=$(REFUSED_PERIOD_NS) \
	    > $(REFUSED_DIR)/bench/run.log 2>&1; \
	  status=$$?; \
	  $(call refused_verdict,refused,$(REFUSED_DIR)/bench/run.log)

# ======================================================================
# Damaged copies of the RTL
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
	  $$folder/obj/Vprfe_refused_tb +case=refused +period_ns=$(REFUSED_PERIOD_NS) > $$folder/run.log 2>&1; \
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
