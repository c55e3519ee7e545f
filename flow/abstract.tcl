# Views of the routed partition for the top: the LEF abstract, or the
# timing model of one corner
source [file dirname [info script]]/common.tcl

if {$::env(ABSTRACT_VIEW) eq "lef"} {
  read_db $results/final.odb
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
} else {
  # The model takes the tree's latency, so clocks are propagated and the
  # port delays count from the registers' mean arrival.
  set ::clock_tree_built 1
  load_stage final

  # The corner's parasitics, as flat timing and the port timing read them
  read_spef $::env(SPEF_FILE)
  report_clock_latency

  # The top aims its own registers at the partition's mean register latency,
  # which the model's clock tree arcs don't give.
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set file [open $results/${design}_${corner}_latency.txt w]
  puts $file [format "%.4f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  close $file

  write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
}
