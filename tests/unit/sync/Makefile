# ----------------------------------------------------------------------
# Makefile    Synchronizer unit test
# ----------------------------------------------------------------------

ROOT := $(abspath ../../..)
WORK ?= $(ROOT)/build/unit/sync

.PHONY: test
test:
	python3 run.py --work $(WORK)
