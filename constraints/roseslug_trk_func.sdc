# CLOCKS
create_clock -name core_clk -period 7.299 [get_ports core_clk]
create_clock -name l1_rxclk -period 16.667 [get_ports l1_rxclk]
create_clock -name l2_rxclk -period 16.667 [get_ports l2_rxclk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# The divided clock is defined on the buffer after the divider register, because the tree builder
# stops on a generated clock at a register output.
create_generated_clock -name meas_clk_div -source [get_ports core_clk] -divide_by 4 \
  [get_pins u_core.u_meas_port.u_meas_clk_gate/X]
create_generated_clock -name meas_clk -source [get_pins u_core.u_meas_port.u_meas_clk_gate/X] \
  -master_clock meas_clk_div -combinational [get_ports meas_clk]

set_clock_uncertainty -setup 0.219 [get_clocks {core_clk meas_clk_div meas_clk}]
set_clock_uncertainty -setup 0.5 [get_clocks {l1_rxclk l2_rxclk}]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
set_case_analysis 0 [get_ports test_mode]   ;# functional mode: reset synchronizers and clock gates not bypassed
set_case_analysis 0 [get_ports scan_en]     ;# functional mode: scan muxes select the functional data

# BOARD DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# LANE INPUTS
# Data are valid from 1.5 ns after the rising lane clock edge to 1.0 ns before the next one. The
# FIFO captures on the falling edge through the inverted clock, which the timer sees by itself, so
# the delays stay on the rising edge that launches the data.
set_input_delay -clock l1_rxclk -max 1.5 [get_ports {l1_data[*]}]
set_input_delay -clock l1_rxclk -min -1.0 [get_ports {l1_data[*]}]
set_input_delay -clock l2_rxclk -max 1.5 [get_ports {l2_data[*]}]
set_input_delay -clock l2_rxclk -min -1.0 [get_ports {l2_data[*]}]

# MEASUREMENT PORT
# Each byte must change within 1.0 ns of the meas_clk edge that it goes with, at the pads, on both edges.
set meas_outputs [get_ports {meas_data[*] meas_frame}]
set_output_delay -clock meas_clk -max -1.0 $meas_outputs
set_output_delay -clock meas_clk -max -1.0 -clock_fall -add_delay $meas_outputs
set_output_delay -clock meas_clk -min 1.0 -add_delay $meas_outputs
set_output_delay -clock meas_clk -min 1.0 -clock_fall -add_delay $meas_outputs

# The forwarded clock and its data leave on the same core_clk edge, so setup is checked against
# that edge rather than the next meas_clk edge (counted in core_clk periods at the launch).
set_multicycle_path 0 -setup -start -to $meas_outputs

# Hold follows the setup edge back, so both sides of the window are checked on the same edge.
set_multicycle_path -1 -hold -start -to $meas_outputs

# RING PORTS
set_input_delay -clock ring_clk -max 45.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 40.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# SCAN PORTS
set_input_delay -clock core_clk -max 2.92 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 2.92 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# Chains that start in the ring node (stitching orders the chains by place)
# take scan_in, whose delay counts from core_clk, into a ring_clk register,
# so those links are bounded as crossings, as the partition's scan inputs are.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks ring_clk]

# Scan enable gates every chain's end in functional mode, so the scan outputs
# hold low there (the bench checks it in every functional run), and no path to
# them is timed in this mode.
set_false_path -to [get_ports {scan_out[*]}]

# SCAN DATA CROSSINGS
# Scan enable is held at 0 here, so no flop takes its scan data, but a chain
# passes from one clock to the next through a lockup latch, and each link
# behind a latch is bounded as a crossing; hold on it is checked in shift
# mode. The latches exist once the flow has stitched the chains.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups] > 0} {
  set_max_delay 7.299 -ignore_clock_latency -through $lockups
  set_false_path -hold -through $lockups
}

# RESET INPUTS
# The reset pins are asserted asynchronously and reach only reset synchronizers in functional mode,
# so they are bounded like a crossing instead of timed against a clock.
set reset_pins [get_ports {core_rst_n l1_rst_n l2_rst_n ring_rst_n}]
set_max_delay 7.299 -ignore_clock_latency -from $reset_pins

# The synchronizers take the release on their own clock, so the pins have no hold requirement.
set_false_path -hold -from $reset_pins

# LANE FIFO CROSSINGS
# Each crossing is named by its synchronizer's first stage or its capture register, whose names
# come from the RTL hierarchy, and by the clock that launches it.
foreach lane {l1 l2} {
  set capture u_core.u_${lane}_capture

  # The Gray write pointer changes one bit per write, so a core period would do for its skew. Its path
  # adds to the sample latency, though, which has only 6.27 ns beyond the plan's 10.14 cycles for this
  # path, the lane tree (3.5 ns) and the core skew (0.7 ns), so it is held to 1.5 ns.
  set_max_delay 1.5 -ignore_clock_latency -from [get_clocks ${lane}_rxclk] \
    -to [get_cells $capture.u_write_ptr_sync.stage1*]

  # Hold is not checked between the unrelated lane and core clocks on the write pointer.
  set_false_path -hold -from [get_clocks ${lane}_rxclk] -to [get_cells $capture.u_write_ptr_sync.stage1*]

  # The Gray read pointer returns to the lane side under the same rule.
  set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_cells $capture.u_read_ptr_sync.stage1*]

  # Hold is not checked between the unrelated core and lane clocks on the read pointer.
  set_false_path -hold -from [get_clocks core_clk] -to [get_cells $capture.u_read_ptr_sync.stage1*]

  # A FIFO word is read at least two core edges after its write pointer was synchronized, so a
  # bound of one core period keeps it settled before the read.
  set_max_delay 7.299 -ignore_clock_latency -from [get_clocks ${lane}_rxclk] -to [get_cells $capture.read_data*]

  # FIFO words are held while they are read, so no hold check applies across the clocks.
  set_false_path -hold -from [get_clocks ${lane}_rxclk] -to [get_cells $capture.read_data*]
}

# RING ACCESS CROSSINGS
set node u_core.u_ring_node

# The ring request is a level that passes a two-stage synchronizer into core_clk.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells $node.u_request_sync.stage1*]

# Hold is not checked between the unrelated ring and core clocks on the request.
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells $node.u_request_sync.stage1*]

# The acknowledge returns through a two-stage synchronizer into ring_clk.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells $node.u_acknowledge_sync.stage1*]

# Hold is not checked between the unrelated core and ring clocks on the acknowledge.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells $node.u_acknowledge_sync.stage1*]

# The core side's running flag reaches the ring side through its own synchronizer.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells $node.u_core_running_sync.stage1*]

# Hold is not checked between the unrelated core and ring clocks on the running flag.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells $node.u_core_running_sync.stage1*]

# Address, data and direction are held from before the request rises until the acknowledge has
# returned to idle, so the core registers that use them see settled values. Synthesis names these
# registers after the access outputs that they drive.
set_max_delay 7.299 -ignore_clock_latency -from [get_cells $node.access_*] -to [get_clocks core_clk]

# The held request does not change while the core side uses it, so no hold check applies.
set_false_path -hold -from [get_cells $node.access_*] -to [get_clocks core_clk]

# The response is written with the acknowledge and not again until the ring side has loaded it and
# withdrawn the request. It has no reset, and the ring side stops loading it within the core reset.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells $node.transmit*]

# The held response does not change while the ring side loads it, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells $node.transmit*]
