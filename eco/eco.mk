# ----------------------------------------------------------------------
# eco.mk    Release 1.2 source tree, synthesis and ECO layout
# ----------------------------------------------------------------------

# Release 1.1's files stay as they are. Release 1.2 is a copy of them
# under ECO_DIR with the patches of eco/ applied, and every run on the
# patched design is a make call inside that copy.
ECO_DIR     ?= build/prfe_eco
ECO_ABS     := $(abspath $(ECO_DIR))
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(sort $(filter-out eco/rtl.patch,$(wildcard eco/*.patch)))
ECO_COPIED  := Makefile design.json rtl tb tests model constraints tools flow signoff eco

# Files of the copy that are new in release 1.2
ECO_NEW     := $(shell find eco/new -type f 2>/dev/null)

# Make inside the copy, with its build folder beside it
ECO_MAKE     = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD_DIR=$(ECO_ABS)

.PHONY: eco-src eco-synth eco-activity

eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_NEW) eco/eco.mk \
                     $(shell find $(ECO_COPIED) -type f -not -path 'tests/cases/*' 2>/dev/null)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@if [ -d eco/new ]; then cp -r eco/new/. $(ECO_SRC)/; fi
	@touch $@

# Synthesis of the patched RTL with release 1.1's settings, weighed by
# the workload run on the patched RTL. It is the reference of the ECO
# netlist's equivalence.
eco-activity: eco-src
	@$(ECO_MAKE) activity

eco-synth: eco-src
	@$(ECO_MAKE) synth

# ======================================================================
# ECO gates
# ======================================================================

# The gates that the ECO adds, synthesized on their own, one module a
# side, from modules whose ports are the nets that the ECO connects to
ECO_LOGIC_DIR   := $(ECO_DIR)/logic
ECO_LOGIC_PARTS := sync sample host

.PHONY: eco-logic
eco-logic: $(foreach part,$(ECO_LOGIC_PARTS),$(ECO_LOGIC_DIR)/$(part)/logic.v)

$(ECO_LOGIC_DIR)/%/logic.v: eco/layout/refused_%.sv eco/layout/refused_logic.sdc tools/eco_logic.tcl
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@ECO_LOGIC_OUT=$(@D) ECO_LOGIC_TOP=refused_$* \
	ECO_LOGIC_RTL=eco/layout/refused_$*.sv ECO_LOGIC_SDC=eco/layout/refused_logic.sdc \
	SYNTH_LIBERTY="$(strip $(LIBERTY))" \
	$(SYNTH) tools/eco_logic.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@echo "eco logic: $* $$(grep -c '_ASAP7_75t_' $@) cells"

# Each gate module as a Tcl list of cells for the layout script
ECO_FRAGMENTS := $(foreach part,$(ECO_LOGIC_PARTS),$(ECO_LOGIC_DIR)/$(part)/cells.tcl)

$(ECO_LOGIC_DIR)/%/cells.tcl: $(ECO_LOGIC_DIR)/%/logic.v eco/layout/fragment.py
	@python3 eco/layout/fragment.py $< --variable cells --out $@

# ======================================================================
# ECO layout
# ======================================================================

# Release 1.1's final database, as make builds it, is the start
ECO_START ?= $(BUILD_DIR)/final.odb
ECO_COMMON := eco/layout/common.tcl $(SETUP) $(FLOW_LIB) $(DESIGN_SDC)

ECO_ENV = BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_FRAGMENTS="$(ECO_FRAGMENTS)"

define run_eco_step
	@echo "eco: $(1), log $(ECO_DIR)/$(1).log"
	@$(ECO_ENV) $(PIN_CPUS) $(PNR_RUN) eco/layout/$(2).tcl > $(ECO_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/$(1).log; exit 1; }
	@grep -E '^(eco:|figure:)' $(ECO_DIR)/$(1).log || true
endef

# The checks below run release 1.1's rules with BUILD_DIR set to the
# ECO's folder, where these rules must not stand beside the stages
ifneq ($(abspath $(BUILD_DIR)),$(ECO_ABS))
.PHONY: eco-place eco-route eco-repair eco-final
eco-place: $(ECO_DIR)/eco_place.odb
eco-route: $(ECO_DIR)/eco_route.odb
eco-repair: $(ECO_DIR)/eco_repair.odb
eco-final: $(ECO_DIR)/final.odb

$(ECO_DIR)/eco_place.odb: $(ECO_START) $(ECO_FRAGMENTS) eco/layout/refused_place.tcl $(ECO_COMMON)
	$(call run_eco_step,eco_place,refused_place)

$(ECO_DIR)/eco_route.odb: $(ECO_DIR)/eco_place.odb eco/layout/refused_route.tcl $(ECO_COMMON)
	$(call run_eco_step,eco_route,refused_route)

$(ECO_DIR)/eco_repair.odb: $(ECO_DIR)/eco_route.odb eco/layout/refused_repair.tcl $(ECO_COMMON)
	$(call run_eco_step,eco_repair,refused_repair)

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_repair.odb eco/layout/refused_final.tcl $(ECO_COMMON)
	$(call run_eco_step,final,refused_final)
endif

# Cells by kind, the new leaves and the paths through the new cells
.PHONY: eco-report
eco-report: $(ECO_DIR)/final.odb eco/layout/refused_report.tcl
	$(call run_eco_step,eco_report,refused_report)
	@cat $(ECO_DIR)/eco_report.txt

# ======================================================================
# GDS and views of the ECO layout
# ======================================================================

# Release 1.1's rules, run in the patched copy on the ECO's database,
# which make must take as it is
ECO_BUILT = -o $(ECO_ABS)/final.odb

.PHONY: eco-gds eco-views
eco-gds: $(ECO_DIR)/final.odb eco-src
	@$(ECO_MAKE) $(ECO_BUILT) gds

eco-views: $(ECO_DIR)/final.odb eco-src
	@$(ECO_MAKE) $(ECO_BUILT) views

# ======================================================================
# Checks of the ECO layout
# ======================================================================

# Checks that read only built files run here on the ECO's build folder.
# The power, reset and scan runs use the patched testbench and RTL, so
# they run in the copy.
ECO_TOP_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/final.odb \
               -o $(ECO_DIR)/views.done

.PHONY: eco-clock-check eco-check-views eco-check-lef-release eco-power eco-scan-shift \
        eco-slvt eco-checks eco-signoff eco-views-commit

eco-clock-check:
	@$(ECO_TOP_MAKE) clock-check

eco-check-views:
	@$(ECO_TOP_MAKE) check-views

eco-check-lef-release:
	@python3 tests/views/compare_lef.py --lef $(ECO_DIR)/views/prfe.lef --release $(LEF_RELEASE) \
	  --label "release 1.0"

eco-power: eco-src
	@$(ECO_MAKE) $(ECO_BUILT) -o $(ECO_ABS)/views.done -j 3 POWER_DIR=$(ECO_ABS)/power power

eco-scan-shift: eco-src
	@$(ECO_MAKE) $(ECO_BUILT) CHECK_DIR=$(ECO_ABS)/checks SCAN_NETLIST=$(ECO_ABS)/final.v scan-shift

eco-slvt:
	@python3 tests/checks/slvt_share.py $(ECO_DIR)/final.v --limit 32

# Release 1.2's abstract and models, committed beside release 1.1's
ECO_VIEWS := views/release_1_2

eco-views-commit:
	@mkdir -p $(ECO_VIEWS)
	@for file in $(COMMITTED_VIEWS); do \
	  head -n 1 $(ECO_DIR)/views/$$file | grep -q 'Generated by make views' \
	    || { echo "eco-views-commit: $(ECO_DIR)/views/$$file has no header line"; exit 1; }; \
	  cp $(ECO_DIR)/views/$$file $(ECO_VIEWS)/$$file; \
	done
	@ls -l $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS))
include eco/tests.mk

# ======================================================================
# Sign-off of release 1.2
# ======================================================================

# The ECO's own checks, then the sign-off command on its configuration.
# Every step runs, and any failure fails the target.
ECO_CONFIG := signoff/prfe_eco.toml

eco-signoff: eco-synth $(ECO_DIR)/final.odb
	@status=0; \
	$(MAKE) --no-print-directory eco-gds || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory eco-report || status=1; \
	$(MAKE) --no-print-directory eco-clock-check || status=1; \
	$(MAKE) --no-print-directory eco-check-views || status=1; \
	$(MAKE) --no-print-directory eco-check-lef-release || status=1; \
	$(MAKE) --no-print-directory eco-power || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco-slvt || status=1; \
	$(MAKE) --no-print-directory eco-tests || status=1; \
	$(MAKE) --no-print-directory eco-formal-all || status=1; \
	signoff run $(ECO_CONFIG) --out $(ECO_DIR)/signoff $(SIGNOFF_FLAGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "make eco-signoff: FAILED"; else echo "make eco-signoff: passed"; fi; \
	exit $$status

# ======================================================================
# Test and proof groups
# ======================================================================

# The patched RTL's tests: unit benches and review tests, the new case
# and its damaged copies, and the four-state reset run with REFUSED
.PHONY: eco-tests eco-formal-all eco-ci
eco-tests:
	@status=0; \
	$(MAKE) --no-print-directory eco-units || status=1; \
	$(MAKE) --no-print-directory eco-case || status=1; \
	$(MAKE) --no-print-directory eco-case-broken || status=1; \
	$(MAKE) --no-print-directory eco-reset || status=1; \
	$(MAKE) --no-print-directory eco-reset-broken || status=1; \
	exit $$status

eco-formal-all:
	@status=0; \
	$(MAKE) --no-print-directory eco-formal || status=1; \
	$(MAKE) --no-print-directory eco-formal-bad || status=1; \
	$(MAKE) --no-print-directory eco-formal-witness || status=1; \
	exit $$status

# CI's share: the regs run of the locked testbench and the new case, both
# on the patched RTL
eco-ci:
	@$(MAKE) --no-print-directory eco-bench ECO_BENCH_RUNS=regs
	@$(MAKE) --no-print-directory eco-case
include eco/formal/formal.mk
