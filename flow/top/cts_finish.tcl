source [file join [file dirname [info script]] pad_inputs.tcl]

# Functional hold from the scan inputs is the same as in shift mode, so the
# scan inputs get their delay here, ahead of the flow's repair.
match_ring_clocks
delay_pad_inputs [get_ports {scan_in[*]}]
detailed_placement -max_displacement {500 100}
