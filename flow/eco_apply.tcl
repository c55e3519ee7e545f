# Metal-only ECO on a finished level: a change list moves pins of spare
# cells and of existing cells between nets, and only the nets it touches
# are routed again

# Change list records, as lists: {kind fields...}
proc read_change_list {path} {
  set records {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    regsub {#.*$} $line {} line
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} {
      continue
    }
    set kind [lindex $fields 0]
    set counts {cell 4 expect 4 net 2 connect 4}
    if {![dict exists $counts $kind]} {
      close $file
      error "eco: $path:$number: unknown line '$kind'"
    }
    # The function label of a cell line may hold spaces.
    if {$kind eq "cell" && [llength $fields] >= 4} {
      set fields [list cell [lindex $fields 1] [lindex $fields 2] [join [lrange $fields 3 end]]]
    }
    if {[llength $fields] != [dict get $counts $kind]} {
      close $file
      error "eco: $path:$number: '$line' has [llength $fields] fields"
    }
    lappend records $fields
  }
  close $file
  return $records
}

proc find_iterm {block instance pin} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: $instance has no pin $pin"
  }
  return $iterm
}

# Every expect and cell line is checked before anything changes, so a list
# made for another layout stops the stage with the design untouched.
proc check_change_list {records} {
  set block [ord::get_db_block]
  set spares {}
  foreach record $records {
    switch [lindex $record 0] {
      expect {
        lassign $record kind name instance pin
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq ""} {
          error "eco: no net $name"
        }
        if {$instance eq "-"} {
          if {[llength [$net getBTerms]] == 0} {
            error "eco: $name has no port"
          }
          continue
        }
        set driver [find_iterm $block $instance $pin]
        if {[$driver getNet] ne $net || ![$driver isOutputSignal]} {
          error "eco: $name is not driven by $instance/$pin"
        }
      }
      cell {
        lassign $record kind instance master function
        set inst [$block findInst $instance]
        if {$inst eq "NULL" || $inst eq ""} {
          error "eco: no spare cell $instance"
        }
        if {[[$inst getMaster] getName] ne $master || ![string match spare_* $instance]} {
          error "eco: $instance is not a spare $master"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
            error "eco: spare $instance already drives [[$iterm getNet] getName]"
          }
        }
        lappend spares $instance
      }
    }
  }
  return $spares
}

# Applies the list. Returns the names of the nets whose pins changed.
proc apply_change_list {records} {
  set block [ord::get_db_block]
  set touched [dict create]
  # Spare cells stay under dont_touch, which is lifted while their pins move.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  foreach record $records {
    switch [lindex $record 0] {
      net {
        set name [lindex $record 1]
        if {[$block findNet $name] ne "NULL" && [$block findNet $name] ne ""} {
          error "eco: net $name exists already"
        }
        odb::dbNet_create $block $name
        dict set touched $name 1
      }
      connect {
        lassign $record kind instance pin name
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq ""} {
          error "eco: no net $name for $instance/$pin"
        }
        set iterm [find_iterm $block $instance $pin]
        set old [$iterm getNet]
        if {$old ne "NULL" && $old ne ""} {
          dict set touched [$old getName] 1
          $iterm disconnect
        }
        $iterm connect $net
        dict set touched [$net getName] 1
      }
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  return [dict keys $touched]
}

# Wires of the touched nets are destroyed, so that the router takes them
# up again from new global routes.
proc clear_wires {names} {
  set block [ord::get_db_block]
  set cleared 0
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# The whole change: lists checked, pins moved, touched nets routed again.
# Returns a report line.
proc run_change_list {path} {
  set records [read_change_list $path]
  set spares [check_change_list $records]
  global_route -start_incremental
  set touched [apply_change_list $records]
  set cleared [clear_wires $touched]
  global_route -end_incremental
  detailed_route -output_drc $::results/eco_drc.rpt -verbose 1
  check_antennas
  return [format "%s: %d spare cells used, %d nets touched, %d old wires destroyed and routed again: %s" \
    [file tail $path] [llength $spares] [llength $touched] $cleared [join [lsort $touched] {, }]]
}
