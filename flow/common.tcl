# Setup common to every layout stage of psf_part and psf_top

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# chip plan for both levels
# The die is twice as wide as tall. Partitions sit in a row under a band of
# top rows on the north edge, the top logic and u_rbuf in a strip along the
# south edge.
set plan(partitions) 4
set plan(channel) 19.68
set plan(north_band) 15.12
set plan(rbuf_access) 56.7
set plan(rbuf_gap) 37.8

# grids of the kit
set site_width 0.48
set row_height 3.78
set dbu 1000

# cells that repairs must not use
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# memories
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# scan flops replace plain flops of the same drive
array set scan_master {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# corners
array set stdcell_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
} else {
  set corner slow
}

if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

proc sram_view {master suffix} {
  global platform_dir sram_dir
  set folder [expr {$suffix eq ".lef" ? "lef" : "lib"}]
  set platform_file $platform_dir/$folder/$master$suffix
  if {[file exists $platform_file]} {
    return $platform_file
  }
  return $sram_dir/$folder/$master$suffix
}

proc read_physical_views {} {
  global platform_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef [sram_view $master .lef]
  }
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach file $::env(ADDITIONAL_LEFS) {
      read_lef $file
    }
  }
}

proc read_timing_views {corner} {
  global platform_dir sram_masters stdcell_corner sram_corner
  read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
  foreach master $sram_masters {
    read_liberty [sram_view $master _$sram_corner($corner).lib]
  }
  set key ADDITIONAL_[string toupper $corner]_LIBS
  if {[info exists ::env($key)]} {
    foreach file $::env($key) {
      read_liberty $file
    }
  }
}

proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# design from the netlist, or a database of an earlier stage
proc load_netlist {} {
  global design corner
  read_physical_views
  read_timing_views $corner
  read_verilog $::env(SYNTH_NETLIST_FILES)
  link_design $design
  if {[info exists ::env(SDC_FILE)] && [file exists $::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
  }
  set_wire_parasitics
}

proc load_stage {stage} {
  global results corner
  read_timing_views $corner
  read_db $results/$stage.odb
  if {[info exists ::env(SDC_FILE)] && [file exists $::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
  }
  set_wire_parasitics
}

proc save_stage {stage} {
  global results
  file mkdir $results
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

# Tracks on the cells' own grid, 0.48 um across and 0.42 um along the rows,
# on every signal layer. The kit's default tracks miss the cell pins.
proc make_signal_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_signal_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Capacity taken off the global router's layers. Metal2 carries the pin
# escapes of every cell, so it keeps the least.
proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# The memories sit in wrappers: find an instance by its master and the name
# of the wrapper around it.
proc find_macro {master parent} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    if {[regexp "(^|\[./\])[string map {. \\.} $parent]\[./\]\[^./\]+\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master under $parent, found [llength $found]"
  }
  return [lindex $found 0]
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Area of the standard cells as they will be once every flop is a scan flop
proc cell_area_after_scan {} {
  global scan_master
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[info exists scan_master($name)]} {
      set master [$db findMaster $scan_master($name)]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [block_instances] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  return $area
}

# Registers that take a memory's read data go straight to its pins, one row
# a cell for each pin, from the row next to the keep-out outward, so that the
# read path keeps its wire short. The legal placement that follows
# settles them into sites.
proc place_read_registers {halo_rows} {
  global row_height
  set dbu 1000.0
  set moved 0
  foreach inst [block_instances] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set south [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
      # The placer's repairs may have put a buffer between the pin and its
      # registers, which then goes to the pin as well.
      set cells {}
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach load [$current getITerms] {
          set cell [$load getInst]
          if {$cell eq $inst || ![$load isInputSignal]} {
            continue
          }
          lappend cells $cell
          if {![[$cell getMaster] isSequential]} {
            foreach output [$cell getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          }
        }
      }
      set step 0
      foreach reg $cells {
        set rows [expr {$halo_rows + 1 + $step}]
        if {$south} {
          set y [expr {[$box yMin] - round($rows * $row_height * $dbu)}]
        } else {
          set y [expr {[$box yMax] + round(($rows - 1) * $row_height * $dbu)}]
        }
        $reg setLocation [expr {$x - [[$reg getMaster] getWidth] / 2}] $y
        $reg setPlacementStatus PLACED
        incr step
        incr moved
      }
    }
  }
  puts "place: $moved memory read registers and their buffers moved to their pins"
}

# Placement blockage around a placed macro, {west south east north} in um
proc add_halo {inst halo} {
  set box [$inst getBBox]
  lassign $halo west south east north
  set die [[ord::get_db_block] getDieArea]
  set dbu 1000.0
  set x1 [expr {max([$die xMin], [$box xMin] - round($west * $dbu)) / $dbu}]
  set y1 [expr {max([$die yMin], [$box yMin] - round($south * $dbu)) / $dbu}]
  set x2 [expr {min([$die xMax], [$box xMax] + round($east * $dbu)) / $dbu}]
  set y2 [expr {min([$die yMax], [$box yMax] + round($north * $dbu)) / $dbu}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Utilization over the core, and over the rows with the memories' own area
# added (the top's figure, where the partitions have no rows)
proc report_stage_area {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] / 1000.0 * [$box dy] / 1000.0}]
  }
  set cells 0.0
  set memories 0.0
  set blocks 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      set memories [expr {$memories + $area}]
    } elseif {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  puts [format "%s: core %.0f um2, rows %.0f um2, cells %.0f um2, memories %.0f um2, partitions %.0f um2" \
    $stage $core_area $rows $cells $memories $blocks]
  puts [format "%s: utilization %.1f%% of the core, %.1f%% of rows and memories" $stage \
    [expr {100.0 * ($cells + $memories + $blocks) / $core_area}] \
    [expr {100.0 * ($cells + $memories) / ($rows + $memories)}]]
}
