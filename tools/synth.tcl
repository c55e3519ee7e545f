# gatesyn tools/synth.tcl TOP OUT_DIR SDC RESETS BLACKBOXES FILES...
lassign $argv top out_dir sdc resets blackboxes
set sources [lrange $argv 5 end]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcells $kit/sg13g2_stdcell
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count 8

# libraries at the slow corner, macros last
read_liberty $stdcells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires come from the LEF views, not from the library's wire-load model.
read_lef -tech $stdcells/lef/sg13g2_tech.lef
read_lef -library $stdcells/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# cells kept out of the netlist
# Scan flops come with scan insertion and delay cells with hold repair. Pads, tri-states, the bus keeper
# and the antenna diode have no place in core logic, and the clock gate without test enable bypasses scan.
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_dfrbp_2
}

# Registers keep their names, values and polarity, so that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources and constraints
set_reset_inputs $resets
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# An instantiated clock gate stays even where its enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize

# reports
file mkdir $out_dir
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# cell count without buffers and ties
set cells 0
set buffers 0
set ties 0
set registers 0
set macros_placed 0
set macro_area 0.0
set cell_area 0.0
set logic_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || ![string match sg13g2_* $master]} {
    incr macros_placed
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* $master]} {
    incr ties
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
  if {[string match sg13g2_*df* $master]} {
    incr registers
  }
}
set summary [open $out_dir/synth_summary.txt w]
puts $summary "design $top"
puts $summary "cells $cells"
puts $summary "logic_cells [expr {$cells - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "registers $registers"
puts $summary "macros $macros_placed"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "logic_area_um2 [format %.1f $logic_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
close $summary

write_netlist $out_dir/synth.v
