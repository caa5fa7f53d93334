# ----------------------------------------------------------------------
# Makefile    Back-end unit bench
# ----------------------------------------------------------------------

ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/unit/backend
SIM    := $(BUILD)/obj/Vtb_backend
MACROS := $(FLOW_HOME)/platforms/asap7/verilog

SOURCES := $(ROOT)/rtl/prfe_pkg.sv \
           $(ROOT)/rtl/prfe_sram_256x34.sv \
           $(ROOT)/rtl/prfe_sram_256x32.sv \
           $(ROOT)/rtl/prfe_sram_256x64.sv \
           $(ROOT)/rtl/prfe_phase_cordic.sv \
           $(ROOT)/rtl/prfe_phase_gain.sv \
           $(ROOT)/rtl/prfe_phase_backward.sv \
           $(ROOT)/rtl/prfe_phase.sv \
           $(ROOT)/rtl/prfe_qbuf.sv \
           $(ROOT)/rtl/prfe_derot.sv \
           tb_backend.sv

RAMS := fakeram7_256x34 fakeram7_256x32 fakeram_256x64
RAM_MODELS := $(addprefix $(BUILD)/macros/,$(addsuffix .v,$(RAMS)))

.PHONY: all bench quick cordic negative clean

all: cordic bench

bench: $(SIM)
	python3 run.py --sim $(SIM) --work $(BUILD)/cases

quick: $(SIM)
	python3 run.py --sim $(SIM) --work $(BUILD)/cases --quick

cordic:
	python3 check_cordic.py

# The compare must reject a changed expected beat
negative: $(SIM)
	! python3 run.py --sim $(SIM) --work $(BUILD)/cases --quick --corrupt

# The kit's behavioural RAMs OR a write into the old word, so the
# simulation uses copies with a plain write
$(BUILD)/macros/%.v: $(MACROS)/%.v
	mkdir -p $(dir $@)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(SIM): $(SOURCES) $(RAM_MODELS)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -j 4 \
	  --top-module tb_backend -Mdir $(BUILD)/obj -o Vtb_backend $(SOURCES) $(RAM_MODELS)

clean:
	rm -rf $(BUILD)
