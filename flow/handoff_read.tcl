# The hand-off as a chip integrator's timer reads it: the kit's views, the
# hand-off netlists and parasitics, and one mode's SDC at one corner
source [file dirname [info script]]/common.tcl

set handoff $::env(HANDOFF_DIR)
read_physical_views
read_timing_views $corner
read_verilog $handoff/psf_part.v
read_verilog $handoff/psf_top.v
link_design -hier psf_top

# parasitics
read_spef $handoff/psf_top.spef
foreach part {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $part $handoff/psf_part.spef
}

# An integrator's machine has none of this one's files, so any file that the
# SDC sources is refused here, even one that exists on this machine.
proc refuse_source {command op} {
  error "the SDC sources [lindex $command end], which is no hand-off file"
}
trace add execution source enter refuse_source
read_sdc $::env(HANDOFF_SDC)
trace remove execution source enter refuse_source

set out [open $::env(READ_REPORT) w]
puts $out [format "handoff %s %s setup_wns %.4f setup_tns %.4f hold_wns %.4f hold_tns %.4f" \
  $::env(MODE) $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $out
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
