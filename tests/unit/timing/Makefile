# ----------------------------------------------------------------------
# Makefile    Timing unit bench
# ----------------------------------------------------------------------

ROOT ?= $(abspath ../../..)
WORK ?= $(ROOT)/build/unit/timing

.PHONY: all
all:
	python3 run.py --work $(WORK)
