# CLOCKS
# The tester drives every clock pin with one 20 MHz waveform. meas_clk is no shift clock, because
# its divider register is on a chain.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name l1_rxclk -period 50.0 [get_ports l1_rxclk]
create_clock -name l2_rxclk -period 50.0 [get_ports l2_rxclk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
set_case_analysis 1 [get_ports test_mode]   ;# shift mode: reset synchronizers and clock gates bypassed
set_case_analysis 1 [get_ports scan_en]     ;# shift mode: scan muxes select the chain

# FUNCTIONAL DATA INPUTS
# With scan_en at 1 every scan flop loads SCD (next state SCE*SCD + SCE'*D in the kit's Liberty), but the
# Liberty's setup and hold checks on D carry no condition on SCE, so the timer would still check hold on each
# functional path into D, the crossings between the four clocks too. Those paths load nothing in shift mode, so
# their hold is false here; setup stays, which bounds the crossings. The chains run into SCD and stay timed, and the
# scan shift simulation flushes every chain.
# The synthesized netlist has no scan flops yet.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $scan_flops] > 0} {
  # functional D inputs load nothing while scan_en is 1; paths from input ports keep their hold check
  set_false_path -hold -from [all_registers -clock_pins] \
    -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# TESTER DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# LANE INPUTS
set_input_delay -clock l1_rxclk -max 10.0 [get_ports {l1_data[*]}]
set_input_delay -clock l1_rxclk -min 0.0 [get_ports {l1_data[*]}]
set_input_delay -clock l2_rxclk -max 10.0 [get_ports {l2_data[*]}]
set_input_delay -clock l2_rxclk -min 0.0 [get_ports {l2_data[*]}]

# RING PORTS
set_input_delay -clock ring_clk -max 10.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 10.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# RESET INPUTS
# In shift mode the pins drive the register resets directly, and the tester holds them on its clock.
set reset_pins [get_ports {core_rst_n l1_rst_n l2_rst_n ring_rst_n}]
set_input_delay -clock core_clk -max 10.0 $reset_pins
set_input_delay -clock core_clk -min 0.0 $reset_pins

# SCAN AND MEASUREMENT PORTS
set_input_delay -clock core_clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set core_outputs [get_ports {scan_out[*] meas_clk meas_data[*] meas_frame}]
set_output_delay -clock core_clk -max 10.0 $core_outputs
set_output_delay -clock core_clk -min 0.0 $core_outputs
