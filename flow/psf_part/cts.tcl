# Partition clock trees from the south-edge pins, then timing repair
source [file dirname [info script]]/../common.tcl
source $flow_dir/stages.tcl
source $flow_dir/psf_part/setup.tcl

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
# at the router's least of 40 rows it tripled the depth of the tree.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster -max_skew 0.3
read_constraints_after_tree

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
