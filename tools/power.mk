# ----------------------------------------------------------------------
# power.mk    Netlist runs that record switching activity
# ----------------------------------------------------------------------

SIM               ?= poppy
POWER_SIM_THREADS ?= 1

# Four-state netlist runs without cell delays
POWER_SIM = $(SIM) sim --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) \
              -nospecify -f $(POWER_DIR)/files.f --top prfe_tb +period_ns=$(POWER_PERIOD_NS)

# ======================================================================
# Files
# ======================================================================

$(POWER_DIR)/files.f: $(POWER_NETLIST) $(POWER_MODELS)
	@mkdir -p $(@D)
	@{ echo $(POWER_NETLIST); \
	   for model in $(POWER_MODELS); do echo "-v $$model"; done; \
	   echo "-Itb"; \
	   echo "tb/prfe_tb.sv"; } > $@

# ======================================================================
# Whole runs
# ======================================================================

# The whole run gives the verdict and the window's bounds
$(POWER_DIR)/%.bench.log: $(POWER_DIR)/files.f $(POWER_TB_FILES) tests/cases/%/info.hex
	@echo "power: netlist run $*"
	@$(POWER_SIM) +test=$* > $@ 2>&1; \
	  status=$$?; \
	  if test $$status -ne 0 || ! grep -q '^BENCH PASS' $@; then \
	    grep -m 8 ' ERROR ' $@; tail -n 4 $@; mv $@ $@.failed; \
	    echo "power: netlist run $* failed, log $@.failed"; exit 1; \
	  fi

# ======================================================================
# Activity
# ======================================================================

# The same run again, recorded from the window's start and stopped at
# its end. The status file must show that the time limit ended it, at
# the last event before the end, which is at most half a clock period
# early because sclk toggles.
$(POWER_DIR)/%.saif: $(POWER_DIR)/%.window
	@echo "power: activity of $* over $$(cat $<) ps"
	@read start end < $<; \
	  rm -f $(POWER_DIR)/$*.status; \
	  $(POWER_SIM) +test=$* --activity $@.part --activity-scope prfe_tb.dut \
	    --activity-from $$start -timeout $$end \
	    --status $(POWER_DIR)/$*.status --status-ended > $(POWER_DIR)/$*.activity.log 2>&1; \
	  stop=$$(sed -n 's/^timeout \([0-9]*\)$$/\1/p' $(POWER_DIR)/$*.status); \
	  if test -z "$$stop" || test $$stop -gt $$end || test $$((end - stop)) -gt $(POWER_EDGE_PS); then \
	    tail -n 4 $(POWER_DIR)/$*.activity.log; cat $(POWER_DIR)/$*.status; \
	    echo "power: activity run $* did not end at $$end ps"; exit 1; \
	  fi; \
	  if grep -m 8 ' ERROR ' $(POWER_DIR)/$*.activity.log; then \
	    echo "power: activity run $* reported errors"; exit 1; \
	  fi
	@mv $@.part $@
