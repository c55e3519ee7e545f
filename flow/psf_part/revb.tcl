# Revision B of the partition, a metal-only change of the 1.0 layout: the
# change list takes spare cells into STATUS[9] and its read path. Finishing
# follows as for 1.0, from the eco.odb written here.
source [file dirname [info script]]/../common.tcl
source $flow_dir/stages.tcl
source $flow_dir/eco_apply.tcl
source $flow_dir/psf_part/setup.tcl

set ::clock_tree_built 1
read_corner_views $repair_corners
read_db $::env(BASE_RESULTS_DIR)/eco.odb
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_signal_layers
set_layer_adjustments

set report [run_change_list $::env(ECO_CHANGES)]
save_stage eco

set file [open $results/eco.rpt w]
puts $file $report
close $file
puts $report
