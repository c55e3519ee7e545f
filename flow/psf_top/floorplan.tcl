# Top floorplan: partitions in a row under the north band, u_rbuf and the
# top logic in the south strip, pins over their partitions
source [file dirname [info script]]/../common.tcl
source $flow_dir/scan.tcl
source $flow_dir/psf_top/setup.tcl

load_netlist

# outline
# The die is four partitions and three channels wide and half as tall. What
# is left under the partitions and the north band is the south strip.
set parts {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq "psf_part"} {
    lappend parts $inst
  }
}
if {[llength $parts] != $plan(partitions)} {
  error "expected $plan(partitions) partitions, found [llength $parts]"
}

# Each partition takes the slot of the digitizer port that feeds it, found
# from the port on the net of its in_valid pin.
foreach inst $parts {
  set net [[$inst findITerm in_valid] getNet]
  set slot ""
  foreach bterm [$net getBTerms] {
    regexp {^dig([0-9]+)_valid$} [$bterm getName] -> slot
  }
  if {$slot eq "" || [info exists slot_of($slot)]} {
    error "no digitizer port of its own feeds [$inst getName]"
  }
  set slot_of($slot) $inst
}
set part_master [[lindex $parts 0] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set die_width [expr {$plan(partitions) * $part_width + ($plan(partitions) - 1) * $plan(channel)}]
set die_height [snap [expr {$die_width / 2.0}] $row_height]
set part_y [expr {$die_height - $plan(north_band) - $part_height}]
puts [format "die %.2f x %.2f um (aspect %.3f), south strip %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $part_y]
set rbuf_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight] / double($dbu)}]
if {$part_y < $plan(rbuf_access) + $rbuf_height + $plan(rbuf_gap)} {
  error "south strip of $part_y um is too low for u_rbuf and its access band"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
make_signal_tracks

# partitions
for {set k 0} {$k < $plan(partitions)} {incr k} {
  set inst $slot_of($k)
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [expr {$k * ($part_width + $plan(channel))}] $part_y]
  $inst setPlacementStatus FIRM
}

# result buffer
# u_rbuf faces south toward its access band and straddles the channel
# between u_part0 and u_part1, so no partition's clock pin is above it.
set rbuf [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist u_rbuf]
set rbuf_width [expr {[[$rbuf getMaster] getWidth] / double($dbu)}]
set rbuf_x [snap [expr {$part_width + $plan(channel) / 2.0 - $rbuf_width / 2.0}] $site_width]
place_macro -macro_name [$rbuf getName] -orientation R0 -exact \
  -location [list $rbuf_x $plan(rbuf_access)]
$rbuf setPlacementStatus FIRM

