# Top routing: partition pin diodes, global route, antenna repair, decap,
# detailed route
source [file dirname [info script]]/../common.tcl
source $flow_dir/stages.tcl
source $flow_dir/psf_top/setup.tcl

set ::clock_tree_built 1
load_stage_corners cts
set_signal_layers
set_layer_adjustments
foreach {layer margin} $layer_margins {
  set_global_routing_layer_adjustment $layer $margin
}
set_dont_use $dont_use_cells

# pins off the supply stacks
# The rails' via stacks up to the TopMetal1 straps reach Metal4 at the
# south edge, where they short the pins placed under those straps. Such a
# pin moves along the edge to the nearest free track.
set block [ord::get_db_block]
set straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] <= 0} {
        lappend straps [list [expr {[$box xMin] - $pin_clearance}] [expr {[$box xMax] + $pin_clearance}]]
      }
    }
  }
}
set taken {}
set moving {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "Metal4" || [$box yMin] > 0} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set blocked 0
      foreach strap $straps {
        if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
          set blocked 1
        }
      }
      if {$blocked} {
        lappend moving [list [$bterm getName] $x]
      } else {
        lappend taken $x
      }
    }
  }
}
proc free_edge_place {x straps taken} {
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x + $step * 480}] [expr {$x - $step * 480}]] {
      set clear 1
      foreach strap $straps {
        if {$candidate >= [lindex $strap 0] && $candidate <= [lindex $strap 1]} {
          set clear 0
        }
      }
      foreach other $taken {
        if {abs($candidate - $other) < 960} {
          set clear 0
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "no free place on the south edge near [expr {$x / 1000.0}] um"
}
foreach item $moving {
  lassign $item name x
  set place [free_edge_place $x $straps $taken]
  lappend taken $place
  place_pin -pin_name $name -layer Metal4 -location [list [expr {$place / 1000.0}] 0] -force_to_die_boundary
}
puts "route: [llength $moving] south pins moved off the supply stacks"

# partition pin diodes
# The partitions' abstracts carry no antenna values, so the router can't
# see the charge on wires across their edges. A diode goes beside each
# partition input and beside each gate that a partition output drives.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach part [block_instances] {
  if {[[$part getMaster] getName] ne "psf_part"} {
    continue
  }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set places {}
    if {[$iterm getIoType] eq "INPUT"} {
      lappend places [$iterm getBBox]
    } else {
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock]} {
          lappend places [$load getBBox]
        }
      }
    }
    foreach box $places {
      set diode [odb::dbInst_create $block $diode_master antenna_part_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "route: $diodes diodes at partition pins"
set_supply_connections
detailed_placement
check_placement

# global route
# Overflow stops the stage here, ahead of the detailed route.
global_route -congestion_report_file $results/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# antennas
repair_antennas $diode_cell -ratio_margin 30
check_antennas

# timing repair on the global routes
# Legalizing the repair costs some hold at the fast corner, so hold is
# repaired again on the updated routes.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# memory clocks on the global routes
# The leads are measured again on the routes' parasitics, which move them by
# up to 0.1 ns from the estimates behind the tree.
estimate_parasitics -global_routing
global_route -start_incremental
lead_memory_clocks 0.25 0.35 -global_routing
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing global_route_repaired
report_wire_length -global_route -summary

# decap
# Decap goes into the free sites now, after the last legal placement, and
# is joined to the supplies before the detailed route.
set decap [insert_decap_share $decap_share]
if {$decap < $decap_share} {
  puts [format "route: warning: decap only %.2f%% of the rows" [expr {100.0 * $decap}]]
}

# detailed route
detailed_route -output_drc $results/route_drc.rpt -verbose 1
check_antennas
report_wire_length -detailed_route -summary

report_stage_area route
save_stage route

# Extraction drops the router's patches, so it comes after the database is
# written.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing route
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
