# Finishing of a routed level: filler cells, metal fill, final database,
# DEF and netlist
source [file dirname [info script]]/common.tcl
source $flow_dir/stages.tcl

set ::clock_tree_built 1
load_stage eco

# filler cells
filler_placement $fill_cells
set_supply_connections
check_placement

# metal fill
# Fill goes into the database ahead of extraction. The shapes and spaces are
# closer than the flow's defaults, within the kit's filler rules, since
# the global density of Metal1 to Metal5 must reach 35%.
if {[catch {density_fill -rules $flow_dir/fill.json} message]} {
  error "finish: metal fill failed: $message"
}

# TopMetal2 over the partition belongs to the top, whose straps and fill
# cross it, so the partition keeps none of its own there.
if {$design eq "psf_part"} {
  set removed 0
  foreach fill [[ord::get_db_block] getFills] {
    if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
      odb::dbFill_destroy $fill
      incr removed
    }
  }
  puts "finish: $removed fill shapes taken off TopMetal2"
}

report_stage_area final
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# The parasitics also go to flat timing across the hierarchy.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
