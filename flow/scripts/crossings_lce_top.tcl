# CROSSBAR-TO-BANK CROSSINGS
# The crossbar's outputs that end on one bank pin each (slot data and their valid,
# group and line bits) are repeated again before the global route, along the
# shortest path that the floorplan leaves for repeaters: out of the crossbar's edge
# into the channel, down or up the channel to the band beside the bank pin's edge,
# along that band, into the pin.
#
# Why: placement buffers these wires on straight lines over the partitions, and its
# repeaters are then spread into whatever band or channel is nearest (release and
# clear_partitions, place_lce_top.tcl). On T26's route the chains into u_bank0 and
# u_bank3 ran 495 and 501 um against 386 and 416 um between their pins (1.27 and
# 1.20 on average, up to 1.6: repeaters in the north band for a pin on the south
# edge, in the east edge channel for a pin 55 um west of it), 7.2 and 7.7
# repeaters a chain of which 425 and 454 back to back (under 2 um apart, about 30 ps
# each and no reach), and 70 to 76% of their wire on M2 to M4 (run T28, crossing
# report on T26's route).
#
# Pitch and cell: the steady stage of a repeated wire at SS (repeater pitch report,
# run T28): BUFx12f of the regular flavour at 150 um gives 48.8 ps/100 um on M6,
# 64.8 on M4, 103.1 on M2 (slew 265 ps, under the top's 320 ps), and beats BUFx16f
# (51.0, 68.2, 108.9) on every layer at that pitch. 150 um is also the resizer's own
# repeater length for the platform's buffers (151 um, RSZ-0058). The crossbar's
# output drives 2.5 ps/fF in its view (slot_data rise at SS), so the first repeater
# stands at its pin.
set ::crossing_master BUFx12f_ASAP7_75t_R
set ::crossing_pitch 150.0
# Outside the crossbar's edge, in the 10.7 um channel.
set ::crossing_out 2.0
# Beside the bank's edge, in the 30.2 um band.
set ::crossing_band 4.0

proc crossing_um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc crossing_centre { iterm } {
  set box [$iterm getBBox]
  return [list [crossing_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [crossing_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# From a crossbar output through buffers alone, one load a net, to a bank input:
# {buffers nets sink}, or {} when the net branches or ends elsewhere.
proc crossing_chain { iterm } {
  set net [$iterm getNet]
  set buffers {}
  set nets {}
  while { $net ne "NULL" } {
    lappend nets $net
    set loads {}
    foreach term [$net getITerms] {
      if { [$term isInputSignal] } {
        lappend loads $term
      }
    }
    if { [llength $loads] != 1 || [llength [$net getBTerms]] } {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      if { [string match u_bank* [$inst getName]] } {
        return [list $buffers $nets $load]
      }
      return {}
    }
    if { ![string match BUF* [$master getName]] } {
      return {}
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
  return {}
}

# Points at equal steps of at most the pitch along a path of corners.
proc crossing_points { corners } {
  set length 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set parts [expr {max(1, int(ceil($length / $::crossing_pitch - 1e-6)))}]
  set points {}
  for { set part 1 } { $part < $parts } { incr part } {
    set along [expr {$length * $part / $parts}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      lassign $a ax ay
      lassign $b bx by
      set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
      if { $along <= $leg } {
        set f [expr {$leg > 0 ? $along / $leg : 0}]
        lappend points [list [expr {$ax + ($bx - $ax) * $f}] [expr {$ay + ($by - $ay) * $f}]]
        break
      }
      set along [expr {$along - $leg}]
    }
  }
  return [list $length $points]
}

proc crossing_repeater { name x y input } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::crossing_master]
  set inst [odb::dbInst_create $block $master ${name}_buf]
  set half_w [expr {[$master getWidth] / 2}]
  set half_h [expr {[$master getHeight] / 2}]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - $half_w}] [expr {[ord::microns_to_dbu $y] - $half_h}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $net
  return $net
}

proc rebuild_crossings { } {
  set block [ord::get_db_block]
  set xbar [$block findInst u_xbar]
  set xbox [$xbar getBBox]
  set x_west [crossing_um [$xbox xMin]]
  set x_east [crossing_um [$xbox xMax]]
  set chains 0
  set removed 0
  set added 0
  set skipped 0
  set before 0.0
  set after 0.0
  foreach iterm [$xbar getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set chain [crossing_chain $iterm]
    if { $chain eq {} } {
      incr skipped
      continue
    }
    lassign $chain buffers nets sink
    lassign [crossing_centre $iterm] ax ay
    lassign [crossing_centre $sink] bx by
    set bbox [[$sink getInst] getBBox]
    # The band beside the bank pin's edge (the banks' slot pins are on their north
    # and south edges).
    if { abs($by - [crossing_um [$bbox yMin]]) < abs($by - [crossing_um [$bbox yMax]]) } {
      set band_y [expr {[crossing_um [$bbox yMin]] - $::crossing_band}]
    } else {
      set band_y [expr {[crossing_um [$bbox yMax]] + $::crossing_band}]
    }
    # The first repeater just out of the crossbar's edge, the others on the path.
    set side [expr {abs($ax - $x_east) < abs($ax - $x_west) ? 1 : -1}]
    set x0 [expr {$ax + $side * $::crossing_out}]
    lassign [crossing_points [list [list $x0 $ay] [list $x0 $band_y] [list $bx $band_y] [list $bx $by]]] \
      length points
    set before [expr {$before + [llength $buffers]}]

    # Old chain out: the sink back on the crossbar's net, the buffers and their nets gone.
    set first [lindex $nets 0]
    $sink disconnect
    foreach inst $buffers {
      foreach term [$inst getITerms] {
        if { [$term getNet] ne "NULL" } {
          $term disconnect
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach net [lrange $nets 1 end] {
      odb::dbNet_destroy $net
    }

    # New chain in.
    set base [string map {[ _ ] ""} xing_[[$iterm getMTerm] getName]]
    set net [crossing_repeater ${base}_0 $x0 $ay $first]
    set k 1
    foreach point $points {
      set net [crossing_repeater ${base}_$k {*}$point $net]
      incr k
    }
    $sink connect $net
    incr added $k
    incr chains
    set after [expr {$after + $k}]
  }
  utl::info FLW 771 [format "crossings: %d chains repeated again, %d repeaters removed, %d placed (%.1f and %.1f a chain); %d outputs not single-bank chains" \
    $chains $removed $added [expr {$before / max(1, $chains)}] [expr {$after / max(1, $chains)}] $skipped]
}
