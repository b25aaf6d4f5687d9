RTL_DIR ?= ../../../rtl
BUILD_DIR ?= ../../../build/unit/buffer
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VERILATOR_FLAGS = --binary --timing -j 2 --assert -Wno-fatal -Wno-DECLFILENAME -Wno-TIMESCALEMOD \
                  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN +define+FUNCTIONAL

RTL = $(RTL_DIR)/bolus_buffer_pkg.sv \
      $(RTL_DIR)/clock_gate.sv \
      $(RTL_DIR)/sram_1024x64.sv \
      $(RTL_DIR)/ecc_buffer.sv \
      $(RTL_DIR)/mbist_controller.sv

# The kit's own cell and SRAM models, read in place.
KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: all address_map buffer clocking guard clean

all: address_map clocking buffer guard

$(BUILD_DIR)/map/Vaddress_map_tb: $(RTL_DIR)/bolus_buffer_pkg.sv address_map_tb.sv
	mkdir -p $(BUILD_DIR)/map
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module address_map_tb -Mdir $(BUILD_DIR)/map $^

$(BUILD_DIR)/buffer/Vecc_buffer_tb: $(RTL) ecc_buffer_tb.sv
	mkdir -p $(BUILD_DIR)/buffer
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module ecc_buffer_tb -Mdir $(BUILD_DIR)/buffer $(RTL) $(KIT_MODELS) ecc_buffer_tb.sv

CLOCKING = $(RTL_DIR)/clock_phase.sv \
           $(RTL_DIR)/reset_sync.sv \
           $(RTL_DIR)/sync_2ff.sv \
           $(RTL_DIR)/test_clock_mux.sv \
           $(RTL_DIR)/clock_gate.sv

$(BUILD_DIR)/clocking/Vclocking_tb: $(CLOCKING) clocking_tb.sv
	mkdir -p $(BUILD_DIR)/clocking
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module clocking_tb -Mdir $(BUILD_DIR)/clocking $(CLOCKING) $(KIT_MODELS) clocking_tb.sv

GUARD = $(RTL_DIR)/clock_gate.sv \
        $(RTL_DIR)/sram_1024x64.sv

$(BUILD_DIR)/guard/Vsram_guard_tb: $(GUARD) sram_guard_tb.sv
	mkdir -p $(BUILD_DIR)/guard
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module sram_guard_tb -Mdir $(BUILD_DIR)/guard $(GUARD) $(KIT_MODELS) sram_guard_tb.sv

clocking: $(BUILD_DIR)/clocking/Vclocking_tb
	$<

address_map: $(BUILD_DIR)/map/Vaddress_map_tb
	$<

buffer: $(BUILD_DIR)/buffer/Vecc_buffer_tb
	$<

guard: $(BUILD_DIR)/guard/Vsram_guard_tb
	$<

clean:
	rm -rf $(BUILD_DIR)
