# ----------------------------------------------------------------------
# tools.mk    Tool names and recipes for synthesis, simulation, equivalence
# ----------------------------------------------------------------------

# ======================================================================
# Tools
# ======================================================================

SYNTH := gatesyn
PNR   := laypnr

# One layout script per call, then exit
PNR_RUN := $(PNR) -exit -no_init -no_splash
SIM   := poppy
EQUIV := eqcheck

# ======================================================================
# Design and libraries
# ======================================================================

ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

# Filter length, when it is set apart from the RTL's default
RRC_TAPS ?=

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Threshold flavours that synthesis may use. SLVT is left out of the
# first pass, and any pass that admits it is held to the SLVT share.
SYNTH_VT          ?= LVT RVT
SLVT_MAX_PERCENT  := 32

# Slow corner cells first, because the first file sets the units (ps and
# fF). The SRAM views are in ns and pF and come last.
LIBERTY := $(foreach vt,$(SYNTH_VT), \
             $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
           $(ASAP7_LIB)/fakeram7_256x34.lib \
           $(ASAP7_LIB)/fakeram7_256x32.lib \
           $(ASAP7_LIB)/fakeram_256x64.lib

# ======================================================================
# Synthesis
# ======================================================================

ACTIVITY_DIR ?= $(BUILD_DIR)/activity
ACTIVITY_VCD := $(ACTIVITY_DIR)/workload.vcd

SYNTH_THREADS := 4
SYNTH_DIR     ?= $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/prfe.v
SYNTH_SDC     := constraints/prfe_func.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis weighs switching power by the workload run's activity, which
# the simulation rules below make
$(SYNTH_NETLIST): tools/synth.tcl design.json $(RTL_FILES) $(SYNTH_SDC) constraints/prfe_common.sdc $(ACTIVITY_VCD)
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)
	@mkdir -p $(SYNTH_DIR)
	@SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_LIBERTY="$(strip $(LIBERTY))" \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_ACTIVITY=$(ACTIVITY_VCD) \
	SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) \
	RTL_FILES="$(RTL_FILES)" \
	RRC_TAPS=$(RRC_TAPS) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001|SEQ-011|SLVT share' $(SYNTH_DIR)/synth.log

# ======================================================================
# Simulation
# ======================================================================

# Four-state reset runs and scan shift runs
include tools/sim.mk

# ======================================================================
# Equivalence
# ======================================================================

# The last netlist of the flow, which the top Makefile sets to the one
# with stitched scan chains before it includes this file
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

# The checker refuses paths through a link, and build is one
EQUIV_DIR := $(shell realpath -m $(BUILD_DIR))/eqcheck

comma         := ,
space         := $(subst x, ,x)
# Placement repair may use SLVT cells, so the check reads every flavour
EQUIV_LIBERTY_FILES := $(foreach vt,LVT RVT SLVT, \
             $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
           $(ASAP7_LIB)/fakeram7_256x34.lib \
           $(ASAP7_LIB)/fakeram7_256x32.lib \
           $(ASAP7_LIB)/fakeram_256x64.lib
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(foreach lib,$(strip $(EQUIV_LIBERTY_FILES)),'$(lib)'))

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL in $(EQUIV_DIR)"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH) ref --top prfe $(addprefix --lib ,$(LIBERTY)) --ignore-assertions \
	  $(if $(RRC_TAPS),-G RRC_TAPS=$(RRC_TAPS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 tools/eqcheck/drop_ports.py --top prfe --port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/prfe.v
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	@sed -n -E 's/^(x|z|undriven|full_case|parallel_case) /reference finding: &/p' $(EQUIV_DIR)/in/ref.found
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	    tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -n 3 eqcheck.out; exit $$status
