# ----------------------------------------------------------------------
# Makefile    Build of the prfe block
# ----------------------------------------------------------------------

DESIGN    := prfe
THREADS   ?= 8

# ======================================================================
# Variant
# ======================================================================

# Release 2.1 in release 1.0's outline (standard) and the compact
# derivative of release 2.2 are built by the same scripts from settings
# of their own, each into its own build and views folders
VARIANT ?= standard

ifeq ($(VARIANT),standard)
VARIANT_DIR    := build/$(DESIGN)
VIEWS_COMMIT   := views
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
else ifeq ($(VARIANT),compact)
VARIANT_DIR    := build/$(DESIGN)_compact
VIEWS_COMMIT   := views/compact
SIGNOFF_CONFIG ?= signoff/$(DESIGN)_compact.toml
else
$(error VARIANT is $(VARIANT), expected standard or compact)
endif

# A folder given on the command line wins. One in the environment does
# not, since a make call of the other build exports its own.
ifneq ($(origin BUILD_DIR),command line)
BUILD_DIR := $(VARIANT_DIR)
endif

export FLOW_VARIANT := $(VARIANT)

# The sample clock of release 2.0, the 1.25 GHz grade
SCLK_PERIOD_NS := 0.8
TOOLS_MK  ?= tools/tools.mk

# Equivalence is proved on the last netlist of the flow, with its chains
EQUIV_NETLIST := $(BUILD_DIR)/place.v

include $(TOOLS_MK)
include tests/power/power.mk
include tests/refused.mk

ifneq ($(origin DESIGN_NETLIST),command line)
DESIGN_NETLIST := $(SYNTH_NETLIST)
endif
DESIGN_SDC     ?= constraints/$(DESIGN)_func.sdc

export BUILD_DIR DESIGN_NETLIST DESIGN_SDC
export FLOW_THREADS := $(THREADS)

# Runs repeat exactly only at a fixed thread count, so every layout
# step is held to the same CPUs.
PIN_CPUS ?= taskset -c 0-$(shell expr $(THREADS) - 1)

.PHONY: floorplan place cts route eco finish gds views views-commit views-flat check-views check-views-broken check-lef-release clock-check worst-paths check-floorplan picture signoff signoff-checks ci FORCE

# ======================================================================
# Stage inputs
# ======================================================================

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) tools/hold_repair.tcl
SETUP    := flow/prfe/setup.tcl flow/prfe/$(VARIANT).tcl
PIN_SCRIPTS := flow/prfe/pins.tcl flow/prfe/pin_order.tcl flow/prfe/pins_stretched.tcl

floorplan_INPUTS := $(DESIGN_NETLIST) $(DESIGN_SDC) $(SETUP) $(FLOW_LIB) \
                    flow/prfe/floorplan.tcl $(PIN_SCRIPTS) flow/prfe/pdn.tcl flow/prfe/scan.tcl
place_INPUTS     := $(BUILD_DIR)/floorplan.key $(DESIGN_SDC) $(SETUP) $(FLOW_LIB) \
                    flow/prfe/place.tcl flow/prfe/scan.tcl flow/prfe/spares.tcl
cts_INPUTS       := $(BUILD_DIR)/place.key $(DESIGN_SDC) $(SETUP) $(FLOW_LIB) \
                    flow/prfe/clock.tcl
route_INPUTS     := $(BUILD_DIR)/cts.key $(DESIGN_SDC) $(SETUP) $(FLOW_LIB) \
                    flow/prfe/route.tcl
eco_INPUTS       := $(BUILD_DIR)/route.key $(DESIGN_SDC) $(SETUP) $(FLOW_LIB) \
                    flow/prfe/eco.tcl
final_INPUTS     := $(BUILD_DIR)/eco.key $(DESIGN_SDC) $(SETUP) $(FLOW_LIB) \
                    flow/prfe/finish.tcl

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
$(BUILD_DIR)/route.key: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/eco.key: $(BUILD_DIR)/route.odb
$(BUILD_DIR)/final.key: $(BUILD_DIR)/eco.odb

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
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
finish: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.key
	$(call run_stage,floorplan,floorplan)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.key
	$(call run_stage,place,place)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.key
	$(call run_stage,cts,clock)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.key
	$(call run_stage,route,route)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.key
	$(call run_stage,eco,eco)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.key
	$(call run_stage,final,finish)

# ======================================================================
# GDS and hand-off views
# ======================================================================

