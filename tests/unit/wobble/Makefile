RTL_DIR ?= ../../../rtl
BUILD_DIR ?= ../../../build/unit/wobble
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD --assert

RTL = $(RTL_DIR)/bolus_gf_pkg.sv \
      $(RTL_DIR)/wobble_frontend.sv \
      $(RTL_DIR)/wobble_pll.sv \
      $(RTL_DIR)/adip_demod.sv \
      $(RTL_DIR)/adip_rs_decoder.sv \
      clock_gate.sv

.PHONY: all latency adip_1x adip_8x adip_8x_weak adip_8x_reset adip_rs clean

all: latency adip_1x adip_8x adip_8x_weak adip_8x_reset adip_rs

$(BUILD_DIR)/wobble/Vwobble_tb: $(RTL) wobble_tb.sv
	mkdir -p $(BUILD_DIR)/wobble
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module wobble_tb -Mdir $(BUILD_DIR)/wobble $(RTL) wobble_tb.sv

$(BUILD_DIR)/rs/Vadip_rs_tb: $(RTL) adip_rs_tb.sv
	mkdir -p $(BUILD_DIR)/rs
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module adip_rs_tb -Mdir $(BUILD_DIR)/rs $(RTL) adip_rs_tb.sv

latency: $(BUILD_DIR)/wobble/Vwobble_tb
	$< +latency=1 +speed8x=1
	$< +latency=1 +speed8x=0

adip_1x: $(BUILD_DIR)/wobble/Vwobble_tb
	$< +speed8x=0 +cycles=1400000 +words=1

adip_8x: $(BUILD_DIR)/wobble/Vwobble_tb
	$< +speed8x=1 +cycles=600000 +words=6

adip_8x_weak: $(BUILD_DIR)/wobble/Vwobble_tb
	$< +speed8x=1 +cycles=600000 +words=5 +amplitude=60 +offset_ppm=-10000

adip_8x_reset: $(BUILD_DIR)/wobble/Vwobble_tb
	$< +speed8x=1 +cycles=700000 +words=4 +reset_cycle=250000

adip_rs: $(BUILD_DIR)/rs/Vadip_rs_tb
	$<

clean:
	rm -rf $(BUILD_DIR)
