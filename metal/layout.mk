# ----------------------------------------------------------------------
# layout.mk    Metal-only change on the release's routed database
# ----------------------------------------------------------------------

ifneq ($(abspath $(BUILD_DIR)),$(METAL_DIR))

.PHONY: metal-layout metal-gds metal-checks

# ======================================================================
# Layout
# ======================================================================

# The release's final database, as make builds it for the variant, is
# the start. The change is redone when the start or a script changes in
# content.
metal_INPUTS := $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(DESIGN_SDC) $(SETUP) $(FLOW_LIB) \
                flow/prfe/metal.tcl

# The start is read as it is and never rebuilt from here, so that a
# call with another thread count leaves the release's stages alone.
$(METAL_DIR)/metal.key: FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD_DIR)/final.odb || { echo "metal: no $(BUILD_DIR)/final.odb; build the release first"; exit 1; }
	@{ echo '$(PNR_RUN) $(THREADS)'; sha256sum $(metal_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal inputs changed"; fi

metal-layout: $(METAL_DIR)/final.odb

$(METAL_DIR)/final.odb: $(METAL_DIR)/metal.key
	BUILD_DIR=$(METAL_DIR) METAL_START=$(BUILD_DIR)/final.odb METAL_START_SPEF=$(BUILD_DIR)/final.spef \
	  $(PIN_CPUS) $(PNR_RUN) flow/prfe/metal.tcl > $(METAL_DIR)/metal.log 2>&1 \
	  || { tail -n 30 $(METAL_DIR)/metal.log; exit 1; }
	@grep -E '^(metal|figure):' $(METAL_DIR)/metal.log || true

metal-gds: $(METAL_DIR)/final.gds

$(METAL_DIR)/final.gds: $(METAL_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(METAL_DIR)/final.def --lyt $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --cells ,$(KIT_GDS)) \
	  --black-box '^fakeram' --top $(DESIGN) --out $@ > $(METAL_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(METAL_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -n 2 $(METAL_DIR)/gds.log

# ======================================================================
# Checks
# ======================================================================

# The spares that the change took are in use, so the reach figures of
# the release stand on its own database. The revision must read 0xFF.
metal-checks: $(METAL_DIR)/final.odb
	@status=0; \
	python3 tests/checks/revision_check.py --def $(METAL_DIR)/final.def --netlist $(METAL_DIR)/final.v \
	  --value 0xFF || status=1; \
	$(MAKE) --no-print-directory CHECK_DIR=$(METAL_DIR)/checks SCAN_NETLIST=$(METAL_DIR)/final.v \
	  scan-shift || status=1; \
	exit $$status

# ======================================================================
# Sign-off of the change
# ======================================================================

# The release is built and signed off first, and make signoff runs this
# target last. The change then runs from its final database, and every
# step runs, so that any failure fails the target. --record writes the
# change's figures to runs/signoff.csv beside the release's, where the
# record check finds them.
METAL_SIGNOFF_FLAGS ?= --record -j 10

.PHONY: metal-signoff

metal-signoff:
	@status=0; \
	$(MAKE) --no-print-directory metal-tests || status=1; \
	$(MAKE) --no-print-directory metal-synth || status=1; \
	$(MAKE) --no-print-directory metal-gds || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	signoff run $(METAL_CONFIG) --out $(METAL_DIR)/signoff $(METAL_SIGNOFF_FLAGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "make metal-signoff: FAILED"; else echo "make metal-signoff: passed"; fi; \
	exit $$status

endif
