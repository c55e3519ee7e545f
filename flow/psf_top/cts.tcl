# Top clock trees from the south-edge pins to the partitions and the top's
# own registers, then timing repair
source [file dirname [info script]]/../common.tcl
source $flow_dir/stages.tcl
source $flow_dir/psf_top/setup.tcl

load_stage_corners place
set_signal_layers
set_dont_use $dont_use_cells

# scan enable
# The layout constraints leave scan_en free, so it is buffered like any
# other high-fanout input before the tree is built.
estimate_parasitics -placement
repair_design

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, so a leaf buffer
# drives at most 8 sinks. A fixed distance between buffers is left out:
# at the router's least of 40 rows it tripled the depth of the tree. The
# partitions' clock pins are balanced by the tree latency of their timing
# views.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster -max_skew 0.3
read_constraints_after_tree

# top registers against the partitions' registers
# The tree builder balances the top's registers with the partitions' latest
# clock tree path, which leaves them some 0.4 ns behind the partitions' mean
# register latency and spends the flat skew budget. Buffers in the chain
# that feeds the top's registers alone are taken out until the top's mean
# register arrival comes within 0.1 ns of the partitions'.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set file [open $::env(PART_LATENCY)]
set part_latency [string trim [read $file]]
close $file
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set top_registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master ne "psf_part" && ![string match RM_IHPSG13_* $master]} {
    lappend top_registers $pin
  }
}
set target [expr {[mean_arrival [get_pins u_part*/clk]] + $part_latency}]

# The chain is the run of single-load buffers that every top register's
# branch passes and no partition's does.
set block [ord::get_db_block]
set part_branches {}
foreach part [get_pins u_part*/clk] {
  set net [[$block findITerm [get_full_name $part]] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    lappend part_branches [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set passes [dict create]
set wide [dict create]
set order {}
foreach pin $top_registers {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      break
    }
    set name [$buffer getName]
    if {![dict exists $passes $name]} {
      lappend order $name
    }
    dict incr passes $name
    if {[llength [$net getITerms]] != 2} {
      dict set wide $name 1
    }
    set net [[$buffer findITerm A] getNet]
  }
}
set chain {}
foreach name $order {
  if {[dict get $passes $name] == [llength $top_registers] && ![dict exists $wide $name] && $name ni $part_branches} {
    lappend chain $name
  }
}
set excess [expr {[mean_arrival $top_registers] - $target}]
puts [format "top registers: mean %.3f ns, partitions' registers %.3f ns, %d buffers in the chain" \
  [mean_arrival $top_registers] $target [llength $chain]]
while {$excess > 0.1 && [llength $chain] > 0} {
  set cut [lindex $chain 0]
  set chain [lrange $chain 1 end]
  remove_buffers $cut
  estimate_parasitics -placement
  set excess [expr {[mean_arrival $top_registers] - $target}]
  puts [format "top registers: %s taken out, now %.3f ns behind" $cut $excess]
}

# memory clocks
# Each memory's clock should land 0.2 to 0.4 ns ahead of its registers. The
# window here is narrower, since routing moves the arrivals by some 20 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lead_memory_clocks 0.25 0.35

# timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_area cts
report_stage_timing cts
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
save_stage cts
