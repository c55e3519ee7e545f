# Partition routing: global route, antenna repair, decap, detailed route
source [file dirname [info script]]/../common.tcl
source $flow_dir/stages.tcl
source $flow_dir/psf_part/setup.tcl

set ::clock_tree_built 1
load_stage_corners cts
set_signal_layers
set_layer_adjustments
set_dont_use $dont_use_cells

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
