# ----------------------------------------------------------------------
# sim.mk    Reset, scan shift and activity runs
# ----------------------------------------------------------------------

SIM         ?= poppy
PYTHON      ?= python3
CHECK_DIR   ?= build/checks
SIM_THREADS ?= 4
SIM_SEED    ?= 1

# Every run is four-state from an unknown start, without cell delays
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify

.PHONY: reset-x reset-x-broken scan-shift scan-shift-broken activity

# ======================================================================
# Kit models
# ======================================================================

CHECK_MODEL_DIR := $(CHECK_DIR)/kit
CHECK_MODELS    := $(CHECK_MODEL_DIR)/cells.v $(CHECK_MODEL_DIR)/fakeram7_256x34.v \
                   $(CHECK_MODEL_DIR)/fakeram7_256x32.v $(CHECK_MODEL_DIR)/fakeram_256x64.v

$(CHECK_MODELS) &: tests/checks/cell_models.py
	$(PYTHON) tests/checks/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog --out $(CHECK_MODEL_DIR)

# The file lists find the models, the netlist and the chain lengths
# through CHECK_KIT, CHECK_NETLIST and CHECK_CHAINS
export CHECK_KIT := $(abspath $(CHECK_MODEL_DIR))

# ======================================================================
# Reset
# ======================================================================

# tests/reset/netlist.f runs the netlist in RESET_NETLIST instead
RESET_FILES   ?= tests/reset/rtl.f
RESET_NETLIST ?= build/prfe/synth/prfe.v
RESET_LOG     := $(CHECK_DIR)/reset_x.log

reset-x: $(CHECK_MODELS)
	@echo "reset: $(RESET_FILES), log $(RESET_LOG)"
	@CHECK_NETLIST=$(abspath $(RESET_NETLIST)) \
	  $(SIM_RUN) -F $(RESET_FILES) --top prfe_reset_tb --seed $(SIM_SEED) > $(RESET_LOG) 2>&1; \
	  status=$$?; \
	  grep -E '^(STATUS|RESET-X)' $(RESET_LOG); \
	  grep -m 8 '^ERROR' $(RESET_LOG); \
	  grep -q '^RESET-X' $(RESET_LOG) || tail -n 5 $(RESET_LOG); \
	  test $$status -eq 0 && grep -q '^RESET-X PASS' $(RESET_LOG)

# A copy of the RTL that leaves m_axis_tlast out of its reset must fail
RESET_BROKEN := $(CHECK_DIR)/reset_broken

reset-x-broken: $(CHECK_MODELS)
	@rm -rf $(RESET_BROKEN)
	@mkdir -p $(RESET_BROKEN)/tests
	@cp -r rtl $(RESET_BROKEN)/rtl
	@cp -r tests/reset $(RESET_BROKEN)/tests/reset
	@sed -i "/m_axis_tlast *<= 1'b0;/d" $(RESET_BROKEN)/rtl/prfe_derot.sv
	@test "$$(diff rtl/prfe_derot.sv $(RESET_BROKEN)/rtl/prfe_derot.sv | grep -c '^<')" = 1
	@$(SIM_RUN) -F $(RESET_BROKEN)/tests/reset/rtl.f --top prfe_reset_tb --seed $(SIM_SEED) \
	  > $(RESET_BROKEN)/reset_x.log 2>&1; \
	  status=$$?; \
	  grep -E '^RESET-X' $(RESET_BROKEN)/reset_x.log; \
	  grep -m 4 '^ERROR' $(RESET_BROKEN)/reset_x.log; \
	  if test $$status -eq 0 || grep -q '^RESET-X PASS' $(RESET_BROKEN)/reset_x.log \
	     || ! grep -q 'm_axis_tlast x' $(RESET_BROKEN)/reset_x.log; then \
	    echo "reset-x-broken: the run did not fail on m_axis_tlast"; exit 1; \
	  fi
	@echo "reset-x-broken: the copy without the m_axis_tlast reset fails"

# ======================================================================
# Scan shift
# ======================================================================

SCAN_NETLIST ?= build/prfe/final.v
SCAN_DIR     := $(CHECK_DIR)/scan
SCAN_LOG     := $(SCAN_DIR)/scan_shift.log

scan-shift: $(CHECK_MODELS)
	@echo "scan shift: $(SCAN_NETLIST), log $(SCAN_LOG)"
	@$(PYTHON) tests/checks/scan_chains.py $(SCAN_NETLIST) --out $(SCAN_DIR)
	@CHECK_NETLIST=$(abspath $(SCAN_NETLIST)) CHECK_CHAINS=$(abspath $(SCAN_DIR)) \
	  $(SIM_RUN) -F tests/scan/files.f --top prfe_scan_tb --seed $(SIM_SEED) > $(SCAN_LOG) 2>&1; \
	  status=$$?; \
	  grep -E '^(chain|SCAN-SHIFT)' $(SCAN_LOG); \
	  grep -m 8 '^ERROR' $(SCAN_LOG); \
	  grep -q '^SCAN-SHIFT' $(SCAN_LOG) || tail -n 5 $(SCAN_LOG); \
	  test $$status -eq 0 && grep -q '^SCAN-SHIFT PASS' $(SCAN_LOG)

