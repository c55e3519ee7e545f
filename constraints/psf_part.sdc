# Partition constraints shared by every mode, read after the mode's clocks and case analysis

# clock uncertainty
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# digitizer windows
# The top's 3.9 ns digitizer budget plus 0.4 ns for its port buffer and the wire across the north band.
set_input_delay {*}$core -max 4.3 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$core -max 4.3 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# results toward the merger
# The top's edge register for this partition sits across the south edge, and its wire takes at most half the cycle.
set_output_delay {*}$core -max 4.0 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {out_data[*] out_valid}]
set_input_delay {*}$core -max 4.0 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]

# memory self-test
# bist_run is registered at the south edge, and the top's synchronizer sits mid-die in the south strip.
set_input_delay {*}$core -max 4.0 [get_ports bist_run]
set_input_delay {*}$core -min 0.0 [get_ports bist_run]
set_output_delay {*}$core -max 4.0 [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_done bist_fail[*]}]

# partition number
# The top ties it with tie cells beside the partition's south pins, so no
# clocked path ends here and 2 ns is ample. With the gated branches of the
# clock tree, its 4 ns edge budget counted from the later mean arrival left
# too little for the node compare into ring_clk under the crossing's
# absolute 7.8 ns bound.
set_input_delay {*}$core -max 2.0 [get_ports {part_id[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {part_id[*]}]

# configuration ring
# Every node registers the stream, so two neighbouring nodes keep 16 ns each, as at the top's ring pins,
# and leave 8 ns of the ring period for the wire between them.
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in[*] ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in[*] ring_in_valid}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out[*] ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out[*] ring_out_valid}]

# scan chains
# The core chains come first and the ring_clk chain last, each timed against its own clock.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4.0 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring -min 0.0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max 4.0 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0.0 [get_ports "scan_out\[$ring_chain\]"]

# resets
# rst_n is asserted at once and released through psf_reset_sync, so only its spread to the flops it reaches is bounded.
set_max_delay $reset_spread_ns -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is released through its own psf_reset_sync in the ring_clk domain, so it gets the same kind of bound.
set_max_delay $ring_reset_spread_ns -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports ring_rst_n]

# ring node handshake
# Requests and held frames cross from ring_clk into clk through psf_sync, and the held data must settle
# within one clk period so that it is stable before the synchronized request is seen.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge, core_ready and read data cross back the same way, bounded to one clk period as well.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
