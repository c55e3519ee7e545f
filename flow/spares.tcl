# Spare-cell clusters for metal-only changes, placed after global placement

set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_mux2_1 sg13g2_sdfrbp_1}
set spare_tie {sg13g2_tielo L_LO}
set spare_pitch 200.0
set spare_reach 150.0
# A quarter over the 1% target leaves room for the buffers that repairs,
# the clock tree and hold fixing add to the instance count later.
set spare_share 0.0125
set spare_sample 10.0

# Row pieces as {x1 y1 x2 y2} in um
proc free_rows {} {
  set pieces {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend pieces [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
  return $pieces
}

proc cluster_width {} {
  global spare_masters spare_tie
  set db [ord::get_db]
  set width 0
  foreach name [concat $spare_masters [lindex $spare_tie 0]] {
    incr width [[$db findMaster $name] getWidth]
  }
  return [expr {$width / 1000.0}]
}

# Nearest place in a row where a whole cluster fits
proc nearest_row_place {x y pieces width} {
  set best {}
  set best_distance 1e12
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    if {$x2 - $x1 < $width + 2.0} {
      continue
    }
    set px [expr {min(max($x - $width / 2.0, $x1 + 1.0), $x2 - $width - 1.0)}]
    set distance [expr {hypot($px + $width / 2.0 - $x, $y1 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $y1]
    }
  }
  return $best
}

proc uncovered_point {clusters excluded reach} {
  global spare_sample
  set core [[ord::get_db_block] getCoreArea]
  set x1 [expr {[$core xMin] / 1000.0}]
  set y1 [expr {[$core yMin] / 1000.0}]
  set x2 [expr {[$core xMax] / 1000.0}]
  set y2 [expr {[$core yMax] / 1000.0}]
  set worst {}
  set worst_distance $reach
  for {set x $x1} {$x <= $x2} {set x [expr {$x + $spare_sample}]} {
    for {set y $y1} {$y <= $y2} {set y [expr {$y + $spare_sample}]} {
      set inside 0
      foreach box $excluded {
        lassign $box bx1 by1 bx2 by2
        if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      set nearest 1e12
      foreach place $clusters {
        set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst_distance} {
        set worst_distance $nearest
        set worst [list $x $y]
      }
    }
  }
  return $worst
}

proc make_cluster {index place} {
  global spare_masters spare_tie
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $place x y
  set dbu 1000
  set tie_master [$db findMaster [lindex $spare_tie 0]]
  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm [lindex $spare_tie 1]] connect $low
  set cells [list $tie]
  foreach name $spare_masters {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${index}_[regsub {^sg13g2_} $name {}]]
    foreach iterm [$inst getITerms] {
      # The spare flop's clock pin is tied too, so that no clock pin is left floating.
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $low
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    # A spare flop under dont_touch stops the clock tree builder.
    if {![string match *dfr* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Clusters on a grid of at most $spare_pitch, moved into the nearest rows,
# then more wherever a point of the core (outside $excluded boxes) is over
# $spare_reach from every cluster.
proc add_spare_clusters {{excluded {}}} {
  global spare_pitch spare_reach spare_share spare_masters
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x1 [expr {[$core xMin] / 1000.0}]
  set y1 [expr {[$core yMin] / 1000.0}]
  set width [expr {[$core dx] / 1000.0}]
  set height [expr {[$core dy] / 1000.0}]

  set needed [expr {int(ceil($spare_share * [llength [$block getInsts]] / [llength $spare_masters]))}]
  set area [expr {$width * $height}]
  foreach box $excluded {
    lassign $box bx1 by1 bx2 by2
    set area [expr {$area - max(0.0, min($bx2, $x1 + $width) - max($bx1, $x1)) \
      * max(0.0, min($by2, $y1 + $height) - max($by1, $y1))}]
  }
  set pitch [expr {min($spare_pitch, sqrt($area / max($needed, 1)))}]
  set columns [expr {int(ceil($width / $pitch))}]
  set rows [expr {int(ceil($height / $pitch))}]
  set pieces [free_rows]
  set span [cluster_width]

  set places {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$x1 + ($i + 0.5) * $width / $columns}]
      set y [expr {$y1 + ($j + 0.5) * $height / $rows}]
      set inside 0
      foreach box $excluded {
        lassign $box bx1 by1 bx2 by2
        if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
          set inside 1
        }
      }
      if {!$inside} {
        set place [nearest_row_place $x $y $pieces $span]
        if {$place ne "" && [lsearch -exact $places $place] < 0} {
          lappend places $place
        }
      }
    }
  }

  set centres {}
  foreach place $places {
    lappend centres [list [expr {[lindex $place 0] + $span / 2.0}] [lindex $place 1]]
  }
  for {set round 0} {$round < 200} {incr round} {
    set point [uncovered_point $centres $excluded $spare_reach]
    if {$point eq ""} {
      break
    }
    set place [nearest_row_place {*}$point $pieces $span]
    if {$place eq "" || [lsearch -exact $places $place] >= 0} {
      puts "spares: no row near [join $point ,]"
      break
    }
    lappend places $place
    lappend centres [list [expr {[lindex $place 0] + $span / 2.0}] [lindex $place 1]]
  }

  set index 0
  foreach place $places {
    make_cluster $index $place
    incr index
  }
  set cells [expr {$index * [llength $spare_masters]}]
  puts [format "spares: %d clusters, %d cells (%.2f%% of %d instances), grid %.0f um" \
    $index $cells [expr {100.0 * $cells / [llength [$block getInsts]]}] \
    [llength [$block getInsts]] $pitch]
}
