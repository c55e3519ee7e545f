# Setup shared by the stages after placement at both levels

# Timing repair sees the slow and the fast corner together, so that setup is
# repaired at the one and hold at the other.
set repair_corners {slow fast}

# Hold into the memories' inputs needs about 0.1 ns over the constraints.
set hold_margin 0.1

# Metal fill, which comes after the ECO, took up to 0.08 ns of setup from the
# routed partition, so the ECO repairs setup to this margin.
set eco_setup_margin 0.1

# memory clock leads over the registers behind the read data
set lead_min 0.2
set lead_max 0.4

# clock tree cells and leaf size
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster 8

set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.05
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp

proc read_corner_views {corners} {
  global platform_dir sram_masters stdcell_corner sram_corner
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
    foreach master $sram_masters {
      read_liberty -corner $corner [sram_view $master _$sram_corner($corner).lib]
    }
    set key ADDITIONAL_[string toupper $corner]_LIBS
    if {[info exists ::env($key)]} {
      foreach file $::env($key) {
        read_liberty -corner $corner $file
      }
    }
  }
}

# Database of an earlier stage with both repair corners loaded
proc load_stage_corners {stage} {
  global results repair_corners
  read_corner_views $repair_corners
  read_db $results/$stage.odb
  if {[info exists ::env(SDC_FILE)] && [file exists $::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
  }
  set_wire_parasitics
}

# The constraints count port delays from the registers' mean clock arrival
# once the tree stands, so they are read again behind it.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

proc set_supply_connections {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc report_stage_timing {stage} {
  global repair_corners
  puts "$stage: timing"
  foreach corner $repair_corners {
    puts [format "%s: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
  report_clock_latency
  report_clock_skew
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Decap in the free sites, at least the given share of the rows' area
proc insert_decap_share {share} {
  global decap_cells
  set block [ord::get_db_block]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] / 1000.0 * [$box dy] / 1000.0}]
  }
  # Each cell is weighed by its area, so that the target is an area.
  set weights {}
  foreach name $decap_cells {
    set master [[ord::get_db] findMaster $name]
    lappend weights $name [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  set target [expr {$share * $rows * 1.02}]
  analyze_power_grid -net VDD
  insert_decap -target_cap $target -cells $weights
  set_supply_connections
  set area 0.0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $decap_cells [[$inst getMaster] getName]] >= 0} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
  }
  puts [format "decap: %.0f um2, %.2f%% of %.0f um2 of rows" $area [expr {100.0 * $area / $rows}] $rows]
  return [expr {$area / $rows}]
}

# Memory clocks ahead of their registers
# The tree builder balances a memory's clock pin with the registers, which
# leaves its read path without the 0.2 to 0.4 ns lead it needs. A memory
# outside that window is moved up its own branch of the tree, buffer by
# buffer, to the net whose arrival comes closest to the middle of the window.
proc lead_memory_clocks {lead_min lead_max {parasitics -placement}} {
  set target [expr {($lead_min + $lead_max) / 2.0}]
  foreach inst [block_instances] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set clock_iterm [$inst findITerm A_CLK]
    set arrivals {}
    foreach endpoint [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
      foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"] {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $arrivals]} {
      error "lead_memory_clocks: no registers behind $name"
    }
    set arrivals [lsort -real $arrivals]
    set registers [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set lead [expr {$registers - $arrival}]
    if {$lead >= $lead_min && $lead <= $lead_max} {
      puts [format "memory clock %s: lead %.3f ns kept" $name $lead]
      continue
    }

    # Walk up through the buffers of the branch.
    set best ""
    set best_error [expr {abs($lead - $target)}]
    set net [$clock_iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} {
        break
      }
      set buffer [$driver getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        break
      }
      set net [[$buffer findITerm A] getNet]
      set candidate [expr {$registers - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
      if {abs($candidate - $target) < $best_error} {
        set best $net
        set best_error [expr {abs($candidate - $target)}]
      }
    }
    if {$best eq ""} {
      puts [format "memory clock %s: lead %.3f ns, no better net on its branch" $name $lead]
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    estimate_parasitics $parasitics
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    puts [format "memory clock %s: lead %.3f ns, now %.3f ns from %s" $name $lead \
      [expr {$registers - $arrival}] [$best getName]]
  }
}
