# Partition ECO: the routed layout timed on extracted parasitics at the slow
# and fast corners, and repaired in free sites only where something fails
source [file dirname [info script]]/../common.tcl
source $flow_dir/stages.tcl
source $flow_dir/eco_steps.tcl
source $flow_dir/psf_part/setup.tcl

set ::clock_tree_built 1
load_stage_corners route
set_signal_layers
set_layer_adjustments
set_dont_use $dont_use_cells

# timing on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set report [list "$design ECO on route.odb"]
set fails [dict create setup 0 hold 0 limits 0]
foreach corner $repair_corners {
  lassign [corner_findings $corner] setup hold limits line
  lappend report "found $line"
  dict set fails setup [expr {[dict get $fails setup] || $setup}]
  dict set fails hold [expr {[dict get $fails hold] || $hold}]
  dict set fails limits [expr {[dict get $fails limits] || $limits}]
}
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
set failing [dict keys [dict filter $fails value 1]]

# memory clock leads
# A lead past the window is trimmed before anything else, and hold is then
# repaired on the new clock arrivals.
set masters [instance_masters]
set pins [net_pins]
set lead_buffers [trim_memory_leads $lead_min $lead_max sg13g2_buf_1]
if {$lead_buffers} {
  lappend report "memory clock leads: $lead_buffers buffers at memory clock pins"
  lappend failing hold
}

if {![llength $failing]} {
  lappend report "nothing fails, so nothing is changed: eco.odb is the routed layout"
  save_stage eco
} else {
  # repairs
  # Each repair runs only for a check that fails, and hold is repaired to the
  # constraints without the flow's extra margin, so that passing paths get
  # no cells.
  global_route -start_incremental
  if {"limits" in $failing} {
    repair_design
  }
  if {"setup" in $failing} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {"hold" in $failing} {
    repair_timing -hold
  }

  # legal placement of new and resized cells
  set changes [changed_cells $masters]
  place_changed_cells $changes

  # incremental routes of the touched nets
  lassign [clear_touched_wires $pins $changes] touched cleared
  global_route -end_incremental
  detailed_route -output_drc $results/eco_drc.rpt -verbose 1
  check_antennas
  save_stage eco

  lappend report [format "repaired %s: %d cells added, %d resized, %d removed; %d nets touched, %d old wires destroyed" \
    [join $failing {, }] [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes removed]] $touched $cleared]
  dict for {label names} $changes {
    if {[llength $names]} {
      lappend report "$label: [join $names {, }]"
    }
  }
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner $repair_corners {
    lappend report "after [lindex [corner_findings $corner] end]"
  }
}

set file [open $results/eco.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
