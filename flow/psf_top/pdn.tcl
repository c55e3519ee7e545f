# Top power grid: TopMetal2 over the whole die, TopMetal1 and Metal1 rails
# in the top's rows, Metal5 over u_rbuf, and taps on the long edges
source [file dirname [info script]]/../common.tcl
source $flow_dir/psf_top/setup.tcl

load_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# core grid
# TopMetal1 pairs repeat a whole number of times per partition pitch, so
# that one pair runs up each channel between partitions. Those pairs join
# the TopMetal2 straps over the partitions to the ones over the south strip
# and the north band, which the partitions would otherwise cut apart.
set parts {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq "psf_part"} {
    lappend parts $inst
  }
}
set part_box [[lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $parts] 0] getBBox]
set part_width [expr {[$part_box dx] / double($dbu)}]
set part_top [expr {[$part_box yMax] / double($dbu)}]
set part_pitch [expr {$part_width + $plan(channel)}]
set rail_strap_count [expr {round($part_pitch / 50.4)}]
set rail_strap_pitch [expr {round($part_pitch / $rail_strap_count * 100.0) / 100.0}]
set channel_centre [expr {$part_width + $plan(channel) / 2.0}]
set rail_strap_offset [expr {fmod($channel_centre - ($rail_strap_width + $rail_strap_spacing) / 2.0, \
  $rail_strap_pitch)}]

# The first TopMetal2 pair lies in the access band under u_rbuf.
set main_count [expr {int(floor(($part_top - 2 * $strap_width - $strap_spacing - 4.0) / $strap_pitch)) + 1}]

# edge buses
# Top TopMetal1 can't enter a partition, so without these buses the current
# from the taps reached the partitions' pins only through the three
# channels (1.8% drop). A ground bus lies across the partitions' south edge
# and a supply bus across their north edge, each on the top's TopMetal1
# ends and on the partitions' pins at once. The supply bus is also the
# supply taps' north strap, and a narrow ground strap above it at the die
# edge carries the north ground taps. pdngen wants each strap's offset plus
# its width inside the core, which sets the north straps' sizes.
set part_bottom [expr {[$part_box yMin] / double($dbu)}]
set ground_bus_centre [expr {$part_bottom - 7.0}]
set north_ground_centre [expr {$die_height - 2.44}]
set supply_bus_top [expr {$north_ground_centre - $north_ground_width / 2.0 - 5.1}]
set supply_bus_centre [expr {$supply_bus_top - $supply_bus_width / 2.0}]

set below [expr {$part_bottom - ($ground_bus_centre - $ground_bus_width / 2.0)}]
set above [expr {$ground_bus_centre + $ground_bus_width / 2.0 - $part_bottom}]
set next_strap [expr {4.0 - $strap_width / 2.0 + ceil($part_bottom / $strap_pitch) * $strap_pitch}]
if {$below < 12.0 || $above < 5.0 || $next_strap - ($ground_bus_centre + $ground_bus_width / 2.0) < 5.0} {
  error "ground bus at $ground_bus_centre um does not fit the partitions' south edge"
}
if {$part_top - ($supply_bus_centre - $supply_bus_width / 2.0) < 5.0 || $supply_bus_top - $part_top < 5.0} {
  error "supply bus at $supply_bus_centre um does not fit the partitions' north edge"
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $rail_strap_width -spacing $rail_strap_spacing \
  -pitch $rail_strap_pitch -offset $rail_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 4.0 -number_of_straps $main_count
add_pdn_stripe -grid core -layer TopMetal2 -width $ground_bus_width -pitch $die_height \
  -offset $ground_bus_centre -number_of_straps 1 -nets VSS
add_pdn_stripe -grid core -layer TopMetal2 -width $supply_bus_width -pitch $die_height \
  -offset $supply_bus_centre -number_of_straps 1 -nets VDD
add_pdn_stripe -grid core -layer TopMetal2 -width $north_ground_width -pitch $die_height \
  -offset $north_ground_centre -number_of_straps 1 -nets VSS
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# result buffer
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.32 -offset 5.04
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# partitions
# Their TopMetal1 straps are their supply pins, joined by vias from the
# TopMetal2 straps that cross them.
define_pdn_grid -name partitions -macro -cells {psf_part} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# band mouths beside u_rbuf
# Nearly all of u_rbuf's pin nets enter its access band from the result FIFO
# and self-test logic east of it, and the gap above it is crowded at its west
# end. The rail stacks under the TopMetal1 pairs at those two mouths took
# Metal3 and Metal5 tracks where the bands are full, and global routing
# overflowed there. They are removed within 60 um of the two ends, and the
# rails there are fed from the next pairs along.
set rbuf_box [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist u_rbuf] getBBox]
set mouths [list \
  [list [expr {[$rbuf_box xMax] - $mouth_reach}] 0 [expr {[$rbuf_box xMax] + $mouth_reach}] [$rbuf_box yMin]] \
  [list [expr {[$rbuf_box xMin] - $mouth_reach}] [$rbuf_box yMax] [expr {[$rbuf_box xMin] + $mouth_reach}] \
    [$part_box yMin]]]
set stack_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set removed 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $stack_layers} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ni [lrange $stack_layers 1 end]} {
        continue
      }
      foreach mouth $mouths {
        lassign $mouth x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed rail stack shapes removed at the mouths of u_rbuf's bands"

# supply taps
# Each rail is fed at three points on each long edge, at one sixth, one
# half and five sixths of the width, on the TopMetal2 strap of its net
# nearest to that edge.
set layer [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box dx] > [$box dy]} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  set south [lindex [lsort -integer -index 0 $straps] 0]
  set north [lindex [lsort -integer -index 0 $straps] end]
  foreach strap [list $south $north] {
    lassign $strap y1 y2 x1 x2
    foreach share {1 3 5} {
      set centre [expr {round($die_width * $share / 6.0 * $dbu)}]
      set half [expr {round($tap_length / 2.0 * $dbu)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$centre - $half}] $y1 [expr {$centre + $half}] $y2
      $pin setPlacementStatus FIRM
    }
  }
  puts "taps: $net_name on straps at y [expr {[lindex $south 0] / 1000.0}] and [expr {[lindex $north 0] / 1000.0}] um"
}

report_stage_area pdn
save_stage pdn