KIT_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LEFS  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram7_256x34 fakeram7_256x32 fakeram_256x64,$(KIT_DIR)/lef/$(macro).lef)
KIT_GDS   := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

gds: $(BUILD_DIR)/final.gds

# The SRAMs have no layout in the kit and stay empty in the GDS
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD_DIR)/final.def --lyt $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --cells ,$(KIT_GDS)) \
	  --black-box '^fakeram' --top $(DESIGN) --out $@ > $(BUILD_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -n 2 $(BUILD_DIR)/gds.log

VIEW_DIR     := $(BUILD_DIR)/views
VIEW_CORNERS := ss ff
VIEW_MODES   := func shift
VIEW_FILES   := prfe.lef prfe.v $(foreach mode,$(VIEW_MODES),prfe.$(mode).sdc) \
                $(foreach corner,$(VIEW_CORNERS),prfe.$(corner).lib prfe.$(corner).spef)

views: $(BUILD_DIR)/views.done

# The models are written from a copy of the functional constraints
# without set_driving_cell. The copy must differ by those lines alone.
$(BUILD_DIR)/views.done: $(BUILD_DIR)/final.odb flow/prfe/views.tcl constraints/prfe_func.sdc \
                         constraints/prfe_shift.sdc constraints/prfe_common.sdc
	@rm -rf $(VIEW_DIR)
	@mkdir -p $(VIEW_DIR)/sdc
	@for file in prfe_func.sdc prfe_common.sdc; do \
	  grep -v '^ *set_driving_cell' constraints/$$file > $(VIEW_DIR)/sdc/$$file; \
	done
	@test "$$(cat constraints/prfe_func.sdc constraints/prfe_common.sdc | grep -c '^ *set_driving_cell')" -ge 1 \
	  || { echo "views: no set_driving_cell found to take out"; exit 1; }
	@! grep -q set_driving_cell $(VIEW_DIR)/sdc/*.sdc \
	  || { echo "views: set_driving_cell is left in the model constraints"; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner"; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) $(PIN_CPUS) $(PNR_RUN) flow/prfe/views.tcl \
	    > $(VIEW_DIR)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEW_DIR)/views_$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
	  echo "views: constraints of mode $$mode"; \
	  VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) $(PIN_CPUS) $(PNR_RUN) flow/prfe/views.tcl \
	    > $(VIEW_DIR)/views_$$mode.log 2>&1 \
	    || { tail -n 20 $(VIEW_DIR)/views_$$mode.log; exit 1; }; \
	done
	@for file in $(VIEW_FILES); do \
	  test -s $(VIEW_DIR)/$$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	@touch $@
	@ls $(VIEW_DIR)

# The abstract and the models are committed in views/ (views/compact/
# for the derivative), and the sign-off command compares them with those
# just built
COMMITTED_VIEWS := prfe.lef $(foreach corner,$(VIEW_CORNERS),prfe.$(corner).lib)

views-commit: $(BUILD_DIR)/views.done
	@mkdir -p $(VIEWS_COMMIT)
	@for file in $(COMMITTED_VIEWS); do \
	  head -n 1 $(VIEW_DIR)/$$file | grep -q 'Generated by make views' \
	    || { echo "views-commit: $(VIEW_DIR)/$$file has no header line"; exit 1; }; \
	  cp $(VIEW_DIR)/$$file $(VIEWS_COMMIT)/$$file; \
	done
	@ls -l $(addprefix $(VIEWS_COMMIT)/,$(COMMITTED_VIEWS))

# ======================================================================
# Checks and pictures
# ======================================================================

# Port timing of each model against the flat netlist with its SPEF, one
# timer session a corner, and the LEF's pins against the plan. The check
# reads the views that are there and rebuilds none, so a missing view
# fails it.
VIEW_CHECK_DIR := $(BUILD_DIR)/views_check
VIEW_CHECK      = python3 tests/views/check_views.py --lef $(1) \
                  $(foreach corner,$(2),--corner $(corner) $(3)/prfe.$(corner).lib $(VIEW_CHECK_DIR)/flat_$(corner).txt)

views-flat:
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/flat_*.txt
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_FLAT=$(VIEW_CHECK_DIR)/flat_$$corner.txt \
	    sta -no_init -no_splash -exit tests/views/flat_ports.tcl > $(VIEW_CHECK_DIR)/flat_$$corner.log 2>&1 \
	    || tail -n 5 $(VIEW_CHECK_DIR)/flat_$$corner.log & \
	done; \
	wait

check-views: views-flat
	@$(call VIEW_CHECK,$(VIEW_DIR)/prfe.lef,$(VIEW_CORNERS),$(VIEW_DIR))

# Release 1.1 must drop into the place of release 1.0, so the built LEF
# keeps the outline and every pin of the LEF committed at release 1.0:
# names, directions, uses and shapes. Obstructions may differ. The check
# reads the LEF that is there and rebuilds none.
LEF_RELEASE := e302da9

# The compact derivative has an outline of its own. Its built LEF is held
# to the abstract committed for release 2.2, and its signal pins to
# release 1.0's plan (edge, stretch, order, pitch and layer).
LEF_BUILT     ?= $(VIEW_DIR)/prfe.lef
LEF_COMMITTED ?= $(VIEWS_COMMIT)/prfe.lef
PIN_PLAN       = python3 tests/views/pin_plan.py --release $(LEF_RELEASE) --label "release 1.0" $(1)

check-lef-release:
ifeq ($(VARIANT),standard)
	@python3 tests/views/compare_lef.py --lef $(LEF_BUILT) --release $(LEF_RELEASE) --label "release 1.0"
else
	@status=0; \
	python3 tests/views/compare_lef.py --lef $(LEF_BUILT) --reference $(LEF_COMMITTED) --label "release 2.2" \
	  || status=1; \
	$(call PIN_PLAN,--lef $(LEF_BUILT)) || status=1; \
	exit $$status
endif

# A copy of the built LEF with m_axis_tvalid mirrored to the west edge
# must fail the abstract check, and for the derivative also the pin plan
LEF_BROKEN := $(BUILD_DIR)/lef_broken

.PHONY: check-lef-release-broken
check-lef-release-broken:
	@rm -rf $(LEF_BROKEN)
	@mkdir -p $(LEF_BROKEN)
	@python3 tests/views/damage_view.py lef $(LEF_BUILT) $(LEF_BROKEN)/prfe.lef --pin m_axis_tvalid
	@! $(MAKE) --no-print-directory check-lef-release LEF_BUILT=$(LEF_BROKEN)/prfe.lef > $(LEF_BROKEN)/check.log 2>&1
	@grep 'FAIL' $(LEF_BROKEN)/check.log
	@grep -q '^lef-release m_axis_ .*m_axis_tvalid has .*FAIL$$' $(LEF_BROKEN)/check.log \
	  || { echo "check-lef-release-broken: the moved pin was not found"; exit 1; }
ifeq ($(VARIANT),compact)
	@grep -q '^pin-plan east .*m_axis_tvalid at .* on west edge.*FAIL$$' $(LEF_BROKEN)/check.log \
	  || { echo "check-lef-release-broken: the pin plan missed the moved pin"; exit 1; }
endif
	@echo "check-lef-release-broken: the moved pin failed"

# Signal pins against release 1.0's plan, on the abstract or on a placed
# DEF (PIN_PLAN_VIEW="--def FILE"). The check reads the file that is there.
PIN_PLAN_VIEW ?= --lef $(LEF_BUILT)

.PHONY: check-pin-plan check-pin-plan-broken
check-pin-plan:
	@$(call PIN_PLAN,$(PIN_PLAN_VIEW))

# Copies of the built LEF with the first west pin moved past sclk, out of
# release 1.0's order, and the first south pin moved 0.96 um off the
# start of its stretch must each fail the pin plan
PIN_PLAN_BROKEN := $(BUILD_DIR)/pin_plan_broken

check-pin-plan-broken:
	@rm -rf $(PIN_PLAN_BROKEN)
	@mkdir -p $(PIN_PLAN_BROKEN)
	@python3 tests/views/damage_view.py lef $(LEF_BUILT) $(PIN_PLAN_BROKEN)/order.lef --pin 'adc_data0[10]' --after sclk
	@! $(call PIN_PLAN,--lef $(PIN_PLAN_BROKEN)/order.lef) > $(PIN_PLAN_BROKEN)/order.log
	@grep 'FAIL' $(PIN_PLAN_BROKEN)/order.log
	@grep -q '^pin-plan west .*order differs .*adc_data0\[10\].*FAIL$$' $(PIN_PLAN_BROKEN)/order.log \
	  || { echo "check-pin-plan-broken: the pin out of order was not found"; exit 1; }
	@python3 tests/views/damage_view.py lef $(LEF_BUILT) $(PIN_PLAN_BROKEN)/stretch.lef --pin 'scan_in[0]' --along -0.96
	@! $(call PIN_PLAN,--lef $(PIN_PLAN_BROKEN)/stretch.lef) > $(PIN_PLAN_BROKEN)/stretch.log
	@grep 'FAIL' $(PIN_PLAN_BROKEN)/stretch.log
	@grep -q '^pin-plan south .*scan_in\[0\] at .* off the stretch.*FAIL$$' $(PIN_PLAN_BROKEN)/stretch.log \
	  || { echo "check-pin-plan-broken: the pin off its stretch was not found"; exit 1; }
	@echo "check-pin-plan-broken: both moved pins failed"

# The floorplan places every signal pin from release 1.0's abstract
.PHONY: pin-table
pin-table:
	@mkdir -p $(BUILD_DIR)
	git show $(LEF_RELEASE):views/prfe.lef > $(BUILD_DIR)/release_1_0.lef
	python3 flow/pin_table.py $(BUILD_DIR)/release_1_0.lef --release "1.0 (commit $(LEF_RELEASE))" \
	  --out flow/prfe/pins.tcl --order-out flow/prfe/pin_order.tcl

# A LEF with one pin on the wrong edge and a slow model with one setup
# arc 50 ps off must each fail the check
VIEW_BROKEN := $(BUILD_DIR)/views_broken

check-views-broken: views-flat
	@rm -rf $(VIEW_BROKEN)
	@mkdir -p $(VIEW_BROKEN)
	@python3 tests/views/damage_view.py lef $(VIEW_DIR)/prfe.lef $(VIEW_BROKEN)/prfe.lef --pin m_axis_tvalid
	@! $(call VIEW_CHECK,$(VIEW_BROKEN)/prfe.lef,ss,$(VIEW_DIR)) > $(VIEW_BROKEN)/lef.log
	@grep 'FAIL' $(VIEW_BROKEN)/lef.log
	@grep -q '^views lef east edge.*m_axis_tvalid at .* on west edge.*FAIL$$' $(VIEW_BROKEN)/lef.log \
	  || { echo "check-views-broken: the moved pin was not found"; exit 1; }
	@python3 tests/views/damage_view.py liberty $(VIEW_DIR)/prfe.ss.lib $(VIEW_BROKEN)/prfe.ss.lib \
	  --pin adc_valid --arc setup_rising --shift-ps 50
	@! $(call VIEW_CHECK,$(VIEW_DIR)/prfe.lef,ss,$(VIEW_BROKEN)) > $(VIEW_BROKEN)/lib.log
	@grep 'FAIL' $(VIEW_BROKEN)/lib.log
	@grep -q '^views ss adc_ .*setup.*adc_valid.*FAIL$$' $(VIEW_BROKEN)/lib.log \
	  || { echo "check-views-broken: the shifted arc was not found"; exit 1; }
	@echo "check-views-broken: both damaged views failed"

# Insertion delay and skew of each clock at each corner and mode, on the
# final netlist with extracted parasitics, one timer session each
CLOCK_MODES := func shift

clock-check: $(BUILD_DIR)/views.done
	@status=0; \
	for corner in $(VIEW_CORNERS); do for mode in $(CLOCK_MODES); do \
	  CLOCK_CORNER=$$corner CLOCK_MODE=$$mode VIEW_DIR=$(VIEW_DIR) \
	    sta -no_init -no_splash -exit flow/clock_check.tcl > $(BUILD_DIR)/clock_check_$${corner}_$$mode.log 2>&1 \
	    || status=1; \
	  grep -hE '^(clock_check|clock messages|clock mean|FAIL)' $(BUILD_DIR)/clock_check_$${corner}_$$mode.log \
	    || { echo "clock_check: $$corner $$mode gave no verdict"; status=1; }; \
	done; done; \
	exit $$status

# The five worst sclk setup paths at SS, for the run records
worst-paths: $(BUILD_DIR)/views.done
	@VIEW_DIR=$(VIEW_DIR) sta -no_init -no_splash -exit flow/worst_paths.tcl > $(BUILD_DIR)/worst_paths.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/worst_paths.log; exit 1; }
	@sed -n '/^slack/,$$p' $(BUILD_DIR)/worst_paths.log

check-floorplan: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/place.odb
	CHECK_STAGE=floorplan $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|check)' $(BUILD_DIR)/check_floorplan.log; exit 1; }
	CHECK_STAGE=place $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD_DIR)/check_place.log 2>&1 \
	  || { grep -E '^(FAIL|check)' $(BUILD_DIR)/check_place.log; exit 1; }
	@grep -h '^check_floorplan' $(BUILD_DIR)/check_floorplan.log $(BUILD_DIR)/check_place.log

# A compact floorplan on release 2.1's core of 534 rows of 3,338 sites
# must fail the compact targets on the core and the starting utilization.
# The floorplan stage runs in a copy of the scripts whose compact settings
# fix that core, on the synthesized netlist that is there.
FLOORPLAN_BROKEN := $(BUILD_DIR)/floorplan_broken

.PHONY: check-floorplan-broken
check-floorplan-broken:
	@test "$(VARIANT)" = compact || { echo "check-floorplan-broken: run with VARIANT=compact"; exit 1; }
	@test -s $(DESIGN_NETLIST) || { echo "check-floorplan-broken: missing $(DESIGN_NETLIST)"; exit 1; }
	@rm -rf $(FLOORPLAN_BROKEN)
	@mkdir -p $(FLOORPLAN_BROKEN)
	@cp -r flow tools $(FLOORPLAN_BROKEN)/
	@sed -i -e 's/^set core_rows .*/set core_rows 534/' -e 's/^set core_sites .*/set core_sites 3338/' \
	  $(FLOORPLAN_BROKEN)/flow/prfe/compact.tcl
	@grep -q '^set core_rows 534$$' $(FLOORPLAN_BROKEN)/flow/prfe/compact.tcl \
	  && grep -q '^set core_sites 3338$$' $(FLOORPLAN_BROKEN)/flow/prfe/compact.tcl \
	  || { echo "check-floorplan-broken: the core was not set in the copy"; exit 1; }
	@cd $(FLOORPLAN_BROKEN) && BUILD_DIR=$(abspath $(FLOORPLAN_BROKEN)) DESIGN_NETLIST=$(abspath $(DESIGN_NETLIST)) \
	  DESIGN_SDC=$(abspath $(DESIGN_SDC)) $(PIN_CPUS) $(PNR_RUN) flow/prfe/floorplan.tcl > floorplan.log 2>&1 \
	  || { tail -n 20 floorplan.log; exit 1; }
	@cd $(FLOORPLAN_BROKEN) && ! BUILD_DIR=$(abspath $(FLOORPLAN_BROKEN)) DESIGN_NETLIST=$(abspath $(DESIGN_NETLIST)) \
	  DESIGN_SDC=$(abspath $(DESIGN_SDC)) CHECK_STAGE=floorplan $(PNR_RUN) $(CURDIR)/flow/check_floorplan.tcl \
	  > check_floorplan.log 2>&1
	@grep -E '^(FAIL|check_floorplan)' $(FLOORPLAN_BROKEN)/check_floorplan.log
	@grep -q '^FAIL  core is .*, 534 rows of 3338 sites' $(FLOORPLAN_BROKEN)/check_floorplan.log \
	  || { echo "check-floorplan-broken: the core did not fail"; exit 1; }
	@grep -q '^FAIL  utilization at the start is .*, under the target$$' $(FLOORPLAN_BROKEN)/check_floorplan.log \
	  || { echo "check-floorplan-broken: the starting utilization did not fail"; exit 1; }
	@echo "check-floorplan-broken: the floorplan of 534 rows failed"

# The layout tool draws no pictures, so OpenROAD's viewer renders the DEF.
PICTURE_STAGE ?= final
picture: $(BUILD_DIR)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(BUILD_DIR)/$(PICTURE_STAGE).def PICTURE_FILE=$(BUILD_DIR)/$(PICTURE_STAGE).png \
	PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/picture.log; exit 1; }

