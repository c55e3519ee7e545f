# Flat timing of the whole top at one corner: the top's and the partitions'
# routed netlists with their own parasitics at that corner, every mode in turn
source [file dirname [info script]]/common.tcl

read_physical_views
read_timing_views $corner
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier psf_top

# parasitics
# Each partition instance takes the partition's own extraction.
read_spef $::env(TOP_SPEF)
foreach part {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $part $::env(PART_SPEF)
}

set ::clock_tree_built 1
set out [open $::env(FLAT_REPORT) w]
foreach mode $::env(MODES) {
  read_sdc constraints/psf_top_$mode.sdc
  set_propagated_clock [all_clocks]
  puts $out [format "timing %s %s setup_wns %.4f setup_tns %.4f hold_wns %.4f hold_tns %.4f" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $::env(FLAT_REPORT).$mode.max
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $::env(FLAT_REPORT).$mode.min

  # clock sinks
  # Every register and memory clock pin of clk, with its late and early
  # arrival and its slew, once for the functional mode.
  if {$mode ne "func"} {
    continue
  }
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts $out [format "sink clk %s %s %.4f %.4f %.4f" $name $master \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max]]
  }
  foreach pin [get_pins -hierarchical */A_CLK] {
    set name [get_full_name $pin]
    # first registers behind the read data
    set loads {}
    foreach endpoint [get_fanout -from [get_pins [file dirname $name]/A_DOUT*] -endpoints_only -flat] {
      lappend loads [get_full_name $endpoint]
    }
    puts $out "memory_loads $name [llength $loads] [join $loads { }]"
  }
}
close $out