# A copy of the netlist with one link of chain SCAN_CUT_CHAIN cut must
# fail twice: in the trace, and in a shift with the intact chain lengths.
SCAN_CUT_CHAIN ?= 3
SCAN_BROKEN    := $(CHECK_DIR)/scan_broken

scan-shift-broken: scan-shift
	@rm -rf $(SCAN_BROKEN)
	@mkdir -p $(SCAN_BROKEN)
	@$(PYTHON) tests/scan/cut_link.py $(SCAN_NETLIST) --chains $(SCAN_DIR)/scan_chains.txt \
	  --chain $(SCAN_CUT_CHAIN) --out $(SCAN_BROKEN)/cut.v
	@if $(PYTHON) tests/checks/scan_chains.py $(SCAN_BROKEN)/cut.v --out $(SCAN_BROKEN)/trace \
	      > $(SCAN_BROKEN)/trace.log 2>&1 \
	    || ! grep -q '^scan chains FAIL: chain $(SCAN_CUT_CHAIN) is cut' $(SCAN_BROKEN)/trace.log; then \
	  cat $(SCAN_BROKEN)/trace.log; echo "scan-shift-broken: the trace did not find the cut"; exit 1; \
	fi
	@grep '^scan chains FAIL' $(SCAN_BROKEN)/trace.log
	@CHECK_NETLIST=$(abspath $(SCAN_BROKEN)/cut.v) CHECK_CHAINS=$(abspath $(SCAN_DIR)) \
	  $(SIM_RUN) -F tests/scan/files.f --top prfe_scan_tb --seed $(SIM_SEED) \
	  > $(SCAN_BROKEN)/scan_shift.log 2>&1; \
	  status=$$?; \
	  grep -E '^(chain|SCAN-SHIFT)' $(SCAN_BROKEN)/scan_shift.log; \
	  if test $$status -eq 0 || grep -q '^SCAN-SHIFT PASS' $(SCAN_BROKEN)/scan_shift.log \
	     || grep -q '^chain $(SCAN_CUT_CHAIN) .* 0 wrong' $(SCAN_BROKEN)/scan_shift.log; then \
	    echo "scan-shift-broken: the shift did not fail on chain $(SCAN_CUT_CHAIN)"; exit 1; \
	  fi
	@echo "scan-shift-broken: the cut copy fails in the trace and in the shift"

# ======================================================================
# Activity for synthesis
# ======================================================================

# The workload run on the RTL, dumped for synthesis to weigh switching.
# Its assertions are dropped, because in four states some fire on the
# unknown start before the first reset. The bench's own checks stay.
ACTIVITY_LOG  := $(ACTIVITY_DIR)/workload.log
ACTIVITY_KIT  := $(ACTIVITY_DIR)/kit
ACTIVITY_MODELS := $(ACTIVITY_KIT)/cells.v $(ACTIVITY_KIT)/fakeram7_256x34.v \
                   $(ACTIVITY_KIT)/fakeram7_256x32.v $(ACTIVITY_KIT)/fakeram_256x64.v

activity: $(ACTIVITY_VCD)

$(ACTIVITY_MODELS) &: tests/checks/cell_models.py
	$(PYTHON) tests/checks/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog --out $(ACTIVITY_KIT)

$(ACTIVITY_VCD): design.json $(RTL_FILES) tb/prfe_tb.sv $(wildcard tb/*.svh) \
                 $(wildcard tests/cases/workload/*.hex) $(ACTIVITY_MODELS)
	@echo "activity: workload run on the RTL, log $(ACTIVITY_LOG)"
	@mkdir -p $(ACTIVITY_DIR)
	@rm -f $@ $@.part
	@$(SIM) sim --threads 1 --build-threads $(SIM_THREADS) --no-assert \
	  $(foreach model,$(ACTIVITY_MODELS),-v $(model)) -Itb $(RTL_FILES) tb/prfe_tb.sv \
	  --top prfe_tb +test=workload +period_ns=$(SCLK_PERIOD_NS) -vcd $@.part > $(ACTIVITY_LOG) 2>&1; \
	  status=$$?; \
	  if test $$status -ne 0 || ! grep -q '^BENCH PASS' $(ACTIVITY_LOG); then \
	    grep -m 8 'ERROR' $(ACTIVITY_LOG); tail -n 4 $(ACTIVITY_LOG); \
	    echo "activity: the workload run failed"; exit 1; \
	  fi
	@mv $@.part $@
	@ls -l $@
