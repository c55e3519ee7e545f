# Top placement: port buffers, global placement, scan chains, spare
# clusters, legal placement
source [file dirname [info script]]/../common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/psf_top/setup.tcl

load_stage pdn
set_signal_layers
set_dont_use $dont_use_cells

# port buffers
# Every top port gets a buffer of its own. Those of the digitizer ports
# land in the north band, between their pins and the partition inputs.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# global placement
global_placement -timing_driven -density $place_density

# scan chains
# The top's own chains are the scan bits that reach no partition, the last
# of them on ring_clk.
set ports [own_scan_ports]
scan_stitch [list clk [lrange $ports 0 end-1] ring_clk [lrange $ports end end]]

# scan port buffers
# The top's own chains are stitched after the port buffers went in, so
# their scan_in and scan_out bits get a buffer each here.
set block [ord::get_db_block]
foreach index $ports {
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set net [[$block findBTerm $name] getNet]
    set cells {}
    foreach iterm [$net getITerms] {
      lappend cells [[[$iterm getInst] getMaster] getName]
    }
    if {[llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]]} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [string map {[ \\[ ] \\]} [$net getName]] \
      -buffer_name scan_port_buffer -net_name scan_port_net
  }
}

# Setup repair takes a buffer out where it only adds delay, and a chain that
# starts at the port's own register then met its port with no buffer
# (scan_in[1] in run top-12), so these buffers are kept as they are.
foreach inst [$block getInsts] {
  if {[string match scan_port_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# spare clusters
# The partitions carry their own clusters, and the plain channels between
# them hold no logic, so only the north band and the south strip count.
set parts {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq "psf_part"} {
    lappend parts $inst
  }
}
set first [[lindex $parts 0] getBBox]
set die [[ord::get_db_block] getDieArea]
add_spare_clusters [list [list [expr {[$die xMin] / 1000.0}] [expr {[$first yMin] / 1000.0}] \
  [expr {[$die xMax] / 1000.0}] [expr {[$first yMax] / 1000.0}]]]

# repair and legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage_area place
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
save_stage place
