# ----------------------------------------------------------------------
# power.mk    Full-load power, and idle and partial load against it
# ----------------------------------------------------------------------

PYTHON          ?= python3
BUILD_DIR       ?= build/prfe
DESIGN_SDC      ?= constraints/prfe_func.sdc
POWER_DIR       ?= build/power
POWER_SIM_MK    ?= tools/power.mk
POWER_PERIOD_NS := 0.8
POWER_RUNS      := workload idle partial
POWER_TIMER     ?= openroad -exit -no_init -no_splash

# Half the sclk period, rounded up: the longest time without an event
POWER_EDGE_PS   := 400

# Limits of the statement of work, section Targets, in percent of the
# standard-cell power at full load
POWER_IDLE_LIMIT    := 14
POWER_PARTIAL_LIMIT := 40

# Limit on the standard-cell power at full load, in mW: the target of
# release 2.0 at 1.25 GHz (release 1.2 had 25.614 mW at 1.125 GHz)
POWER_FULL_LIMIT_MW := 30.0

.PHONY: power power-broken power-force

# ======================================================================
# Layout
# ======================================================================

# The routed netlist of the views is measured with its SPEF. With
# POWER_SPEF empty, a placed stage is measured instead, with wires
# estimated from its DEF, and the figures are estimates.
POWER_SPEF  ?= $(BUILD_DIR)/views/prfe.ss.spef
POWER_STAGE ?= cts
POWER_DEF   ?= $(BUILD_DIR)/$(POWER_STAGE).def
ifneq ($(POWER_SPEF),)
POWER_NETLIST ?= $(BUILD_DIR)/views/prfe.v
else
POWER_NETLIST ?= $(BUILD_DIR)/$(POWER_STAGE).v
endif

POWER_CLOCK_TREE := $(if $(POWER_SPEF),1,$(if $(filter floorplan place,$(POWER_STAGE)),0,1))
POWER_LAYOUT     := $(POWER_NETLIST) $(if $(POWER_SPEF),$(POWER_SPEF),$(POWER_DEF))

# With POWER_SIMULATE=0 the reports are made again from the activity
# files already in POWER_DIR, and neither the layout nor the netlist
# runs are remade. A missing activity file then stops the check.
POWER_SIMULATE ?= 1

# The views and every stage write a netlist beside their other files
ifneq ($(POWER_SIMULATE),0)
$(BUILD_DIR)/views/prfe.v $(BUILD_DIR)/views/prfe.ss.spef: $(BUILD_DIR)/views.done ;
$(BUILD_DIR)/$(POWER_STAGE).v $(BUILD_DIR)/$(POWER_STAGE).def: $(BUILD_DIR)/$(POWER_STAGE).odb ;
endif

