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

# The whole change: lists checked, pins moved, touched nets routed again,
# with any further nets given in extra. Returns a report line.
proc run_change_list {path {extra {}}} {
  set records [read_change_list $path]
  set spares [check_change_list $records]
  global_route -start_incremental
  set touched [lsort -unique [concat [apply_change_list $records] $extra]]
  set cleared [clear_wires $touched]
  global_route -end_incremental
  detailed_route -output_drc $::results/eco_drc.rpt -verbose 1
  check_antennas
  return [format "%s: %d spare cells used, %d nets touched, %d old wires destroyed and routed again: %s" \
    [file tail $path] [llength $spares] [llength $touched] $cleared [join [lsort $touched] {, }]]
}

# Signal nets with a wire on the layer within margin of any of the boxes
# ({x1 y1 x2 y2} in database units)
proc nets_near {layer_name boxes margin} {
  set block [ord::get_db_block]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    $decoder begin $wire
    set last {}
    set hit 0
    while {!$hit} {
      # 12 ends the wire, 0 starts a path, and 4 and 5 are the path's points.
      set opcode [$decoder next]
      if {$opcode == 12} {
        break
      }
      if {$opcode != 4 && $opcode != 5} {
        set last {}
        continue
      }
      set layer [$decoder getLayer]
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer eq "NULL" || $layer eq "" || [$layer getName] ne $layer_name} {
        set last {}
        continue
      }
      if {$last eq {}} {
        set last $point
      }
      lassign $last ax ay
      lassign $point bx by
      set x1 [expr {min($ax, $bx) - $margin}]
      set x2 [expr {max($ax, $bx) + $margin}]
      set y1 [expr {min($ay, $by) - $margin}]
      set y2 [expr {max($ay, $by) + $margin}]
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
          set hit 1
          break
        }
      }
      set last $point
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}
