# ----------------------------------------------------------------------
# Makefile    Down-converter unit bench
# ----------------------------------------------------------------------

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/ddc
SIM   := $(BUILD)/obj/Vtb_ddc

SOURCES := $(ROOT)/rtl/prfe_pkg.sv \
           $(ROOT)/rtl/prfe_ddc_sincos.sv \
           $(ROOT)/rtl/prfe_ddc_multiplier.sv \
           $(ROOT)/rtl/prfe_ddc_cic.sv \
           $(ROOT)/rtl/prfe_ddc.sv \
           tb_ddc.sv

.PHONY: all bench table negative clean

all: table bench

bench: $(SIM)
	python3 run.py --sim $(SIM) --work $(BUILD)

table:
	python3 check_table.py $(ROOT)/rtl/prfe_ddc_sincos.sv

# The compare must reject a changed expected beat and a changed fill bit
negative: $(SIM)
	! python3 run.py --sim $(SIM) --work $(BUILD) --seeds 1 --corrupt
	! python3 run.py --sim $(SIM) --work $(BUILD) --seeds 1 --corrupt-fill

$(SIM): $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -Wno-fatal -j 4 \
	  --top-module tb_ddc -Mdir $(BUILD)/obj -o Vtb_ddc $(SOURCES)

clean:
	rm -rf $(BUILD)
