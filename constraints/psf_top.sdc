# Top-level constraints shared by every mode, read after the mode's clocks and case analysis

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
set tap [at_mean_arrival tck]

# digitizer ports
set_input_delay {*}$core -max 3.9 [get_ports {dig*_data[*] dig*_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {dig*_data[*] dig*_valid}]
set_output_delay {*}$core -max 3.9 [get_ports dig*_ready]
set_output_delay {*}$core -min 0.0 [get_ports dig*_ready]

# result port
set_output_delay {*}$core -max 3.5 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {res_data[*] res_valid}]
set_input_delay {*}$core -max 3.5 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]

# configuration ring
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in[*] ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in[*] ring_in_valid}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out[*] ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out[*] ring_out_valid}]

# test access port
# trst_n resets the TAP without a synchronizer, so it is timed as a TAP input against tck.
set_input_delay {*}$tap -max 40.0 [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$tap -max 40.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0.0 [get_ports {tdo tdo_en}]

# scan chains
# The top's chains come first, then each partition's; in each group the ring_clk chain is the last.
set part_chains [llength [get_pins {u_part0/scan_in[*]}]]
set top_chains [expr {[llength [get_ports {scan_in[*]}]] - 4 * $part_chains}]
set ring_chains [list [expr {$top_chains - 1}]]
foreach part {0 1 2 3} {
  lappend ring_chains [expr {$top_chains + ($part + 1) * $part_chains - 1}]
}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < $top_chains + 4 * $part_chains} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 4.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4.0 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0.0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 4.0 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0.0 [get_ports $ring_scan_out]

# resets
# rst_n is asserted at once and released through psf_reset_sync, so only its spread to the flops it reaches is bounded.
set_max_delay $reset_spread_ns -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# Each partition synchronizes rst_n itself and spends up to 1 ns of the spread behind its pin, so the
# top keeps the rest up to that pin.
set_max_delay [expr {$reset_spread_ns - 1.0}] -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_part*/rst_n}]
# ring_rst_n is released through its own psf_reset_sync in the ring_clk domain, so it gets the same kind of bound.
set_max_delay $ring_reset_spread_ns -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports ring_rst_n]
# Each partition synchronizes ring_rst_n itself, with the same 1 ns kept for it behind its pin.
set_max_delay [expr {$ring_reset_spread_ns - 1.0}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_part*/ring_rst_n}]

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

# memory self-test control
# RUN crosses from tck into clk through psf_sync, bounded to one clk period.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Done crosses into tck through psf_sync, and the fail bits are captured only once it is seen there.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
