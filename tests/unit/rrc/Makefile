# ----------------------------------------------------------------------
# Makefile    Matched-filter unit bench
# ----------------------------------------------------------------------

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/rrc
TAPS  := 13 17 25

SOURCES := $(ROOT)/rtl/prfe_rrc_tap.sv \
           $(ROOT)/rtl/prfe_rrc.sv \
           tb_rrc.sv

FRONT_SOURCES := $(ROOT)/rtl/prfe_pkg.sv \
                 $(ROOT)/rtl/prfe_ddc_sincos.sv \
                 $(ROOT)/rtl/prfe_ddc_multiplier.sv \
                 $(ROOT)/rtl/prfe_ddc_cic.sv \
                 $(ROOT)/rtl/prfe_ddc.sv \
                 $(ROOT)/rtl/prfe_rrc_tap.sv \
                 $(ROOT)/rtl/prfe_rrc.sv \
                 tb_front.sv

.PHONY: all $(addprefix taps,$(TAPS)) front negative clean

all: $(addprefix taps,$(TAPS))

$(addprefix taps,$(TAPS)): taps%: $(BUILD)/taps%/Vtb_rrc
	python3 run.py --sim $< --taps $* --work $(BUILD)

front: $(BUILD)/front/Vtb_front
	python3 front.py --sim $< --taps 17 --work $(BUILD)

# The compare must reject a changed expected rok or fill bit
# and the filter must reject inputs in consecutive cycles
negative: $(BUILD)/taps17/Vtb_rrc
	! python3 run.py --sim $< --taps 17 --work $(BUILD) --seeds 1 --corrupt
	! python3 run.py --sim $< --taps 17 --work $(BUILD) --seeds 1 --corrupt-fill
	printf '1 1 1 0 1 0 0 0\n1 2 2 0 1 0 0 0\n0 0 0 0 0 0 0 0\n0 0 0 0 0 0 0 0\n' > $(BUILD)/consecutive.in
	printf '0 ' > $(BUILD)/consecutive.coef
	for k in $$(seq 16); do printf '1 ' >> $(BUILD)/consecutive.coef; done
	! $< +input=$(BUILD)/consecutive.in +output=$(BUILD)/consecutive.out +coef=$(BUILD)/consecutive.coef

$(BUILD)/taps%/Vtb_rrc: $(SOURCES)
	mkdir -p $(BUILD)/taps$*
	verilator --binary --timing --assert -Wno-fatal -j 4 -GRRC_TAPS=$* \
	  --top-module tb_rrc -Mdir $(BUILD)/taps$* -o Vtb_rrc $(SOURCES)

$(BUILD)/front/Vtb_front: $(FRONT_SOURCES)
	mkdir -p $(BUILD)/front
	verilator --binary --timing --assert -Wno-fatal -j 4 \
	  --top-module tb_front -Mdir $(BUILD)/front -o Vtb_front $(FRONT_SOURCES)

clean:
	rm -rf $(BUILD)