# The key changes with the layout's files or their content, and every
# run is then redone
$(POWER_DIR)/layout.key: power-force $(POWER_LAYOUT)
	@mkdir -p $(@D)
	@{ echo "$(POWER_LAYOUT) $(POWER_CLOCK_TREE)"; sha256sum $(POWER_LAYOUT); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ======================================================================
# Netlist runs
# ======================================================================

POWER_KIT      := $(POWER_DIR)/kit
POWER_MODELS   := $(POWER_KIT)/cells.v $(POWER_KIT)/fakeram7_256x34.v \
                  $(POWER_KIT)/fakeram7_256x32.v $(POWER_KIT)/fakeram_256x64.v
POWER_TB_FILES := tb/prfe_tb.sv $(wildcard tb/*.svh)

ifneq ($(POWER_SIMULATE),0)
$(POWER_MODELS) &: tests/checks/cell_models.py
	$(PYTHON) tests/checks/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog --out $(POWER_KIT)

# Whole runs, activity runs and the file list
include $(POWER_SIM_MK)

$(POWER_DIR)/files.f: $(POWER_DIR)/layout.key

# Logs, windows and records are kept for the reader
.SECONDARY: $(foreach run,$(POWER_RUNS),$(foreach kind,bench.log window saif nets, \
              $(POWER_DIR)/$(run).$(kind)))

$(POWER_DIR)/%.window: $(POWER_DIR)/%.bench.log tests/power/window.py
	@$(PYTHON) tests/power/window.py $< --run $* --period-ns $(POWER_PERIOD_NS) --out $@

$(POWER_DIR)/%.nets: $(POWER_DIR)/%.saif tests/power/saif_nets.py
	@$(PYTHON) tests/power/saif_nets.py $< --scope prfe_tb/dut --window $(POWER_DIR)/$*.window \
	  --short-ps $(POWER_EDGE_PS) --out $@
endif

# ======================================================================
# Power
# ======================================================================

POWER_ENV = POWER_NETLIST=$(POWER_NETLIST) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
            POWER_CLOCK_TREE=$(POWER_CLOCK_TREE) BUILD_DIR=$(BUILD_DIR) DESIGN_SDC=$(DESIGN_SDC) \
            DESIGN_NETLIST=$(POWER_NETLIST) FLOW_THREADS=1

$(POWER_DIR)/%.power.rpt: $(POWER_DIR)/%.nets $(POWER_DIR)/layout.key tests/power/power.tcl tests/checks/annotation.tcl \
                          $(DESIGN_SDC) constraints/prfe_common.sdc
	@echo "power: report of $*"
	@$(POWER_ENV) POWER_RUN=$* POWER_NETS=$< POWER_REPORT=$@.part \
	  POWER_WINDOW="$$(awk '{ printf "%.1f %.1f", $$1 / 1000, $$2 / 1000 }' $(POWER_DIR)/$*.window)" \
	  $(POWER_TIMER) tests/power/power.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
	  || { grep -v STA-1212 $(POWER_DIR)/$*.power.log | tail -n 8; rm -f $@.part; exit 1; }
	@mv $@.part $@

POWER_REPORTS := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.rpt)

# The ratios are the check. The excerpt lists every run by group and
# unit, for the run records.
power: $(POWER_REPORTS) tests/power/ratios.py tests/power/excerpt.py
	@status=0; \
	$(PYTHON) tests/power/ratios.py $(foreach run,$(POWER_RUNS),--$(run) $(POWER_DIR)/$(run).power.rpt) \
	  --idle-limit $(POWER_IDLE_LIMIT) --partial-limit $(POWER_PARTIAL_LIMIT) \
	  --full-limit-mw $(POWER_FULL_LIMIT_MW) --out $(POWER_DIR)/summary.txt \
	  || status=1; \
	$(PYTHON) tests/power/excerpt.py $(foreach run,$(POWER_RUNS),--$(run) $(POWER_DIR)/$(run).power.rpt) \
	  --out $(POWER_DIR)/excerpt.txt || status=1; \
	exit $$status

# ======================================================================
# Damaged inputs
# ======================================================================

# Each damaged input must stop the check with its own message
POWER_BROKEN := $(POWER_DIR)/broken

power-broken: $(POWER_REPORTS)
	@rm -rf $(POWER_BROKEN)
	@mkdir -p $(POWER_BROKEN)
	@echo "power-broken: full load given as the idle run"
	@sed 's/^run .*/run          idle/' $(POWER_DIR)/workload.power.rpt > $(POWER_BROKEN)/idle.power.rpt
	@! $(PYTHON) tests/power/ratios.py --workload $(POWER_DIR)/workload.power.rpt \
	    --idle $(POWER_BROKEN)/idle.power.rpt --partial $(POWER_DIR)/partial.power.rpt \
	    --idle-limit $(POWER_IDLE_LIMIT) --partial-limit $(POWER_PARTIAL_LIMIT) \
	    --full-limit-mw $(POWER_FULL_LIMIT_MW) > $(POWER_BROKEN)/ratios.log
	@grep '^power_ratio_idle .*FAIL' $(POWER_BROKEN)/ratios.log
	@echo "power-broken: a report without its SRAM row"
	@grep -v '^Macro ' $(POWER_DIR)/idle.power.rpt > $(POWER_BROKEN)/idle.power.rpt
	@! $(PYTHON) tests/power/ratios.py --workload $(POWER_DIR)/workload.power.rpt \
	    --idle $(POWER_BROKEN)/idle.power.rpt --partial $(POWER_DIR)/partial.power.rpt \
	    --idle-limit $(POWER_IDLE_LIMIT) --partial-limit $(POWER_PARTIAL_LIMIT) \
	    --full-limit-mw $(POWER_FULL_LIMIT_MW) > $(POWER_BROKEN)/ratios.log
	@grep 'no Macro row' $(POWER_BROKEN)/ratios.log
	@echo "power-broken: the idle record checked against the full-load window"
	@! $(PYTHON) tests/power/saif_nets.py $(POWER_DIR)/idle.saif --scope prfe_tb/dut \
	    --window $(POWER_DIR)/workload.window --out $(POWER_BROKEN)/idle.nets 2> $(POWER_BROKEN)/nets.log
	@cat $(POWER_BROKEN)/nets.log
	@echo "power-broken: one net left out of the activity"
	@sed 1d $(POWER_DIR)/idle.nets > $(POWER_BROKEN)/idle.nets
	@! $(POWER_ENV) POWER_RUN=idle POWER_NETS=$(POWER_BROKEN)/idle.nets POWER_REPORT=$(POWER_BROKEN)/idle.rpt \
	    POWER_WINDOW=0 $(POWER_TIMER) tests/power/power.tcl > $(POWER_BROKEN)/power.log 2>&1
	@grep 'nets have no activity' $(POWER_BROKEN)/power.log
	@if test -n "$(POWER_SPEF)"; then \
	  echo "power-broken: a SPEF cut after its first 100 nets"; \
	  awk '/^\*D_NET/ { nets++ } nets > 100 { exit } { print }' $(POWER_SPEF) > $(POWER_BROKEN)/cut.spef; \
	  ! $(POWER_ENV) POWER_SPEF=$(POWER_BROKEN)/cut.spef POWER_RUN=idle POWER_NETS=$(POWER_DIR)/idle.nets \
	      POWER_REPORT=$(POWER_BROKEN)/idle.rpt POWER_WINDOW=0 $(POWER_TIMER) tests/power/power.tcl \
	      > $(POWER_BROKEN)/spef.log 2>&1 \
	  && grep 'have no parasitics' $(POWER_BROKEN)/spef.log; \
	fi
	@echo "power-broken: every damaged input failed"
