source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 7.299 [get_ports core_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.219 [get_clocks core_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
set_case_analysis 0 [get_ports test_mode]   ;# functional mode: clock gates not bypassed
set_case_analysis 0 [get_ports scan_en]     ;# functional mode: scan muxes select the functional data

# DRIVERS AND LOADS
# A timing view written with a driving cell on a clock pin counts that cell
# into every arc, so the session that writes the views sets the clock pins'
# drive back to zero after reading this file.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# Port delays count from the mean clock arrival at the partition's registers.
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# SAMPLE, BIAS AND READY INPUTS
# One top register drives each of these nets to all four partitions, about
# 2.2 mm to the farthest one. They get 4.5 ns of the period, and the port
# register behind each pin has the remaining 2.58 ns.
set top_inputs [get_ports {sample_* bias_* result_ready}]
set_input_delay {*}$core -max 4.5 $top_inputs
set_input_delay {*}$core -min 0.0 $top_inputs

# RESULT OUTPUTS
# The top's intake takes 5.0 ns for the wire across the spine and the
# handshake logic in front of its registers, and the partition's output
# registers have the remaining 2.08 ns.
set results [get_ports {result_data[*] result_valid result_last}]
set_output_delay {*}$core -max 5.0 $results
set_output_delay {*}$core -min 0.0 $results

# RESETS
# The top releases both resets from a register on their own clocks, so they
# are timed as inputs. Core reset also opens the channels' clock gates, whose
# clock arrives about 1 ns ahead of the registers, so it gets 2.5 ns outside
# and leaves 4.58 ns for its tree and the gates' enables.
set_input_delay {*}$core -max 2.5 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring -max 40.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

# RING
# Nodes launch on the falling edge and capture on the rising one, which leaves
# half a period per hop: 17 ns in the sending partition, 13 ns between the
# blocks and 17 ns in the receiving one, with 3 ns of uncertainty.
set_input_delay {*}$ring -clock_fall -max 30.0 [get_ports ring_in]
set_input_delay {*}$ring -clock_fall -min 0.0 [get_ports ring_in]
set_output_delay {*}$ring -max 30.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# SCAN PORTS
set_input_delay {*}$core -max 2.92 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2.92 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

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

# The partition's first chain starts on ring_clk, right behind scan_in[0],
# whose delay counts from core_clk, so the scan inputs are bounded the same way.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# NCO TWO-CYCLE PATHS
# The NCO phase, word and triple registers, and what they feed that is clocked
# only by a sample or at a phase capture.
set nco_starts [get_cells {
  g_channel*/u_carrier_*/phase* g_channel*/u_carrier_*/freq* g_channel*/u_carrier_*/triple*
  g_channel*/u_code_nco_*/phase* g_channel*/u_code_nco_*/freq*
}]
set nco_ends [get_cells {
  g_channel*/u_carrier_*/phase* g_channel*/u_carrier_*/triple* g_channel*/u_code_nco_*/phase*
  g_channel*/u_code_sat/state* g_channel*/u_code_sat/chip* g_channel*/u_code_sat/half*
  g_channel*/u_code_sat/prompt* g_channel*/u_code_sat/late*
  g_channel*/u_code_tone/state* g_channel*/u_code_tone/chip* g_channel*/u_code_tone/half*
  g_channel*/u_code_tone/prompt* g_channel*/u_code_tone/late*
  g_channel*/u_capture/word3_phases* g_channel*/u_capture/word4_phases*
}]

# Samples reach a channel only in even cycles, so at least two cycles apart, and
# the loop filter loads a channel's words only in an even cycle. The NCO phases
# and the code generators are clocked only by a sample, and the captured phase
# fields only in a cycle that follows neither a sample nor, within three cycles,
# a word load, so their inputs from the NCO registers hold for two cycles before
# each capture. Assertions in the channel check each premise in every
# simulation: no sample in the cycle after a sample or a word load, no phase
# capture in the cycle after a sample or within three cycles after a load.
set_multicycle_path -setup 2 -from $nco_starts -to $nco_ends

# Hold stays at the launching edge, as for any one-cycle path.
set_multicycle_path -hold 1 -from $nco_starts -to $nco_ends

# RING ACCESS CROSSINGS
# Each crossing is named by its synchronizer's first stage or its capture
# registers, whose names come from the RTL hierarchy, and by the clock that
# launches it.
set node u_ring_node

# The ring request is a level that passes a two-stage synchronizer into core_clk.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells $node/u_request_sync/stage1*]

# Hold is not checked between the unrelated ring and core clocks on the request.
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells $node/u_request_sync/stage1*]

# The acknowledge returns through a two-stage synchronizer into ring_clk.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells $node/u_acknowledge_sync/stage1*]

# Hold is not checked between the unrelated core and ring clocks on the acknowledge.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells $node/u_acknowledge_sync/stage1*]

# The core side's running flag reaches the ring side through its own synchronizer.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells $node/u_core_running_sync/stage1*]

# Hold is not checked between the unrelated core and ring clocks on the running flag.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells $node/u_core_running_sync/stage1*]

# Address, data and direction are held from before the request rises until the
# acknowledge has returned to idle, so the core side, slot table included, sees
# settled values. Synthesis names these registers after the access outputs that
# they drive.
set_max_delay 7.299 -ignore_clock_latency -from [get_cells $node/access_*] -to [get_clocks core_clk]

# The held request does not change while the core side uses it, so no hold check applies.
set_false_path -hold -from [get_cells $node/access_*] -to [get_clocks core_clk]

# The response is loaded with the acknowledge and held until the ring side has sent it.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells $node/send_shift*]

# The held response does not change while the ring side loads it, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells $node/send_shift*]