# keep-outs
# Rows stop one row short of every block. The channels between partitions
# lose their rows altogether and stay plain.
add_halo $rbuf [list $halo_x $halo_y $halo_x $halo_y]
foreach inst $parts {
  add_halo $inst [list $halo_x $halo_y $halo_x $halo_y]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# rows where the top's logic belongs
# The top keeps rows only where its cells have a reason to be, sized from
# the netlist to the starting utilization of the plan:
#  - a south-edge band of two rows along the die edge for the port buffers
#    of the south pins,
#  - a band of three rows under the partitions' south edges, for the edge
#    registers, the repeaters of the partitions' long result, ring and scan
#    nets and the clock tree's path to the partitions' clock pins,
#  - two rows in the north band over each partition's digitizer pin span
#    (with a margin), for the digitizer port buffers,
#  - u_rbuf's access band under it, and a block east of u_rbuf over the
#    whole strip for the merger, result FIFO, ring node, registers, TAP and
#    self-test control; its east end is what sizes the rows,
#  - one-row islands in the north band where a gap between pin spans
#    would leave the band out of the spare cells' reach.
# Every piece is at least 64 um long, so that a pair of the TopMetal1
# straps, which repeat every 50.4 um or so, crosses it and feeds its rails.
set rbuf_box [$rbuf getBBox]
set rbuf_x1 [expr {[$rbuf_box xMin] / double($dbu)}]
set rbuf_x2 [expr {[$rbuf_box xMax] / double($dbu)}]
set rbuf_y1 [expr {[$rbuf_box yMin] / double($dbu)}]
set rbuf_y2 [expr {[$rbuf_box yMax] / double($dbu)}]
set part_top [expr {$part_y + $part_height}]
set band_top [expr {$part_y - $halo_y}]
set band_bottom [expr {$band_top - $part_edge_rows * $row_height}]
set edge_top [expr {$row_margin_y + $edge_rows * $row_height}]
set north_bottom [expr {$part_top + $halo_y}]
set north_top [expr {$north_bottom + $north_rows * $row_height}]

set regions {}
lappend regions [list 0 0 $die_width $edge_top]
lappend regions [list 0 $band_bottom $die_width $band_top]

# north band over the digitizer pin spans
set spans {}
for {set k 0} {$k < $plan(partitions)} {incr k} {
  set lo 1e12
  set hi -1e12
  foreach iterm [$slot_of($k) getITerms] {
    set net [$iterm getNet]
    if {![string match in_* [[$iterm getMTerm] getName]] || $net eq "NULL" || $net eq ""} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set lo [expr {min($lo, $x)}]
    set hi [expr {max($hi, $x)}]
  }
  lappend spans [list [expr {max(0.0, $lo - $north_margin)}] [expr {min($die_width, $hi + $north_margin)}]]
}
set spans [lsort -real -index 0 $spans]
set edge 0.0
foreach span [concat $spans [list [list $die_width $die_width]]] {
  lassign $span lo hi
  set gap [expr {$lo - $edge}]
  if {$edge == 0.0 && $gap > 100.0} {
    lappend regions [list 0 $north_bottom $island_length [expr {$north_bottom + $row_height}]]
  } elseif {$lo == $die_width && $gap > 100.0} {
    lappend regions [list [expr {$die_width - $island_length}] $north_bottom $die_width \
      [expr {$north_bottom + $row_height}]]
  } elseif {$gap > 200.0} {
    set centre [expr {($edge + $lo) / 2.0}]
    lappend regions [list [expr {$centre - $island_length / 2.0}] $north_bottom \
      [expr {$centre + $island_length / 2.0}] [expr {$north_bottom + $row_height}]]
  }
  if {$hi < $die_width} {
    lappend regions [list $lo $north_bottom $hi $north_top]
  }
  set edge $hi
}

# access band and logic block, sized from the netlist
set access [list [expr {$rbuf_x1 - $rbuf_west}] 0 [expr {$rbuf_x2 + $halo_x}] $rbuf_y1]
set block_x1 [expr {$rbuf_x2 + $halo_x + $rbuf_mouth}]
set cell_area [cell_area_after_scan]
set memory_area [expr {([$rbuf_box dx] / double($dbu)) * ([$rbuf_box dy] / double($dbu))}]
set rows_wanted [expr {($cell_area + $memory_area) / $plan(utilization_top) - $memory_area}]
proc rows_in {regions pieces} {
  # row area of the pieces that lie in any region, each piece counted once
  set area 0.0
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    set cover {}
    foreach region $regions {
      lassign $region rx1 ry1 rx2 ry2
      if {$y1 >= $ry1 - 1e-3 && $y2 <= $ry2 + 1e-3 && $rx2 > $x1 && $rx1 < $x2} {
        lappend cover [list [expr {max($x1, $rx1)}] [expr {min($x2, $rx2)}]]
      }
    }
    set edge -1e12
    foreach span [lsort -real -index 0 $cover] {
      lassign $span a b
      set a [expr {max($a, $edge)}]
      if {$b > $a} {
        set area [expr {$area + ($b - $a) * ($y2 - $y1)}]
        set edge $b
      }
    }
  }
  return $area
}
set pieces {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] / double($dbu) < $row_margin_y - 1e-3} {
    continue
  }
  lappend pieces [list [expr {max([$box xMin] / double($dbu), $row_margin_x)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {min([$box xMax] / double($dbu), $die_width - $row_margin_x)}] [expr {[$box yMax] / double($dbu)}]]
}
set fixed [concat $regions [list $access]]
set fixed_area [rows_in $fixed $pieces]
set strip_height [expr {$band_bottom - $edge_top}]
set block_x2 [snap [expr {$block_x1 + ($rows_wanted - $fixed_area) / $strip_height}] $site_width]
if {$block_x2 < $block_x1 + $island_length} {
  error "the fixed bands alone take [format %.0f $fixed_area] um2 of the [format %.0f $rows_wanted] um2 of rows wanted"
}
set regions [concat $fixed [list [list $block_x1 0 $block_x2 $band_top]]]
puts [format "rows: %.0f um2 wanted for %.0f um2 of cells and %.0f um2 of u_rbuf at %.0f%%, logic block %.2f-%.2f um" \
  $rows_wanted $cell_area $memory_area [expr {100.0 * $plan(utilization_top)}] $block_x1 $block_x2]

