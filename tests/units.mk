# ----------------------------------------------------------------------
# units.mk    Unit benches and review cases against pending rows
# ----------------------------------------------------------------------

# Run from the repository root: make -f tests/units.mk unit-check

PYTHON   ?= python3
UNIT_DIR ?= build/unit
UNIT_ABS := $(abspath $(UNIT_DIR))

# ======================================================================
# Parts
# ======================================================================

# UNIT_PARTS and REVIEW_PARTS may be narrowed on the command line
ALL_UNIT     := backend cordic ddc sine_table rrc13 rrc17 rrc25 rrc_front regs sync timing
ALL_REVIEW   := $(basename $(notdir $(wildcard tests/review/*.py)))
UNIT_PARTS   ?= $(ALL_UNIT)
REVIEW_PARTS ?= $(ALL_REVIEW)
PARTS        := $(UNIT_PARTS) $(REVIEW_PARTS)

# Folders of tests/unit that no part runs
UNIT_FOLDERS := backend ddc rrc regs sync timing
UNLISTED     := $(filter-out $(UNIT_FOLDERS),$(notdir $(wildcard tests/unit/*)))

# A part writes PART.log and PART.status (exit code and seconds). Its own
# exit is ignored here, because the comparison judges its cases.
define run_part
	@mkdir -p $(UNIT_ABS)
	@echo "==== $(1)"
	@start=$$(date +%s.%N); \
	( $(2) ) > $(UNIT_ABS)/$(1).log 2>&1; \
	code=$$?; \
	end=$$(date +%s.%N); \
	echo "$$code $$(awk "BEGIN { printf \"%.1f\", $$end - $$start }")" > $(UNIT_ABS)/$(1).status
endef

.PHONY: unit review unit-check pending-check pending-check-broken \
        $(addprefix part-,$(ALL_UNIT) $(ALL_REVIEW))

unit: $(addprefix part-,$(UNIT_PARTS))
review: $(addprefix part-,$(REVIEW_PARTS))

part-backend:
	$(call run_part,backend,$(MAKE) -C tests/unit/backend bench BUILD=$(UNIT_ABS)/backend)

part-cordic:
	$(call run_part,cordic,$(MAKE) -C tests/unit/backend cordic)

part-ddc:
	$(call run_part,ddc,$(MAKE) -C tests/unit/ddc bench BUILD=$(UNIT_ABS)/ddc)

part-sine_table:
	$(call run_part,sine_table,$(MAKE) -C tests/unit/ddc table)

part-rrc13 part-rrc17 part-rrc25: part-rrc%:
	$(call run_part,rrc$*,$(MAKE) -C tests/unit/rrc taps$* BUILD=$(UNIT_ABS)/rrc)

part-rrc_front:
	$(call run_part,rrc_front,$(MAKE) -C tests/unit/rrc front BUILD=$(UNIT_ABS)/rrc)

part-regs:
	$(call run_part,regs,$(MAKE) -C tests/unit/regs run BUILD=$(UNIT_ABS)/regs)

part-sync:
	$(call run_part,sync,$(MAKE) -C tests/unit/sync test WORK=$(UNIT_ABS)/sync)

part-timing:
	$(call run_part,timing,$(MAKE) -C tests/unit/timing all WORK=$(UNIT_ABS)/timing)

$(addprefix part-,$(ALL_REVIEW)): part-%:
	$(call run_part,$*,$(PYTHON) tests/review/$*.py)

# ======================================================================
# Comparison with signoff/pending
# ======================================================================

# Compares the logs that are there; unit-check runs the parts first
pending-check:
	@if [ -n "$(UNLISTED)" ]; then echo "FAIL unit benches without a part: $(UNLISTED)"; exit 1; fi
	$(PYTHON) tests/checks/pending_cases.py --logs $(UNIT_DIR) \
	  --known $(ALL_UNIT) $(ALL_REVIEW) -- $(PARTS)

unit-check: unit review
	@$(MAKE) --no-print-directory -f tests/units.mk pending-check UNIT_DIR=$(UNIT_DIR) \
	  UNIT_PARTS="$(UNIT_PARTS)" REVIEW_PARTS="$(REVIEW_PARTS)"

# ======================================================================
# Damaged inputs
# ======================================================================

# Each damaged set of logs, pending rows and case list must fail the
# comparison with its own message. The clean set must pass.
BROKEN_DIR := $(UNIT_DIR)/pending_broken

pending-check-broken:
	rm -rf $(BROKEN_DIR)
	$(PYTHON) tests/checks/pending_broken.py $(BROKEN_DIR)
