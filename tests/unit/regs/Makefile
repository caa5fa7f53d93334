# ----------------------------------------------------------------------
# Makefile    Unit testbench of the register block and clkctl
# ----------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit/regs
RTL_DIR ?= $(ROOT)/rtl
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
         $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

RTL := $(RTL_DIR)/prfe_pkg.sv \
       $(RTL_DIR)/prfe_cdc_sync.sv \
       $(RTL_DIR)/prfe_icg.sv \
       $(RTL_DIR)/prfe_clkctl.sv \
       $(RTL_DIR)/prfe_regs_host.sv \
       $(RTL_DIR)/prfe_regs_sample.sv \
       $(RTL_DIR)/prfe_revision.sv \
       $(RTL_DIR)/prfe_regs.sv

# Sample clock period of the 1.25 GHz grade, and the seeds that draw the
# clock phases. A seed takes well under a second.
PERIOD_NS ?= 0.8
SEEDS     ?= $(shell seq 1 64)

.PHONY: all run negative clean

all: run

$(BUILD)/tb_regs: tb_regs.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
	  --top-module tb_regs --Mdir $(BUILD)/obj -o $(BUILD)/tb_regs \
	  $(RTL) $(CELLS) tb_regs.sv

# One case a seed, passed by a clean exit with BENCH PASS and no BENCH FAIL.
# The largest wait states over all seeds follow, each against its bound.
run: $(BUILD)/tb_regs
	@failed=0; \
	for seed in $(SEEDS); do \
	  $(BUILD)/tb_regs +verilator+seed+$$seed +verilator+rand+reset+2 +seed=$$seed \
	    +period_ns=$(PERIOD_NS) > $(BUILD)/run_$$seed.log 2>&1; \
	  status=$$?; \
	  grep -E '^(tb_regs|FIGURE|WAIT|BENCH|[0-9]+ checks)' $(BUILD)/run_$$seed.log | head -n 12; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BUILD)/run_$$seed.log \
	     && ! grep -q '^BENCH FAIL' $(BUILD)/run_$$seed.log; then \
	    echo "CASE PASS seed_$$seed"; \
	  else \
	    echo "CASE FAIL seed_$$seed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	awk -v seeds=$(words $(SEEDS)) ' \
	  $$1 == "FIGURE" && $$2 == "regs_max_wait_states" { \
	    reported++; if ($$3 > largest) { largest = $$3 } } \
	  $$1 == "WAIT" { \
	    if (!($$2 in most)) { order[++cases] = $$2; most[$$2] = 0 } \
	    if ($$3 > most[$$2]) { most[$$2] = $$3 } \
	    bound[$$2] = $$5; if ($$5 > limit) { limit = $$5 } } \
	  END { \
	    line = sprintf("WAIT STATES over %d of %d seeds", reported, seeds); \
	    if (reported > 0) { line = line sprintf(": largest %d (bound %d)", largest, limit) } \
	    for (k = 1; k <= cases; k++) { \
	      line = line sprintf(", %s %d (bound %d)", order[k], most[order[k]], bound[order[k]]) } \
	    print line }' $(addprefix $(BUILD)/run_,$(addsuffix .log,$(SEEDS))); \
	echo "CASES $(words $(SEEDS)) run, $$failed failed"; \
	[ $$failed -eq 0 ]

# The bench must fail when counter events no longer open the gate, and
# when an access waiting on the crossing ignores srst_n.
negative:
	rm -rf $(BUILD)/negative
	mkdir -p $(BUILD)/negative/events/rtl $(BUILD)/negative/srst/rtl
	cp $(ROOT)/rtl/*.sv $(BUILD)/negative/events/rtl/
	cp $(ROOT)/rtl/*.sv $(BUILD)/negative/srst/rtl/
	grep -q '|| decode || exec || (|events);' $(ROOT)/rtl/prfe_regs_sample.sv
	sed -i 's/|| decode || exec || (|events);/|| decode || exec;/' \
	  $(BUILD)/negative/events/rtl/prfe_regs_sample.sv
	grep -q '          if (srst_h) begin' $(ROOT)/rtl/prfe_regs_host.sv
	sed -i 's/          if (srst_h) begin/          if (1'"'"'b0) begin/' \
	  $(BUILD)/negative/srst/rtl/prfe_regs_host.sv
	! $(MAKE) --no-print-directory run BUILD=$(BUILD)/negative/events \
	  RTL_DIR=$(BUILD)/negative/events/rtl SEEDS=1 PERIOD_NS=$(PERIOD_NS)
	! $(MAKE) --no-print-directory run BUILD=$(BUILD)/negative/srst \
	  RTL_DIR=$(BUILD)/negative/srst/rtl SEEDS=1 PERIOD_NS=$(PERIOD_NS)

clean:
	rm -rf $(BUILD)