# Each row piece keeps what lies in the regions, to whole sites. The rows
# start a row above the south edge and stop a few sites short of the east
# and west edges, so that no rail, via stack, well or implant of their cells
# reaches past the die.
set block [ord::get_db_block]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {$y1 < $row_margin_y - 1e-3} {
    odb::dbRow_destroy $row
    continue
  }
  set x1 [expr {max([$box xMin] / double($dbu), $row_margin_x)}]
  set x2 [expr {min([$box xMax] / double($dbu), $die_width - $row_margin_x)}]
  set cover {}
  foreach region $regions {
    lassign $region rx1 ry1 rx2 ry2
    if {$y1 >= $ry1 - 1e-3 && $y2 <= $ry2 + 1e-3 && $rx2 > $x1 && $rx1 < $x2} {
      lappend cover [list [expr {max($x1, $rx1)}] [expr {min($x2, $rx2)}]]
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $cover] {
    lassign $span a b
    if {[llength $merged] && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
    } else {
      lappend merged [list $a $b]
    }
  }
  set site [$row getSite]
  set orient [$row getOrient]
  set name [$row getName]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set step [$row getSpacing]
  set piece 0
  foreach span $merged {
    lassign $span a b
    set first [expr {int(ceil((round($a * $dbu) - $origin_x) / double($step) - 1e-6))}]
    set last [expr {int(floor((round($b * $dbu) - $origin_x) / double($step) + 1e-6))}]
    if {$last - $first < 1} {
      continue
    }
    odb::dbRow_create $block ${name}_k$piece $site [expr {$origin_x + $first * $step}] $origin_y \
      $orient HORIZONTAL [expr {$last - $first}] $step
    incr piece
    incr kept
  }
  odb::dbRow_destroy $row
}
puts "rows: $kept row pieces kept"

# pins
# Each digitizer port sits straight above the partition input that it
# feeds. The clock is at the middle of the south edge, the result port
# under u_rbuf, and the ring, TAP, resets and scan ports along the rest of
# the south edge.
for {set k 0} {$k < $plan(partitions)} {incr k} {
  set inst $slot_of($k)
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match in_* [[$iterm getMTerm] getName]] || $net eq "NULL" || $net eq ""} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer Metal4 -location [list $x $die_height] \
        -force_to_die_boundary
    }
  }
}

place_pin -pin_name clk -layer Metal4 -location [list [snap [expr {$die_width / 2.0}] 0.48] 0] \
  -force_to_die_boundary

set result_pins {}
set south_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match dig* $name] || $name eq "clk"} {
    continue
  }
  if {[string match res_* $name]} {
    lappend result_pins $name
  } else {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $result_pins \
  -region bottom:[expr {$rbuf_x + 20.0}]-[expr {$rbuf_x + $rbuf_width - 20.0}]
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

# scan flops
# The TAP's flops on tck stay plain.
scan_swap tck

report_stage_area floorplan
save_stage floorplan