# Small pictures for the documents, read from PICTURE_SOURCE and written
# to BUILD_DIR: the placed cells by unit, and the routed final layout
PICTURE_SOURCE ?= $(BUILD_DIR)
UNIT_STAGE     ?= place
UNIT_NAMES     := u_ddc u_rrc u_timing u_sync u_phase u_qbuf u_derot u_regs u_clkctl

.PHONY: picture-units picture-routed

picture-units: $(PICTURE_SOURCE)/$(UNIT_STAGE).odb flow/picture_units.py
	$(PYTHON_EXE) flow/picture_units.py --def $(PICTURE_SOURCE)/$(UNIT_STAGE).def \
	  $(addprefix --lef ,$(KIT_LEFS)) --units "$(UNIT_NAMES)" --spares "^spare_c" \
	  --out $(BUILD_DIR)/$(UNIT_STAGE)_units.png

picture-routed: $(PICTURE_SOURCE)/final.odb
	PICTURE_DEF=$(PICTURE_SOURCE)/final.def PICTURE_FILE=$(BUILD_DIR)/final_routed.png \
	PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD_DIR)/picture_routed.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/picture_routed.log; exit 1; }
	@ls -l $(BUILD_DIR)/final_routed.png

# ======================================================================
# Spare cells and the metal revision
# ======================================================================

