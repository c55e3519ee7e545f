# Partition floorplan: outline from the synthesized area, memory stack, pins
source [file dirname [info script]]/../common.tcl
source $flow_dir/scan.tcl
source $flow_dir/psf_part/setup.tcl

load_netlist

set big_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set big_width [expr {[$big_master getWidth] / double($dbu)}]
set big_height [expr {[$big_master getHeight] / double($dbu)}]

# outline
# The outline was fixed at RTL freeze, from the synthesized area at the
# starting utilization with flops counted as scan flops: four partitions,
# their channels and the top's bands make a die twice as wide as tall.
# Later netlists keep it, and the utilization they start at is reported.
set part_width $plan(part_width)
set part_height $plan(part_height)
set cells [cell_area_after_scan]
set macros [macro_area]
set core_area [expr {($part_width - 2 * $margin_x) * ($part_height - 2 * $margin_y)}]
puts [format "partition %.2f x %.2f um, %.0f um2 of cells and %.0f um2 of macros: %.1f%% of the core" \
  $part_width $part_height $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}]]

if {$part_width < $big_width + 200.0} {
  error [format "partition of %.2f um leaves too little room east of the memories" $part_width]
}

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$part_width - $margin_x}]
set core_ury [expr {$part_height - $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $part_width $part_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
make_signal_tracks

# memory stack
# Every macro is unrotated against the western edge, its pin edge on a row
# boundary and facing a logic band that spans the full width. North to
# south: input band, u_wbuf (pins north), spare band, u_tpl_a (pins south),
# engine band, u_tpl_b (pins north), spare band, u_walk (pins south), south
# band. The two spare bands keep every point over the stacks within reach
# of a spare cluster.
set wbuf [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist u_wbuf]
set tpl_a [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist u_tpl_a]
set tpl_b [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist u_tpl_b]
set walk [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist u_walk]
set small_height [expr {[[$walk getMaster] getHeight] / double($dbu)}]

set wbuf_pins [expr {$core_ury - $input_band}]
set tpl_a_pins [snap_down [expr {$wbuf_pins - 2 * $big_height - $spare_band}] $row_height]
set walk_pins [expr {$core_lly + $south_band}]
set tpl_b_pins [expr {ceil(($walk_pins + $small_height + $walk_gap + $big_height - $core_lly) \
  / $row_height) * $row_height + $core_lly}]
set engine_band [expr {$tpl_a_pins - $tpl_b_pins}]
if {$engine_band < 600.0} {
  error [format "engine band of %.1f um is too low: the partition is short for its stack" $engine_band]
}
puts [format "engine band %.1f um, spare bands %.1f and %.1f um" $engine_band \
  [expr {$wbuf_pins - $big_height - $tpl_a_pins - $big_height}] \
  [expr {$tpl_b_pins - $big_height - $walk_pins - $small_height}]]

place_macro -macro_name [$wbuf getName] -orientation MX -exact \
  -location [list $core_llx [expr {$wbuf_pins - $big_height}]]
place_macro -macro_name [$tpl_a getName] -orientation R0 -exact \
  -location [list $core_llx $tpl_a_pins]
place_macro -macro_name [$tpl_b getName] -orientation MX -exact \
  -location [list $core_llx [expr {$tpl_b_pins - $big_height}]]
place_macro -macro_name [$walk getName] -orientation R0 -exact \
  -location [list $core_llx $walk_pins]

# keep-outs
# One row above and below each macro and a few sites to the east stay free
# of cells, so that the router reaches the pins and the supply straps.
foreach inst [list $wbuf $tpl_a $tpl_b $walk] {
  $inst setPlacementStatus FIRM
  add_halo $inst [list $halo_x $halo_y $halo_x $halo_y]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The spare bands between stacked macros are kept for spare clusters. Soft
# blockages keep the global placer's logic out of them, which would
# otherwise crowd their mouths on the east side with wires.
foreach {upper lower} [list $wbuf $tpl_a $tpl_b $walk] {
  set top [expr {[[$upper getBBox] yMin] / double($dbu) - $halo_y}]
  set bottom [expr {[[$lower getBBox] yMax] / double($dbu) + $halo_y}]
  set east [expr {[[$lower getBBox] xMax] / double($dbu) + $halo_x}]
  create_blockage -region [list $core_llx $bottom $east $top] -soft
}

# pins
# Inputs enter on the north edge over u_wbuf. All other pins are on the
# south edge, between the ends of u_rbuf under u_part0 and u_part1 (it
# straddles their channel), with the clock at the middle of the edge.
set south_low [expr {$big_width / 2.0 - $plan(channel) / 2.0 + $rbuf_clearance}]
set south_high [expr {$part_width + $plan(channel) / 2.0 - $big_width / 2.0 - $rbuf_clearance}]
set wbuf_box [$wbuf getBBox]
set north_low [expr {[$wbuf_box xMin] / double($dbu) + 20.0}]
set north_high [expr {[$wbuf_box xMax] / double($dbu) - 20.0}]

place_pin -pin_name clk -layer Metal4 -location [list [snap [expr {$part_width / 2.0}] 0.48] 0] \
  -force_to_die_boundary

set north_pins {}
set south_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  if {[string match in_* $name]} {
    lappend north_pins $name
  } else {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:$north_low-$north_high
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_low-$south_high
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

# scan flops
scan_swap

report_stage_area floorplan
save_stage floorplan
