# Hand-off SDC of each mode at one corner, with the shared top constraints
# written in and the port delays as numbers from the routed layout
source [file dirname [info script]]/common.tcl

read_timing_views $corner
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier psf_top

# parasitics
read_spef $::env(TOP_SPEF)
foreach part {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $part $::env(PART_SPEF)
}

proc read_lines {path} {
  set file [open $path r]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# The sign-off constraints give each clock's port delays as the words
# '-clock CLOCK -reference_pin PIN' in a variable. The reference register's
# late arrival stands in for a launch outside and its early arrival for a
# capture, as the timer takes them from the pin.
proc reference_arrival {name} {
  upvar #0 $name words
  if {![info exists words] || [llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "\$$name is not '-clock CLOCK -reference_pin PIN' after the sign-off constraints"
  }
  set pin [lindex $words 3]
  return [dict create clock [lindex $words 1] pin [get_full_name $pin] \
    late [get_property $pin arrival_max_rise] early [get_property $pin arrival_min_rise]]
}

proc port_delay {line references} {
  if {![regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $line -> command kind name side budget rest]} {
    error "no port delay of the expected form: $line"
  }
  if {![string is double -strict $budget]} {
    error "budget is not a number: $line"
  }
  set reference [dict get $references $name]
  if {$kind eq "input"} {
    set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
  } else {
    set arrival [dict get $reference [expr {$side eq "max" ? "early" : "late"}]]
  }
  set delay [expr {($kind eq "input" ? $budget + $arrival : $budget - $arrival) * 1000.0}]
  set delay [expr {($side eq "max" ? ceil($delay - 1e-6) : floor($delay + 1e-6)) / 1000.0}]
  return [format "%s -clock %s -%s %.3f %s" $command [dict get $reference clock] $side $delay $rest]
}

set ::clock_tree_built 1
foreach mode $::env(MODES) {
  set mode_file constraints/psf_top_$mode.sdc
  set shared_file constraints/psf_top.sdc
  read_sdc $mode_file
  set_propagated_clock [all_clocks]

  # reference registers of this mode
  set references {}
  foreach line [read_lines $shared_file] {
    if {[regexp {^set (\w+) \[at_mean_arrival \S+\]$} $line -> name]} {
      dict set references $name [reference_arrival $name]
    }
  }

  set lines [list "# generated-by: flow/handoff_sdc.tcl (make handoff) from $mode_file, $shared_file\
    and the routed top, corner $corner"]
  foreach line [read_lines $mode_file] {
    if {![regexp {^source .*psf_top\.sdc\]$} $line]} {
      lappend lines $line
      continue
    }
    foreach shared [read_lines $shared_file] {
      if {[regexp {^set \w+ \[at_mean_arrival } $shared]} {
        continue
      } elseif {[regexp {^source \S+/sdc\.tcl$} $shared]} {
        lappend lines "# They are numbers here, measured on the routed layout at the $corner corner on the register"
        lappend lines "# nearest the mean arrival. An input delay adds its late arrival to the budget (the early one"
        lappend lines "# for -min), and an output delay takes off its early arrival (the late one for -min). The -max"
        lappend lines "# values are rounded up and the -min values down to the picosecond."
        dict for {name reference} $references {
          lappend lines [format "#   %-9s late %.4f ns, early %.4f ns at %s" [dict get $reference clock] \
            [dict get $reference late] [dict get $reference early] [dict get $reference pin]]
        }
        lappend lines "# The numbers hold for the routed clock tree only."
        lappend lines "set_propagated_clock \[all_clocks\]"
      } elseif {[regexp {^set_(input|output)_delay \{\*\}\$} $shared]} {
        lappend lines [port_delay $shared $references]
      } else {
        lappend lines $shared
      }
    }
  }

  # Nothing of the sign-off helper may be left in a file that is handed on.
  foreach line $lines {
    if {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
      error "$mode: left in the hand-off SDC: $line"
    }
  }

  set path $::env(SDC_DIR)/psf_top_${mode}_$corner.sdc
  set file [open $path.part w]
  puts $file [join $lines \n]
  close $file
  lappend written $path
}

foreach path $written {
  file rename -force $path.part $path
}
