source /opt/signoff/sdc.tcl

# MODE
# func, mbist, shift or capture, from SIGNOFF_MODE or the Tcl variable sdc_mode of the reading
# session. Shift and capture are the two halves of a scan test at 20 MHz: shift moves the chains
# (scan_en 1), and capture clocks every flop once on its functional input (scan_en 0), all of
# them on clk_core through the test clock multiplexers.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
  set sdc_mode func
}
if {$sdc_mode ni {func shift mbist capture}} {
  error "unknown mode $sdc_mode"
}

set scan_test [expr {$sdc_mode in {shift capture}}]
set core_period [expr {$scan_test ? 50.0 : 9.434}]
set interface_period [expr {4 * $core_period}]
set rc_period 71.43
set spi_period 50.0

# PORTS
set data_inputs [get_ports {wb_data[*] rc_clk rc_data[*] rc_valid rc_sync so_ready wr_data[*] wr_valid
  spi_sck spi_csn spi_mosi rst_n test_mode scan_en scan_in[*]}]
set input_ports [concat $data_inputs [get_ports clk_core]]
set output_ports [get_ports {clkout_adc ld_code[*] clkout_ld so_data[*] so_valid wr_ready clkout_host
  spi_miso scan_out[*]}]

# INTERFACE REGISTERS
# The 26.5 MHz interfaces are registered right at their pads, so the registers are found
# from the ports: capture registers in the fanout of the inputs, launch registers in the
# fanin of the outputs. Every other name that these constraints use is a port.
set capture_ports [get_ports {wb_data[*] wr_data[*] wr_valid so_ready}]
set launch_ports [get_ports {ld_code[*] so_data[*] so_valid wr_ready}]

proc is_register {inst} {
  return [expr {[get_full_name $inst] in [lmap cell [all_registers -cells] {get_full_name $cell}]}]
}

proc register_pins {pins pin_name} {
  set found {}
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    if {[is_register $inst]} {
      lappend found [get_pins -of_objects $inst -filter "name == $pin_name"]
    }
  }
  return $found
}

# SRAM select registers drive A_BIST_EN of each macro, through buffers at most.
proc select_register_outputs {} {
  set outputs {}
  foreach pin [get_pins -hierarchical */A_BIST_EN] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    while {![is_register [get_cells -of_objects $driver]]} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    lappend outputs $driver
  }
  return [lsort -unique $outputs]
}

# Test clock multiplexers: test_mode selects clk_core on input A1.
proc test_clock_muxes {} {
  set selects [get_fanout -from [get_ports test_mode] -flat -trace_arcs all]
  set clocks [get_fanout -from [get_ports clk_core] -flat -trace_arcs all]
  set muxes {}
  foreach cell [get_cells -filter "ref_name =~ sg13g2_mux2*" *] {
    set name [get_full_name $cell]
    if {[get_pins $name/S] in $selects && [get_pins $name/A1] in $clocks} {
      lappend muxes $cell
    }
  }
  return $muxes
}

# CORE CLOCK
create_clock -name clk_core -period $core_period [get_ports clk_core]

# FORWARDED AND ASYNCHRONOUS CLOCKS
# In shift and capture the test clock multiplexers put every flop on clk_core, and the
# forwarded clock pins are plain outputs.
if {!$scan_test} {
  create_generated_clock -name clkout_adc -source [get_ports clk_core] -divide_by 4 [get_ports clkout_adc]
  create_generated_clock -name clkout_ld -source [get_ports clk_core] -divide_by 4 [get_ports clkout_ld]
  create_generated_clock -name clkout_host -source [get_ports clk_core] -divide_by 4 [get_ports clkout_host]
  create_clock -name rc_clk -period $rc_period [get_ports rc_clk]
  create_clock -name spi_sck -period $spi_period [get_ports spi_sck]
}

set setup_uncertainty 0.3
set hold_uncertainty 0.05
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CASE ANALYSIS
# Functional and MBIST modes hold the test pins low. The select registers of the SRAM
# wrappers choose between the functional and the BIST port of every macro, so func holds them
# at 0 and mbist at 1, which times only the BIST port at speed.
switch $sdc_mode {
  func {
    set_case_analysis 0 [get_ports test_mode]            ;# functional clocks and resets
    set_case_analysis 0 [get_ports scan_en]              ;# flops take D
    set_case_analysis 0 [select_register_outputs]        ;# SRAM functional ports
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]            ;# clk_core everywhere, resets bypassed
    set_case_analysis 1 [get_ports scan_en]              ;# flops take the chain
    set_case_analysis 1 [get_ports rst_n]                ;# the tester holds reset released
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]            ;# clk_core everywhere, resets bypassed
    set_case_analysis 0 [get_ports scan_en]              ;# flops take D, across every clock branch
    set_case_analysis 1 [get_ports rst_n]                ;# the tester holds reset released
  }
  mbist {
    set_case_analysis 0 [get_ports test_mode]            ;# functional clocks and resets
    set_case_analysis 0 [get_ports scan_en]              ;# flops take D
    set_case_analysis 1 [select_register_outputs]        ;# SRAM BIST ports
  }
}

