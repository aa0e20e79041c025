ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/bch/unit
RTL := $(wildcard $(ROOT)/rtl/nfc_channel/chan_bch_*.v)
SEED ?= 1

.PHONY: run clean

run: $(BUILD)/Vtb_bch
	$(BUILD)/Vtb_bch +verilator+quiet +seed=$(SEED) | tee $(BUILD)/run.log
	tail -n 1 $(BUILD)/run.log | grep -q ' 0 failed$$'

$(BUILD)/Vtb_bch: tb_bch.sv $(RTL)
	verilator --binary --timing -j 4 -O2 -Wno-fatal --top-module tb_bch -Mdir $(BUILD) tb_bch.sv $(RTL)

clean:
	rm -rf $(BUILD)
