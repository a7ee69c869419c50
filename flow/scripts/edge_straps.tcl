# EDGE STRAPS
# The core grid's M5 straps stand every 5.4 um from the platform's offset, so the cells
# beyond the last pair are fed from one side only. On the crossbar at 30% (R15b's route)
# the last pair ends 4.28 um short of the core's east edge, and sign-off's static drop
# read 3.99 mV on VDD and 4.34 mV on VSS there (0.57% and 0.62% against the partition's
# 0.5%), all of the 25 and 40 pins over 3.5 mV east of that pair, while no cell between
# two pairs dropped more than 3.01 mV (run X16i). Where the gap from a core edge to the
# outermost pair exceeds half the pitch, the outermost pair is copied into the middle of
# the gap, strap, via stacks and pin alike, moved on a 0.144 um step (the M3 and M4
# pitches' common multiple), so that the copy lies on the same tracks as the pair.
# Idempotent: with the copy in place no gap exceeds half the pitch.
proc edge_straps {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$tech getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set step  [expr { round(0.144 * $dbu) }]
  set tol   [expr { round(0.03 * $dbu) }]

  # Each supply net's strap columns, from its M5 pins.
  set nets {}
  set columns {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      error "edge_straps: no $name pin"
    }
    set xs {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] eq "M5" } {
          lappend xs [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
          lappend columns [list $name [$box xMin] [$box xMax]]
        }
      }
    }
    if { [llength $xs] < 2 } {
      error "edge_straps: $name has [llength $xs] M5 pins, two or more expected"
    }
    dict set nets $name [lsort -integer -index 0 $xs]
  }
  set first [lindex [dict get $nets VDD] 0 0]
  set pitch [expr { [lindex [dict get $nets VDD] 1 0] - $first }]
  set columns [lsort -integer -index 1 $columns]
  set pair_min_w [lindex $columns 0 1]
  set pair_max_e [lindex $columns end 2]

  # The outermost pair on each side: the two columns nearest the edge.
  set added 0
  foreach side {west east} {
    if { $side eq "east" } {
      set pair [lrange $columns end-1 end]
      set gap [expr { [$core xMax] - $pair_max_e }]
    } else {
      set pair [lrange $columns 0 1]
      set gap [expr { $pair_min_w - [$core xMin] }]
    }
    set pair_w [expr { [lindex $pair 1 2] - [lindex $pair 0 1] }]
    if { $gap <= $pitch / 2 } {
      puts "\[INFO FLW-0901\] edge straps: $side gap [expr { double($gap) / $dbu }] um, within half the pitch"
      continue
    }
    set dx [expr { (($gap + $pair_w) / 2 / $step) * $step }]
    if { $side eq "west" } {
      set dx [expr { -$dx }]
    }
    foreach column $pair {
      lassign $column name x1 x2
      set net [$block findNet $name]
      set bterm [$block findBTerm $name]
      set boxes 0
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if { [$sbox xMin] < $x1 - $tol || [$sbox xMax] > $x2 + $tol } {
            continue
          }
          if { [$sbox isVia] } {
            lassign [$sbox getViaXY] vx vy
            set via [$sbox getBlockVia]
            if { $via eq "NULL" } {
              set via [$sbox getTechVia]
            }
            odb::dbSBox_create $swire $via [expr { $vx + $dx }] $vy [$sbox getWireShapeType]
          } else {
            odb::dbSBox_create $swire [$sbox getTechLayer] [expr { [$sbox xMin] + $dx }] [$sbox yMin] \
              [expr { [$sbox xMax] + $dx }] [$sbox yMax] [$sbox getWireShapeType] [$sbox getDirection]
          }
          incr boxes
        }
      }
      foreach pin [dict get $nets $name] {
        lassign $pin px1 px2 py1 py2
        if { $px1 == $x1 } {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin [$tech findLayer M5] [expr { $px1 + $dx }] $py1 [expr { $px2 + $dx }] $py2
          $bpin setPlacementStatus FIRM
        }
      }
      puts "\[INFO FLW-0902\] edge straps: $side $name strap at [expr { double($x1 + $dx) / $dbu }] um,\
        $boxes shapes copied"
      incr added
    }
  }
  return $added
}
