# Partition placement: global placement, scan chains, port buffers, spare clusters,
# legal placement
source [file dirname [info script]]/../common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/psf_part/setup.tcl

load_stage pdn
set_signal_layers
set_dont_use $dont_use_cells

# global placement
global_placement -timing_driven -density $place_density

# memory read registers at their pins
place_read_registers 1

# scan chains
# The last scan bit is the ring_clk chain, the others are clk chains.
set ports [own_scan_ports]
scan_stitch [list clk [lrange $ports 0 end-1] ring_clk [lrange $ports end end]]

# port buffers
# They come after the chains, so that the scan ports get theirs too.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# spare clusters
add_spare_clusters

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