# Both checks read the files that are there and rebuild none. The
# expected revision is the RTL's, so a layout that lags the RTL fails.
SPARE_BAR_UM   ?= 20
REVISION_VALUE ?= $(shell sed -n "s/.*REVISION_VALUE *= *8'h\([0-9A-Fa-f]*\);.*/0x\1/p" rtl/prfe_pkg.sv)

.PHONY: spare-check revision-check revision-check-synth

spare-check:
	@python3 tests/checks/spare_check.py --def $(BUILD_DIR)/final.def --netlist $(BUILD_DIR)/final.v \
	  --bar $(SPARE_BAR_UM) --out $(BUILD_DIR)/checks

revision-check:
	@python3 tests/checks/revision_check.py --def $(BUILD_DIR)/final.def --netlist $(BUILD_DIR)/final.v \
	  --value $(REVISION_VALUE)

revision-check-synth:
	@python3 tests/checks/revision_check.py --netlist $(SYNTH_NETLIST) --value $(REVISION_VALUE)

# ======================================================================
# Continuous integration
# ======================================================================

ci:
	bash tests/ci.sh

# ======================================================================
# Sign-off
# ======================================================================

# The whole flow to GDS and views, then the project's own checks and the
# sign-off command. Every step runs, and any failure fails the target.
SIGNOFF_FLAGS ?= --record -j 10

