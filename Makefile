# ----------------------------------------------------------------------
# Makefile    Build of the prfe block
# ----------------------------------------------------------------------

DESIGN    := prfe
BUILD_DIR ?= build/$(DESIGN)
THREADS   ?= 8
TOOLS_MK  ?= tools/tools.mk

# Equivalence is proved on the last netlist of the flow, with its chains
EQUIV_NETLIST := $(BUILD_DIR)/place.v

include $(TOOLS_MK)

DESIGN_NETLIST ?= $(SYNTH_NETLIST)
DESIGN_SDC     ?= constraints/$(DESIGN)_func.sdc

export BUILD_DIR DESIGN_NETLIST DESIGN_SDC
export FLOW_THREADS := $(THREADS)

# Runs repeat exactly only at a fixed thread count, so every layout
# step is held to the same CPUs.
PIN_CPUS ?= taskset -c 0-$(shell expr $(THREADS) - 1)

.PHONY: floorplan place cts check-floorplan picture ci FORCE

# ======================================================================
# Stage inputs
# ======================================================================

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
SETUP    := flow/prfe/setup.tcl

floorplan_INPUTS := $(DESIGN_NETLIST) $(DESIGN_SDC) $(SETUP) $(FLOW_LIB) \
                    flow/prfe/floorplan.tcl flow/prfe/pdn.tcl flow/prfe/scan.tcl
place_INPUTS     := $(BUILD_DIR)/floorplan.key $(DESIGN_SDC) $(SETUP) $(FLOW_LIB) \
                    flow/prfe/place.tcl flow/prfe/scan.tcl
cts_INPUTS       := $(BUILD_DIR)/place.key $(DESIGN_SDC) $(SETUP) $(FLOW_LIB) \
                    flow/prfe/clock.tcl

# A stage's key holds a hash of its inputs' content and of the layout
# command. It is rewritten only when that changes, so a stage is redone
# for new content and never for a new date alone.
$(BUILD_DIR)/%.key: FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR_RUN) $(THREADS)'; sha256sum $($*_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(BUILD_DIR)/floorplan.key: $(DESIGN_NETLIST)
$(BUILD_DIR)/place.key: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/cts.key: $(BUILD_DIR)/place.odb

# ======================================================================
# Stages
# ======================================================================

define run_stage
	$(PIN_CPUS) $(PNR_RUN) flow/prfe/$(2).tcl > $(BUILD_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(BUILD_DIR)/$(1).log; exit 1; }
	@grep '^figure:' $(BUILD_DIR)/$(1).log || true
endef

floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.key
	$(call run_stage,floorplan,floorplan)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.key
	$(call run_stage,place,place)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.key
	$(call run_stage,cts,clock)

# ======================================================================
# Checks and pictures
# ======================================================================

check-floorplan: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/place.odb
	CHECK_STAGE=floorplan $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|check)' $(BUILD_DIR)/check_floorplan.log; exit 1; }
	CHECK_STAGE=place $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD_DIR)/check_place.log 2>&1 \
	  || { grep -E '^(FAIL|check)' $(BUILD_DIR)/check_place.log; exit 1; }
	@grep -h '^check_floorplan' $(BUILD_DIR)/check_floorplan.log $(BUILD_DIR)/check_place.log

# The layout tool draws no pictures, so OpenROAD's viewer renders the DEF.
PICTURE_STAGE ?= place
picture: $(BUILD_DIR)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(BUILD_DIR)/$(PICTURE_STAGE).def PICTURE_FILE=$(BUILD_DIR)/$(PICTURE_STAGE).png \
	PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/picture.log; exit 1; }

# ======================================================================
# Continuous integration
# ======================================================================

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

ci:
	bash tests/ci.sh