# TEST CLOCK MULTIPLEXERS
# OpenSTA passes clk_core through a test clock multiplexer even while test_mode deselects it,
# so that input is disabled by hand in the functional and MBIST modes.
if {!$scan_test} {
  foreach cell [test_clock_muxes] {
    set_disable_timing -from A1 -to X $cell              ;# test clock input, deselected
  }
}

# BOARD
# A buffer of drive 8 drives every input, clocks included, and every output sees 10 pF. That
# is above the output pads' own max_capacitance (2.1 pF at 16 mA, 2.6 pF at 30 mA) but inside
# their delay tables, which reach 15 pF.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $input_ports
set_load 10.0 $output_ports

if {$scan_test} {
  # TESTER PORTS
  # The tester's timing set, the same in shift and capture, counted from the rising edge of
  # clk_core at its pin. Every input changes 30 ns after that edge, well clear of the latest
  # clock arrival inside the chip, and every output is strobed 40 ns after it. The tester places
  # each of these edges, and the falling clock edge, within 1 ns.
  set input_change 30.0
  set strobe 40.0
  set edge_accuracy 1.0
  set outside [list -clock clk_core]

  # An input holds its value from its latest change until its earliest change one period later.
  set_input_delay {*}$outside -max [expr {$input_change + $edge_accuracy}] $data_inputs
  set_input_delay {*}$outside -min [expr {$input_change - $edge_accuracy}] $data_inputs

  # A strobe reads what the edge before it launched, so an output must be valid at the earliest
  # strobe and keep that value until the latest one. In shift the functional outputs are masked
  # but are timed like scan_out, so that no port goes unchecked; in capture the tester strobes
  # the functional outputs, and scan_out carries the last flop of each chain.
  set_output_delay {*}$outside -max [expr {$core_period - $strobe + $edge_accuracy}] $output_ports
  set_output_delay {*}$outside -min [expr {$core_period - $strobe - $edge_accuracy}] $output_ports

  # HALF-CYCLE TRANSFERS
  # The lockup latches open on the falling edge, which the tester places within 1 ns of half
  # the period, so transfers between the two edges carry that on top of the clock's uncertainty.
  # In capture the latches pass the chain's data only to scan inputs that scan_en deselects.
  set core_clock [get_clocks clk_core]
  foreach side {setup hold} {
    set uncertainty [expr {[set ${side}_uncertainty] + $edge_accuracy}]
    set_clock_uncertainty -rise_from $core_clock -fall_to $core_clock -$side $uncertainty
    set_clock_uncertainty -fall_from $core_clock -rise_to $core_clock -$side $uncertainty
  }
} else {

  # WOBBLE ADC
  # A forwarded clock reaches no register, so at_mean_arrival gives it no reference pin, and
  # the budgets of its interfaces count from its edge at its own output pin.
  set outside [at_mean_arrival clkout_adc]
  set_input_delay {*}$outside -max [expr {0.5 * $interface_period}] [get_ports {wb_data[*]}]
  set_input_delay {*}$outside -min 0.0 [get_ports {wb_data[*]}]

  # HOST WRITE WORDS
  # wr_ready is launched like the sector stream, at 45%.
  set outside [at_mean_arrival clkout_host]
  set_input_delay {*}$outside -max [expr {0.5 * $interface_period}] [get_ports {wr_data[*] wr_valid}]
  set_input_delay {*}$outside -min 0.0 [get_ports {wr_data[*] wr_valid}]
  set_output_delay {*}$outside -max [expr {0.45 * $interface_period}] [get_ports wr_ready]
  set_output_delay {*}$outside -min 0.0 [get_ports wr_ready]

  # SECTOR STREAM
  # so_ready is captured like the write words, at 50%.
  set_input_delay {*}$outside -max [expr {0.5 * $interface_period}] [get_ports so_ready]
  set_input_delay {*}$outside -min 0.0 [get_ports so_ready]
  set_output_delay {*}$outside -max [expr {0.45 * $interface_period}] [get_ports {so_data[*] so_valid}]
  set_output_delay {*}$outside -min 0.0 [get_ports {so_data[*] so_valid}]

  # LASER DRIVER
  set outside [at_mean_arrival clkout_ld]
  set_output_delay {*}$outside -max [expr {0.45 * $interface_period}] [get_ports {ld_code[*]}]
  set_output_delay {*}$outside -min 0.0 [get_ports {ld_code[*]}]

  # READ CHANNEL
  # Budgets on the clock pads' own clocks count from the edge at the clock pin, as do those of
  # the SPI and of the clk_core ports below.
  set outside [list -clock rc_clk]
  set_input_delay {*}$outside -max [expr {0.4 * $rc_period}] [get_ports {rc_data[*] rc_valid rc_sync}]
  set_input_delay {*}$outside -min 0.0 [get_ports {rc_data[*] rc_valid rc_sync}]

  # SPI
  # Mode 0: the host changes spi_csn and spi_mosi on the falling edge of spi_sck and samples
  # spi_miso on the rising edge; the chip samples on the rising edge and changes spi_miso on the
  # rising edge. Both budgets count from the spi_sck edge at its pin. The inputs arrive at most
  # 40% of the period after the falling edge, half a period before the rising edge that samples
  # them, and no earlier than that falling edge. spi_miso is launched on a rising edge and
  # sampled by the host on the next one, so it has 60% of the period before that edge and must
  # hold past the edge that launched it.
  set outside [list -clock spi_sck]
  set_input_delay {*}$outside -clock_fall -max [expr {0.4 * $spi_period}] [get_ports {spi_csn spi_mosi}]
  set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {spi_csn spi_mosi}]
  set_output_delay {*}$outside -max [expr {0.4 * $spi_period}] [get_ports spi_miso]
  set_output_delay {*}$outside -min 0.0 [get_ports spi_miso]

  # CLOCK, RESET AND TEST PORTS
  # Static in these modes, but constrained at 40% of the core clock so that no port goes
  # unchecked. The scan outputs carry the last flop of each chain.
  set outside [list -clock clk_core]
  set static_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
  set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $static_inputs
  set_input_delay {*}$outside -min 0.0 $static_inputs
  set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
  # The tester strobes scan_out only in shift, which has its own budget above. In these modes
  # the pins carry no data, so only their hold check is kept.
  set_false_path -setup -to [get_ports {scan_out[*]}]

  # FORWARDED CLOCK PINS
  # Each forwarded clock leaves its register like data. Held to the core clock edge, its own
  # insertion delay stays within one core period.
  set_output_delay {*}$outside -max 0.0 [get_ports {clkout_adc clkout_ld clkout_host}]
  set_output_delay {*}$outside -min 0.0 [get_ports {clkout_adc clkout_ld clkout_host}]

  # INTERFACE MULTICYCLE PATHS
  # Input registers load on phase_enable[2], three core cycles after the forwarded clock rises,
  # so data launched at that edge has three core cycles to arrive. The hold check stays at the
  # launch edge itself.
  set capture_pins [register_pins [get_fanout -from $capture_ports -endpoints_only -flat] D]
  set_multicycle_path -setup -end 3 -from $capture_ports -to $capture_pins
  set_multicycle_path -hold -end 2 -from $capture_ports -to $capture_pins

  # Output registers load on phase_enable[0], one core cycle after the forwarded clock rises, so
  # their data has three core cycles before the next rising edge, and the hold check is against
  # the rising edge one core cycle before the launch. The testbench asserts in every run that
  # these outputs change only at that core edge.
  set launch_pins [register_pins [get_fanin -to $launch_ports -startpoints_only -flat] CLK]
  set_multicycle_path -setup -start 3 -from $launch_pins -to $launch_ports
  set_multicycle_path -hold -start 3 -from $launch_pins -to $launch_ports

  # RESET
  # rst_n is asynchronous. It is bounded to one core period on the way to every reset pin, and
  # its release is synchronized on chip, so it has no hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]

  # The SPI flops have no reset synchronizer. The interface holds spi_csn high for at least
  # 100 ns after rst_n rises and spi_sck then waits another 25 ns, so their release is bounded
  # to one SPI period instead of one core period.
  set_max_delay $spi_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core.u_spi_shifter.*/RESET_B}]

  # CLOCK DOMAIN CROSSINGS
  # Gray pointers, toggles and resets between clk_core and the read-channel and SPI clocks pass
  # two-flop synchronizers. Each crossing is bounded to one core period so that no Gray bit
  # overtakes another, and has no hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks rc_clk] -to [get_clocks clk_core]   ;# FIFO write pointer, status
  set_false_path -hold -from [get_clocks rc_clk] -to [get_clocks clk_core]                               ;# synchronized
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rc_clk]   ;# FIFO read pointer, read reset
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rc_clk]                               ;# synchronized
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]  ;# request toggle, hold register
  set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]                              ;# synchronized
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]  ;# read word for spi_miso
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]                              ;# synchronized
}