# The project's own checks (make signoff-checks) run first, because the
# faults of the sign-off command's run take their built files (power
# activity, views) as inputs.
signoff-checks: $(BUILD_DIR)/final.gds $(BUILD_DIR)/views.done
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory clock-check || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-lef-release || status=1; \
	if [ "$(VARIANT)" = compact ]; then \
	  $(MAKE) --no-print-directory check-lef-release-broken || status=1; \
	  $(MAKE) --no-print-directory check-pin-plan-broken || status=1; \
	  $(MAKE) --no-print-directory check-floorplan-broken || status=1; \
	fi; \
	$(MAKE) --no-print-directory -j 3 POWER_DIR=$(BUILD_DIR)/power power || status=1; \
	$(MAKE) --no-print-directory -f tests/units.mk unit-check UNIT_DIR=$(BUILD_DIR)/unit || status=1; \
	$(MAKE) --no-print-directory CHECK_DIR=$(BUILD_DIR)/checks refused-reset || status=1; \
	$(MAKE) --no-print-directory CHECK_DIR=$(BUILD_DIR)/checks REFUSED_DIR=$(BUILD_DIR)/refused refused-tests || status=1; \
	$(MAKE) --no-print-directory -f tests/bench.mk BENCH_DIR=$(BUILD_DIR)/bench bench-cases || status=1; \
	$(MAKE) --no-print-directory -f tests/bench.mk BENCH_DIR=$(BUILD_DIR)/bench bench-line-mutant || status=1; \
	$(MAKE) --no-print-directory CHECK_DIR=$(BUILD_DIR)/checks SCAN_NETLIST=$(BUILD_DIR)/final.v scan-shift || status=1; \
	python3 tests/checks/slvt_share.py $(BUILD_DIR)/final.v --limit 32 || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory revision-check || status=1; \
	$(MAKE) --no-print-directory -f tests/formal/formal.mk FORMAL_DIR=$(BUILD_DIR)/formal \
	  formal formal-bad formal-witness || status=1; \
	exit $$status

signoff: $(BUILD_DIR)/final.gds $(BUILD_DIR)/views.done
	@status=0; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD_DIR)/signoff $(SIGNOFF_FLAGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAILED"; else echo "make signoff: passed"; fi; \
	exit $$status

# Any target of the compact derivative (make compact-signoff). The
# standard variant's exported folders are dropped, since they would
# otherwise stand in for the derivative's own.
compact-%:
	@env -u BUILD_DIR -u DESIGN_NETLIST $(MAKE) --no-print-directory VARIANT=compact $*
