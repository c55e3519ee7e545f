# Views of the placed partition for the top: the LEF abstract, or the
# timing model of one corner
source [file dirname [info script]]/common.tcl

if {$::env(ABSTRACT_VIEW) eq "lef"} {
  read_db $results/place.odb
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
} else {
  load_stage place
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
}
