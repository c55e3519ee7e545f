# Top floorplan: partitions in a row under the north band, u_rbuf and the
# top logic in the south strip, pins over their partitions
source [file dirname [info script]]/../common.tcl
source $flow_dir/scan.tcl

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
set halo_x [expr {$plan(channel) / 2.0 + $site_width}]
set halo_y $row_height
add_halo $rbuf [list $halo_x $halo_y $halo_x $halo_y]
foreach inst $parts {
  add_halo $inst [list $halo_x $halo_y $halo_x $halo_y]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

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
