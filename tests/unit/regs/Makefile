# ----------------------------------------------------------------------
# Makefile    Unit testbench of the register block and clkctl
# ----------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit/regs
RTL_DIR ?= $(ROOT)/rtl
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL := $(RTL_DIR)/prfe_pkg.sv \
       $(RTL_DIR)/prfe_cdc_sync.sv \
       $(RTL_DIR)/prfe_icg.sv \
       $(RTL_DIR)/prfe_clkctl.sv \
       $(RTL_DIR)/prfe_regs_host.sv \
       $(RTL_DIR)/prfe_regs_sample.sv \
       $(RTL_DIR)/prfe_regs.sv

SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: all run negative clean

all: run

$(BUILD)/tb_regs: tb_regs.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
	  --top-module tb_regs --Mdir $(BUILD)/obj -o $(BUILD)/tb_regs \
	  $(RTL) $(CELLS) tb_regs.sv

# One case a seed, passed by a clean exit with BENCH PASS and no BENCH FAIL
run: $(BUILD)/tb_regs
	@failed=0; \
	for seed in $(SEEDS); do \
	  $(BUILD)/tb_regs +verilator+seed+$$seed +verilator+rand+reset+2 +seed=$$seed \
	    > $(BUILD)/run_$$seed.log 2>&1; \
	  status=$$?; \
	  grep -E '^(tb_regs|FIGURE|BENCH|[0-9]+ checks)' $(BUILD)/run_$$seed.log | head -n 12; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BUILD)/run_$$seed.log \
	     && ! grep -q '^BENCH FAIL' $(BUILD)/run_$$seed.log; then \
	    echo "CASE PASS seed_$$seed"; \
	  else \
	    echo "CASE FAIL seed_$$seed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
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
	  RTL_DIR=$(BUILD)/negative/events/rtl SEEDS=1
	! $(MAKE) --no-print-directory run BUILD=$(BUILD)/negative/srst \
	  RTL_DIR=$(BUILD)/negative/srst/rtl SEEDS=1

clean:
	rm -rf $(BUILD)
