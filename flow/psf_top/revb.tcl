# Revision B of the top, a metal-only change of the 1.0 layout: the supply
# shapes that the grid drew past the die's south edge come inside it, and
# the change list takes a spare cluster into the ID read path. Finishing
# follows as for 1.0, from the eco.odb written here.
source [file dirname [info script]]/../common.tcl
source $flow_dir/stages.tcl
source $flow_dir/eco_apply.tcl
source $flow_dir/psf_top/setup.tcl

set ::clock_tree_built 1
read_corner_views $repair_corners
read_db $::env(BASE_RESULTS_DIR)/eco.odb
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_signal_layers
set_layer_adjustments

# supply straps inside the die
# The straps of the bottom rows start at the rows' rails, 0.63 um below the
# die, so each such shape is drawn again clipped to the die.
set block [ord::get_db_block]
set die [$block getDieArea]
set report {}
set trimmed 0
set moved {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        # The TopMetal1 pads of the stacks on the bottom rail, 1.26 um tall,
        # also reach 0.63 um below the die. Each such via goes up by half its
        # height, onto a Metal5 patch from the rail's stack below it.
        set via [$box getBlockVia]
        if {$via ne "NULL" && $via ne "" && [[$via getTopLayer] getName] eq "TopMetal1" && [$box yMin] < [$die yMin]} {
          lappend moved [list $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] - [$box yMin]}]]
          odb::dbSBox_destroy $box
        }
        continue
      }
      set x1 [expr {max([$box xMin], [$die xMin])}]
      set y1 [expr {max([$box yMin], [$die yMin])}]
      set x2 [expr {min([$box xMax], [$die xMax])}]
      set y2 [expr {min([$box yMax], [$die yMax])}]
      if {$x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax]} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
      incr trimmed
      lappend report [format "%s %s shape at x %.2f um cut back to the die" [$net getName] [$layer getName] [expr {$x1 / 1000.0}]]
    }
  }
}
set metal5 [[ord::get_db_tech] findLayer Metal5]
set patches {}
foreach item $moved {
  lassign $item swire via x height
  set y [expr {[$die yMin] + $height / 2}]
  odb::dbSBox_create $swire $via $x $y STRIPE
  odb::dbSBox_create $swire $metal5 [expr {$x - 1990}] [$die yMin] [expr {$x + 1990}] [expr {$y + 310}] DRCFILL
  lappend patches [list [expr {$x - 1990}] [$die yMin] [expr {$x + 1990}] [expr {$y + 310}]]
}
lappend report "$trimmed supply shapes cut back to the die, [llength $moved] TopMetal1 vias on the bottom rail moved up into it"

# Signal wires on Metal5 along the south edge cross the longer patches, so
# those nets are routed again with the change.
set crossing [nets_near Metal5 $patches 420]
lappend report "[llength $crossing] nets with Metal5 wires across the patches routed again: [join [lsort $crossing] {, }]"
set report [linsert $report 0 [run_change_list $::env(ECO_CHANGES) $crossing]]


save_stage eco

set file [open $results/eco.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
