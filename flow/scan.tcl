# Scan insertion on the database: flop swap after the floorplan, stitching
# by location after global placement

set sync_first_stage {(^|[./])stage1($|[][$_.])}
set chain_limit 560
set stitch_band 30.0

# Port at the root of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      foreach input {CLK A} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL" && $pin ne ""} {
          set next [$pin getNet]
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc flop_clock {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set net [$pin getNet]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  return [clock_root $net]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_scan_flop {inst} {
  global scan_master
  set name [[$inst getMaster] getName]
  foreach plain [array names scan_master] {
    if {$scan_master($plain) eq $name} {
      return 1
    }
  }
  return 0
}

# Swap every plain flop for its scan twin, with the scan enable connected.
# Flops on the clocks in $unscanned (the TAP's) stay as they are.
proc scan_swap {{unscanned {tck}}} {
  global scan_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists scan_master($plain)]} {
      continue
    }
    if {[lsearch -exact $unscanned [flop_clock $inst]] >= 0 || [$inst isDoNotTouch]} {
      incr kept
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne ""} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan_master($plain)] $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept left unscanned"
}

# Scan ports that reach no cell yet: the level's own chains. Inputs that
# feed a partition's chains are connected already.
proc own_scan_ports {} {
  set block [ord::get_db_block]
  set free {}
  for {set index 0} {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL" && $bterm ne ""} {incr index} {
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] == 0} {
      lappend free $index
    }
  }
  return $free
}

# Chains by location
# The flops of each clock are ordered along a serpentine of horizontal bands
# and cut into equal chains. $chains pairs each clock with the indexes of
# its scan_in and scan_out bits. A chain never ends on the first stage of a
# synchronizer, whose output would then reach a port.
proc scan_stitch {chains} {
  global sync_first_stage chain_limit stitch_band
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![string match spare_* [$inst getName]]} {
      lappend flops([flop_clock $inst]) $inst
    }
  }

  foreach {clock ports} $chains {
    if {![info exists flops($clock)]} {
      error "no scan flops on clock $clock"
    }
    set ordered {}
    foreach inst $flops($clock) {
      lassign [$inst getLocation] x y
      set band [expr {int($y / ($stitch_band * $dbu))}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend ordered [list $band $key $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set count [llength $ports]
    set total [llength $ordered]
    set length [expr {($total + $count - 1) / $count}]
    if {$length > $chain_limit} {
      puts "scan: warning: $clock needs chains of $length flops, over $chain_limit"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set members {}
      foreach item [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
        lappend members [lindex $item 2]
      }
      set members [move_sync_from_end $members]
      set members [move_gated_from_start $members]
      set index [lindex $ports $chain]
      connect_chain $members $index
      puts "scan: chain $index on $clock, [llength $members] flops"
    }
  }
  foreach clock [array names flops] {
    if {[lsearch -exact $chains $clock] < 0} {
      puts "scan: [llength $flops($clock)] scan flops on clock '$clock' left out of the chains"
    }
  }
}

# A chain that starts on a register behind a clock gate takes its scan input
# against that gate's later clock. Flat timing counts the input's delay from
# the mean arrival over both levels' registers, which the top's own hold
# repair does not see, so the first ungated register of the chain goes first.
proc move_gated_from_start {members} {
  for {set i 0} {$i < [llength $members]} {incr i} {
    set net [[[lindex $members $i] findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
      break
    }
  }
  if {$i == 0 || $i == [llength $members]} {
    return $members
  }
  set first [lindex $members $i]
  return [linsert [lreplace $members $i $i] 0 $first]
}

proc move_sync_from_end {members} {
  global sync_first_stage
  set last [expr {[llength $members] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![regexp $sync_first_stage [[lindex $members $i] getName]]} {
      break
    }
  }
  if {$i < 0 || $i == $last} {
    return $members
  }
  set keep [lindex $members $i]
  set members [lreplace $members $i $i]
  return [linsert $members end $keep]
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

proc connect_chain {members index} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $members {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $inst]
  }

  # the scan output was tied low until now
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && $old ne ""} {
    remove_dead_ties $old
  }
}

# Remove the tie cells, and buffers behind them, that drove a scan output
proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match sg13g2_buf_* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL" && $input ne ""} {
        remove_dead_ties $input
      }
    }
  }
}
