set sample_inputs [get_ports {smp_data[*] smp_sync}]
set symbol_outputs [get_ports {sym_data[*] sym_valid sym_carrier agc_rf[*] agc_if[*] sts_lock[*] sts_irq}]
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set status_outputs [get_ports {spi_miso test_bist_fail}]

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# sample clock
create_clock -name smp_clk -period 38.10 [get_ports smp_clk]

# test clock
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

# symbol clock
# defined at the buffer after the divider flop, since a clock on the flop's own output stops the tree builder
create_generated_clock -name sym_clk_div -source [get_ports core_clk] -divide_by 4 [get_pins u_core.u_sym_clk_buf.u_cell/X]
create_generated_clock -name sym_clk -source [get_pins u_core.u_sym_clk_buf.u_cell/X] -divide_by 1 [get_ports sym_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode pins
# test_mode selects core_clk at u_smp_clk_mux and bypasses the reset synchronizers, test_scan_en turns every flop to shift
set_case_analysis $test_level [get_ports {test_mode test_scan_en}]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# sample port
if {$mode ne "shift"} {
  set_input_delay -clock smp_clk -max 8.0 $sample_inputs
  set_input_delay -clock smp_clk -min 0.0 $sample_inputs
  set_input_delay -clock smp_clk -clock_fall -max 8.0 -add_delay $sample_inputs
  set_input_delay -clock smp_clk -clock_fall -min 0.0 -add_delay $sample_inputs
} else {
  set_input_delay -clock core_clk -max 10.0 $sample_inputs
  set_input_delay -clock core_clk -min 0.0 $sample_inputs
}

# symbol port
if {$mode ne "shift"} {
  set_output_delay -clock sym_clk -max 14.0 $symbol_outputs
  set_output_delay -clock sym_clk -min 0.0 $symbol_outputs
  # the output registers load one core cycle after the edge that raises sym_clk, which leaves three core cycles to the next rising edge
  set_multicycle_path -setup -start 3 -from [get_clocks core_clk] -to $symbol_outputs
  # the hold check moves back with the setup edge, to the sym_clk edge one core cycle before the launch
  # With 2, the check stood at the edge that raises sym_clk and read a launch there, which never happens.
  set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to $symbol_outputs
} else {
  set_output_delay -clock core_clk -max 10.0 $symbol_outputs
  set_output_delay -clock core_clk -min 0.0 $symbol_outputs
}

# test access port
# tms and tdi change after the falling edge of tck, and tdo is launched on it
set_input_delay -clock jtag_tck -clock_fall -max 10.0 $jtag_inputs
set_input_delay -clock jtag_tck -clock_fall -min 0.0 $jtag_inputs
set_output_delay -clock jtag_tck -max 10.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]

# status outputs
set_output_delay -clock core_clk -max 0.0 $status_outputs
set_output_delay -clock core_clk -min 0.0 $status_outputs
# test_bist_fail is a static flag, so it needs no next core edge
set_max_delay -ignore_clock_latency 15.0 -to [get_ports test_bist_fail]

# spi port
# The pins are oversampled through synchronizers on core_clk.  A pin change is sampled up to one core period after
# it reaches the first stage, and spi_miso loads two core edges later, so the three periods take 26.085 ns of the
# interface's 40 ns and leave 13.9 ns to these two bounds.  Both count the clock latency from the core_clk pin, so
# that the skew between the first stage and the spi_miso register is held as well.
# The input bound names the first stages, because without an end point it also timed each pin to its own bond pad,
# which the hand-off netlist does not hold.
set spi_first_stages [get_pins u_core.u_regs.u_pin_sync.sync_stage1*/D]
set_max_delay 2.4 -from $spi_inputs -to $spi_first_stages
set_false_path -hold -from $spi_inputs
set_max_delay 11.5 -to [get_ports spi_miso]

# resets
# they assert asynchronously and release through synchronizers
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {core_rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {core_rst_n jtag_trst_n}]

# sample fifo
# gray pointers and restart handshakes go through synchronizers, and the fifo words are read only after the pointer has passed one
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks smp_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks core_clk] -to [get_clocks smp_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
}

# test access port to the core
# bist requests and results cross through synchronizers and are held while the other side reads them
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]
