# Checks and bookkeeping of the ECO stage at both levels

# Violators of the slew, capacitance and fanout limits at one corner, as a
# dict of check and pins. The memories' A_DOUT pins carry a max_capacitance
# of 6.4e-14 pF in the kit's Liberty, below any input pin that they drive,
# so no repair can meet it: those go to the memory list, apart from the rest.
proc drv_violators {corner} {
  set block [ord::get_db_block]
  set found [dict create slew {} capacitance {} fanout {} memory {}]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
  set text [sta::redirect_string_end]
  puts $text
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} [string trim $line] -> name]} {
      set check $name
      continue
    }
    if {![string match "*(VIOLATED)" [string trim $line]]} {
      continue
    }
    set pin [lindex $line 0]
    if {$check eq ""} {
      error "drv_violators: violator $pin outside any check"
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$check eq "capacitance" && $inst ne "NULL" && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      dict lappend found memory $pin
    } else {
      dict lappend found $check $pin
    }
  }
  return $found
}

# One line per corner, and which of setup (to the fill margin), hold and the
# limits fail there
proc corner_findings {corner} {
  global eco_setup_margin
  set setup_wns [worst_slack -corner $corner -max]
  set setup_tns [total_negative_slack -corner $corner -max]
  set hold_wns [worst_slack -corner $corner -min]
  set hold_tns [total_negative_slack -corner $corner -min]
  set drv [drv_violators $corner]
  set counts {}
  foreach check {slew capacitance fanout} {
    lappend counts [llength [dict get $drv $check]]
  }
  set line [format "%s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns;\
 max slew %d, max capacitance %d, max fanout %d violators" $corner $setup_wns $setup_tns $hold_wns $hold_tns {*}$counts]
  if {[llength [dict get $drv memory]]} {
    append line [format " (and %d memory outputs over their Liberty limit, not repairable)" \
      [llength [dict get $drv memory]]]
  }
  return [list [expr {$setup_wns < $eco_setup_margin}] [expr {$hold_wns < 0}] [expr {[tcl::mathop::+ {*}$counts] > 0}] $line]
}

# Masters of the instances and the pins on each net, to find what a repair
# changed
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Cells added, resized and removed since the masters were taken
proc changed_cells {masters} {
  set block [ord::get_db_block]
  set changes [dict create added {} resized {} removed {}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      dict lappend changes added $name
    } elseif {[dict get $masters $name] ne $master} {
      dict lappend changes resized "$name ([dict get $masters $name] to $master)"
    }
  }
  dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Legal placement that moves only the added and resized cells. Every other
# placed cell is LOCKED for the run and PLACED again after it.
proc place_changed_cells {changes} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach item [concat [dict get $changes added] [dict get $changes resized]] {
    dict set changed [lindex $item 0] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed, new nets and the signal nets of the added and
# resized cells lose their wires. Returns the counts of nets and wires.
proc clear_touched_wires {pins changes} {
  set block [ord::get_db_block]
  set touched [dict create]
  dict for {name names} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $names} {
      dict set touched $name 1
    }
  }
  foreach item [concat [dict get $changes added] [dict get $changes resized]] {
    foreach iterm [[$block findInst [lindex $item 0]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  set cleared 0
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return [list [dict size $touched] $cleared]
}

# Memory clock leads on the extracted parasitics. The route stage sets each
# memory's clock 0.25 to 0.35 ns ahead of the median register behind its read
# data on global-route estimates, and the detailed route can move that by
# 0.15 ns. A lead past the window gets buffers at the memory's clock pin, at
# about 0.1 ns each. Returns the number of buffers.
proc trim_memory_leads {lead_min lead_max buffer} {
  set added 0
  foreach inst [block_instances] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set arrivals {}
    foreach endpoint [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
      foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"] {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set arrivals [lsort -real $arrivals]
    set registers [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set lead [expr {$registers - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
    if {$lead < $lead_min} {
      puts [format "memory clock %s: lead %.3f ns, short of %.2f ns" $name $lead $lead_min]
      continue
    }
    set count 0
    while {$lead > $lead_max && $count < 3} {
      set box [[$inst findITerm A_CLK] getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0 - 4.0}]]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/A_CLK] -location $location \
        -buffer_name lead_[string map {. _} $name]_$count -net_name lead_[string map {. _} $name]_$count
      estimate_parasitics -placement
      set lead [expr {$registers - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
      incr count
      incr added
    }
    puts [format "memory clock %s: lead %.3f ns%s" $name $lead [expr {$count ? " after $count buffers" : " kept"}]]
  }
  return $added
}
