# CLOCK TRUNK
# The tree builder, given the whole clk net, drew two H-trees over the strip
# from the clock port at its west edge, one for the 51 clock gates and 9
# clones of them, one for the 227 ungated registers, and balanced them with
# 78 delay buffers. On the 939.7 x 277.0 um strip the register tree's top
# levels went up and down the channel at x = 418 to 426 um four times (310 to
# 624 ps at SS) before they went east, and the top's registers arrived at
# 801.9 to 1,088.8 ps, mean 868.2 ps (run T21b, measured at SS alone). Here
# the top's own trunk takes clk to taps in both bands, at equal wire length
# from one split point, and the tree builder only builds below the taps and
# the gates.
#
# build_trunk: buffers and nets of the trunk, the sinks moved to the taps;
#   returns the nets that the tree builder takes as roots.
# rehook_gates, repeat_far_gates: gates that the builder moved or cloned
#   away from their clock.
# hook_partition, pad_clock_pin: each partition's pin on its own repeaters,
#   at its target.
# balance_clock: delay buffers ahead of the tree's early branches, so that
#   every top register arrives within one delay buffer of the latest.
# advance_launchers: an earlier clock for a top register whose path into a
#   partition fails.

proc trunk_um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc trunk_dbu { um } {
  return [ord::microns_to_dbu $um]
}

# The partitions and the table: no rows, so no trunk buffer on them.
proc trunk_macros { } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [trunk_um [$box xMin]] [trunk_um [$box yMin]] [trunk_um [$box xMax]] [trunk_um [$box yMax]]]
    }
  }
  return $boxes
}

proc trunk_on_macro { x y } {
  foreach box $::trunk_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

# A vertical run at x from y0 to y1 that crosses no macro.
proc trunk_free_column { x y0 y1 } {
  set lo [expr { min($y0, $y1) }]
  set hi [expr { max($y0, $y1) }]
  foreach box $::trunk_boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x > $bx0 && $x < $bx1 && $hi > $by0 && $lo < $by1 } {
      return 0
    }
  }
  return 1
}

# A buffer is named after the net it drives, with _buf: Verilog keeps cells and
# wires in one name space, and a cell and a wire of one name stopped every
# netlist check of T21's sign-off run.
proc trunk_buffer { name x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master ${name}_buf]
  $inst setLocation [trunk_dbu $x] [trunk_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_buffers [list $name $x $y]
  return $net
}

# A run from (x0, y0) to a buffer at (x1, y1): vertical where that crosses no
# macro, repeaters at equal steps of at most the hop length, none on a macro.
proc trunk_run { name x0 y0 x1 y1 input } {
  if { [trunk_free_column $x0 $y0 $y1] } {
    set corner [list $x0 $y1]
  } else {
    set corner [list $x1 $y0]
  }
  set points [list [list $x0 $y0] $corner [list $x1 $y1]]
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set parts [expr { max(1, int(ceil($length / $::trunk_hop))) }]
  set net $input
  for { set part 1 } { $part < $parts } { incr part } {
    set along [expr { $length * $part / $parts }]
    lassign [lindex $points 0] ax ay
    lassign [lindex $points 1] bx by
    set first [expr { abs($bx - $ax) + abs($by - $ay) }]
    if { $along <= $first } {
      set f [expr { $first > 0 ? $along / $first : 0 }]
      set px [expr { $ax + ($bx - $ax) * $f }]
      set py [expr { $ay + ($by - $ay) * $f }]
    } else {
      lassign [lindex $points 2] cx cy
      set second [expr { abs($cx - $bx) + abs($cy - $by) }]
      set f [expr { ($along - $first) / $second }]
      set px [expr { $bx + ($cx - $bx) * $f }]
      set py [expr { $by + ($cy - $by) * $f }]
    }
    if { ![trunk_on_macro $px $py] } {
      set net [trunk_buffer ${name}_r$part $px $py $net]
    }
  }
  return [trunk_buffer $name $x1 $y1 $net]
}

# One band: a binary tree along x from (x, y), each level half the reach of
# the one above, so every leaf is the same wire length from the band's root.
proc trunk_band { name x y reach levels input } {
  if { $levels == 0 } {
    lappend ::trunk_taps [list $input $x $y]
    return
  }
  foreach side {0 1} sign {-1 1} {
    set cx [expr { $x + $sign * $reach }]
    set net [trunk_run ${name}_$side $x $y $cx $y $input]
    trunk_band ${name}_$side $cx $y [expr { $reach / 2.0 }] [expr { $levels - 1 }] $net
  }
}

proc build_trunk { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ::trunk_boxes [trunk_macros]
  # SLVT: the trunk is common to every register, and its forty-odd buffers
  # cost no leakage that counts; in LVT each 118 um run took 65 to 72 ps at SS
  # (run T22a).
  set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set ::trunk_buffers {}
  set ::trunk_taps {}
  # The resizer's own repeater length for the platform's buffers (151 um,
  # RSZ-0058 in the partitions' tree stage).
  set ::trunk_hop [expr { [rsz::find_max_wire_length] * 1e6 }]
  # Sinks that a tap drives without a tree: the builder's own clusters were
  # 10 to 30 sinks (CTS-0206, run T21b).
  set ::trunk_direct 16

  # Floorplan: the bands lie above and below the partitions' row, the west
  # column between the core edge and the first partition, the channels
  # between partitions.
  set x0 [trunk_um [$core xMin]]
  set x1 [trunk_um [$core xMax]]
  set row_bottom inf
  set row_top -inf
  set partitions {}
  foreach box $::trunk_boxes {
    lassign $box bx0 by0 bx1 by1
    if { $bx0 > $x0 + 1 } {
      lappend partitions $box
      set row_bottom [expr { min($row_bottom, $by0) }]
      set row_top [expr { max($row_top, $by1) }]
    }
  }
  set partitions [lsort -real -index 0 $partitions]
  set north [expr { ($row_top + [trunk_um [$core yMax]]) / 2 }]
  set south [expr { ([trunk_um [$core yMin]] + $row_bottom) / 2 }]
  set west [expr { ($x0 + [lindex $partitions 0 0]) / 2 }]
  # For the ring clock's trunk (build_ring_trunk).
  set ::trunk_bands [list $north $south]
  set ::trunk_west $west
  set channels {}
  foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    lappend channels [expr { ([lindex $left 2] + [lindex $right 0]) / 2 }]
  }
  set centre [expr { ($x0 + $x1) / 2 }]

  # Split point: in the channel nearest the strip's centre, half way between
  # the bands, so that both bands' roots are the same wire length from it.
  set split_x [lindex $channels 0]
  foreach channel $channels {
    if { abs($channel - $centre) < abs($split_x - $centre) } {
      set split_x $channel
    }
  }
  set split_y [expr { ($north + $south) / 2 }]

  # SINKS
  # What the port's net still drives once the partitions and the table are
  # off it: ungated registers and clock gates.
  set port [[$block findBTerm clk] getNet]
  set sinks {}
  foreach iterm [$port getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }

  # TRUNK
  # From the port, along the west column to the split point, a repeater in
  # each channel on the way (the partitions between them have no rows).
  set box [[lindex [$port getBTerms] 0] getBBox]
  set port_y [trunk_um [$box yMin]]
  set net [trunk_buffer clk_trunk_root $west $port_y $port]
  set x $west
  set y $port_y
  set step 0
  foreach channel $channels {
    if { $channel >= $split_x } {
      break
    }
    set net [trunk_run clk_trunk_feed[incr step] $x $y $channel $split_y $net]
    set x $channel
    set y $split_y
  }
  set net [trunk_run clk_trunk_split $x $y $split_x $split_y $net]

  # Each band: its root above or below the split point's channel at the
  # strip's centre, three levels to eight taps.
  set reach [expr { ($x1 - $x0) / 4 }]
  foreach band {north south} band_y [list $north $south] {
    set root [trunk_run clk_trunk_$band $split_x $split_y $centre $band_y $net]
    trunk_band clk_trunk_$band $centre $band_y $reach 3 $root
  }

  # The west column holds the controller, about a third of the registers: two
  # taps there, split at the median of its sinks, each a child of the nearest
  # second-level node of its band (one more run than the band taps, which
  # the balance below evens out).
  set west_ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sx sy
    if { [trunk_um $sx] < [lindex $partitions 0 0] } {
      lappend west_ys [trunk_um $sy]
    }
  }
  set west_ys [lsort -real $west_ys]
  if { [llength $west_ys] >= 2 } {
    set half [expr { [llength $west_ys] / 2 }]
    foreach band {north south} band_y [list $north $south] ys [list [lrange $west_ys $half end] [lrange $west_ys 0 $half-1]] {
      set tap_y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
      set parents {}
      foreach buffer $::trunk_buffers {
        if { [string match clk_trunk_${band}_?_? [lindex $buffer 0]] } {
          lappend parents $buffer
        }
      }
      lassign [lindex [lsort -real -index 1 $parents] 0] parent_name px py
      set tap [trunk_run clk_trunk_${band}_west $px $py $west $tap_y [$block findNet $parent_name]]
      lappend ::trunk_taps [list $tap $west $tap_y]
    }
  }

  # Each sink to the nearest tap.
  set counts {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sx sy
    set sx [trunk_um $sx]
    set sy [trunk_um $sy]
    set best {}
    set best_distance inf
    foreach tap $::trunk_taps {
      lassign $tap net tx ty
      set distance [expr { abs($tx - $sx) + abs($ty - $sy) }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    dict incr counts [$best getName]
  }
  # A tap with a few sinks drives them itself; the tree builder, given such a
  # net, added two levels (55 ps at SS, run T22a). It builds the rest.
  set roots {}
  foreach tap $::trunk_taps {
    set net [lindex $tap 0]
    set count [expr { [dict exists $counts [$net getName]] ? [dict get $counts [$net getName]] : 0 }]
    if { $count > $::trunk_direct } {
      lappend roots $net
    }
    puts [format "clock tap %s at (%.1f, %.1f) um: %d sinks%s" [$net getName] [lindex $tap 1] [lindex $tap 2] \
      $count [expr { $count > $::trunk_direct ? ", tree" : "" }]]
  }
  puts [format "clock trunk: %d buffers, split at (%.1f, %.1f) um, %d taps" \
    [llength $::trunk_buffers] $split_x $split_y [llength $::trunk_taps]]
  return $roots
}

# RING CLOCK TRUNK
# ring_clk reaches two places: the ring node's registers and its two gates
# beside the port at the west edge, and the eight ring output registers at
# the east edge, 975 um away. Given the port's whole net, the builder rooted
# an H-tree at x = 462 um: the ring outputs' clock ran 1,627 um, ten runs of
# 95 to 207 um, the gated registers' 124 um over 24 of its delay buffers and
# 7 of the balance's. The stage's clock wire (set_wire_rc -clock -layer M5:
# 19.3 ohm/um, 0.172 fF/um) is slower than the routed runs on M6 and M7
# (13.1 to 15.3 ohm/um, 0.10 to 0.22 fF/um in T26's extraction): balanced
# within 24 ps on it, the ring outputs came 217 ps sooner routed and the gated
# registers 13 ps: the ring outputs 182 ps before the port budgets' reference
# register at SS, hold -87.0 ps on ring_out (runs T26, T27).
# Here the port's sinks go to two taps, near and far, each the same wire
# length from a split point in a band, so that the wire model's error is
# common to both, and the balance pads with buffers alone: 688.8 to 710.2 ps
# on the estimate, 628.0 to 646.8 ps on the global route (T27). Returns the
# taps' nets with more sinks than the trunk's direct limit, for the builder.
proc build_ring_trunk { clock } {
  set block [ord::get_db_block]
  set saved $::trunk_buffers
  set port [[$block findBTerm $clock] getNet]
  set box [[lindex [[lindex [$port getBTerms] 0] getBPins] 0] getBBox]
  set px [trunk_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set py [trunk_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set near {}
  set far {}
  foreach iterm [$port getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [trunk_um $x]
    set y [trunk_um $y]
    # Within one repeater hop of the port: near.
    if { abs($x - $px) + abs($y - $py) <= $::trunk_hop } {
      lappend near [list $iterm $x $y]
    } else {
      lappend far [list $iterm $x $y]
    }
  }
  if { ![llength $far] || ![llength $near] } {
    puts "$clock trunk: all [expr { [llength $near] + [llength $far] }] sinks in one place, no trunk"
    return [list $port]
  }
  set centres {}
  foreach group [list $near $far] {
    set sx 0.0
    set sy 0.0
    foreach member $group {
      set sx [expr { $sx + [lindex $member 1] }]
      set sy [expr { $sy + [lindex $member 2] }]
    }
    lappend centres [list [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]]
  }
  lassign $centres near_centre far_centre
  lassign $near_centre nx ny
  lassign $far_centre fx fy
  # Split point in the band that makes the legs' vertical parts shortest, at
  # equal Manhattan length to both centres; the legs run along the band and
  # then down a free column (trunk_run), the partitions lying between.
  set band_y {}
  foreach y $::trunk_bands {
    if { $band_y eq {} || abs($y - $ny) + abs($y - $fy) < abs($band_y - $ny) + abs($band_y - $fy) } {
      set band_y $y
    }
  }
  set sx [expr { ($nx + $fx + abs($band_y - $fy) - abs($band_y - $ny)) / 2.0 }]
  set sx [expr { min(max($sx, min($nx, $fx)), max($nx, $fx)) }]
  foreach member [concat $near $far] {
    [lindex $member 0] disconnect
  }
  set root [trunk_buffer ${clock}_trunk_root $::trunk_west $py $port]
  set split [trunk_run ${clock}_trunk_split $::trunk_west $py $sx $band_y $root]
  set roots {}
  foreach side {near far} group [list $near $far] centre [list $near_centre $far_centre] {
    lassign $centre cx cy
    set tap [trunk_run ${clock}_trunk_$side $sx $band_y $cx $cy $split]
    foreach member $group {
      [lindex $member 0] connect $tap
    }
    if { [llength $group] > $::trunk_direct } {
      lappend roots $tap
    }
    puts [format "%s trunk: %s tap at (%.1f, %.1f) um, %d sinks, %.1f um from the split at (%.1f, %.1f) um" $clock \
      $side $cx $cy [llength $group] [expr { abs($cx - $sx) + abs($cy - $band_y) }] $sx $band_y]
  }
  set ::trunk_buffers $saved
  return $roots
}

# The nets behind the clock gates: the tree builder, given root nets, builds
# a tree behind a gate only if its net is listed.
proc gated_clock_nets { } {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm GCLK] getNet]
      if { $net ne "NULL" } {
        lappend nets $net
      }
    }
  }
  return $nets
}

# The clock port that a pin's net comes from, through buffers and gates.
proc clock_source { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return {}
    }
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq {} } {
      return {}
    }
    set iterm [$driver findITerm A]
    if { $iterm eq "NULL" } {
      set iterm [$driver findITerm CLK]
    }
    if { $iterm eq "NULL" } {
      return {}
    }
  }
  return {}
}

# The first trunk buffer behind a pin: the builder's buffers, its clones of
# a tap and its repeaters lie between.
proc trunk_origin { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return {}
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq {} } {
      return {}
    }
    if { [string match clk_trunk_* [$driver getName]] } {
      return $driver
    }
    set iterm [$driver findITerm A]
    if { $iterm eq "NULL" } {
      set iterm [$driver findITerm CLK]
    }
    if { $iterm eq "NULL" } {
      return {}
    }
  }
  return {}
}

proc nearest_tap { x y } {
  set best {}
  set best_distance inf
  foreach tap $::trunk_taps {
    lassign $tap net tx ty
    set distance [expr { abs($tx - $x) + abs($ty - $y) }]
    if { $distance < $best_distance } {
      set best [list $net $distance]
      set best_distance $distance
    }
  }
  return $best
}

# GATES AWAY FROM THEIR TAP
# The tree builder moves a gate towards its registers, or clones it and
# places the clone among them, clocked from a clone of the gate's driver, here
# a tap, over repeaters along the strip: the readback gate of u_bank2 went
# from x = 57 to 479 um and kept its clock from the tap at x = 60 um, and 13
# registers of the summary pipe of u_bank3, behind a clone, came at 1,046 ps,
# 160 ps after the rest (runs T22b, T22a). A gate on clk that lies nearer a
# tap than the trunk buffer that its clock comes from takes that tap; the
# clones and repeaters left without a load go.
proc rehook_gates { } {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set clk [$inst findITerm CLK]
    if { [clock_source $clk] ne "clk" } {
      continue
    }
    lassign [$clk getAvgXY] found x y
    set x [trunk_um $x]
    set y [trunk_um $y]
    set origin [trunk_origin $clk]
    if { $origin eq {} } {
      continue
    }
    lassign [$origin getLocation] ox oy
    set origin_distance [expr { abs([trunk_um $ox] - $x) + abs([trunk_um $oy] - $y) }]
    lassign [nearest_tap $x $y] tap distance
    if { $distance < $origin_distance && $tap ne [$clk getNet] } {
      $clk disconnect
      $clk connect $tap
      incr moved
    }
  }
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [$block getInsts] {
      if { ![string match BUF* [[$inst getMaster] getName]] || [string match clk_trunk_* [$inst getName]] } {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if { $out eq "NULL" || [llength [$out getITerms]] > 1 || [llength [$out getBTerms]] } {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set found 1
    }
  }
  puts "clock gates: $moved moved to their nearest tap, $removed buffers without a load removed"
}

# A gate on ring_clk that the builder cloned far from its registers' tree
# takes its clock from the original gate's net (gate_clones.tcl): the clone
# of the ring node's answer gate, 400 um east of it, clocked two registers at
# 928.0 ps against 705.1 to 757.9 ps for the rest (run T22h). Such a clock
# runs over repeaters as the trunk's do.
proc repeat_far_gates { } {
  set block [ord::get_db_block]
  set saved $::trunk_buffers
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set clk [$inst findITerm CLK]
    if { [clock_source $clk] ne "ring_clk" } {
      continue
    }
    set net [$clk getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq {} } {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$clk getAvgXY] found x y
    set dx [trunk_um $dx]
    set dy [trunk_um $dy]
    set x [trunk_um $x]
    set y [trunk_um $y]
    if { abs($dx - $x) + abs($dy - $y) <= $::trunk_hop } {
      continue
    }
    $clk disconnect
    $clk connect [trunk_run ring_clk_run[incr count] $dx $dy $x $y $net]
  }
  set ::trunk_buffers $saved
  puts "ring_clk gates: $count far from their clock given repeaters"
}

# LONG LEAVES
# The builder's repair of long clock wires spaces its repeaters for
# Liberty's 320 ps slew, not for sign-off's clock slew of 60 ps at TT, and the
# router laid those leaves on M2 and M3: ring_clk reached the eight ring
# output registers at the east end over 219 um from its last repeater, the
# answer synchroniser's 14 registers over 103 um (330 ps at TT on 28 clock
# pins, run T23). The sinks of a clock's net that lie farther than the leaf
# length from its driver, in groups of that diameter, each take a run of
# repeaters to a buffer at their centre. 40 um: T23's clock leaves of 81 um
# and less passed.
proc repeat_far_leaves { clock leaf_um } {
  set block [ord::get_db_block]
  set saved $::trunk_buffers
  set nets [list [[$block findBTerm $clock] getNet]]
  set seen {}
  set count 0
  set moved 0
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend sinks $iterm
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match BUF* $master] || [string match ICG* $master] } {
          set out [$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]]
          if { [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
    if { [llength [$net getBTerms]] } {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set dx [trunk_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set dy [trunk_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    } elseif { $driver ne {} } {
      lassign [$driver getAvgXY] found dx dy
      set dx [trunk_um $dx]
      set dy [trunk_um $dy]
    } else {
      continue
    }
    # Groups: a sink joins the first group whose first sink lies within the
    # leaf length of it.
    set groups {}
    foreach iterm $sinks {
      # Repeaters of the builder's own runs stand up to a hop apart and met
      # the limit (T23): only registers and gates count.
      if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set x [trunk_um $x]
      set y [trunk_um $y]
      if { abs($x - $dx) + abs($y - $dy) <= $leaf_um } {
        continue
      }
      set placed 0
      for { set g 0 } { $g < [llength $groups] } { incr g } {
        lassign [lindex $groups $g] gx gy members
        if { abs($x - $gx) + abs($y - $gy) <= $leaf_um } {
          lset groups $g [list $gx $gy [concat $members [list [list $iterm $x $y]]]]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend groups [list $x $y [list [list $iterm $x $y]]]
      }
    }
    foreach group $groups {
      lassign $group gx gy members
      set sx 0.0
      set sy 0.0
      foreach member $members {
        lassign $member iterm x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
      }
      set cx [expr { $sx / [llength $members] }]
      set cy [expr { $sy / [llength $members] }]
      set leaf [trunk_run ${clock}_leaf[incr count] $dx $dy $cx $cy $net]
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $leaf
        incr moved
      }
    }
  }
  set ::trunk_buffers $saved
  puts "$clock leaves: $moved sinks farther than $leaf_um um from their driver moved to $count new buffers"
}

# BALANCE
# The tree builder does not balance the branches of listed nets against each
# other: an ungated register on a tap comes one gate and one gated tree
# earlier than the gated ones (543 to 838 ps at SS, run T22b). Walking down
# from the port, each branch whose latest register is early by at least one
# delay buffer gets that many buffers ahead of it. The target is the latest
# register before any padding. A pass that counts s ps a buffer overshoots
# where a buffer gives more than s: a first pass counts 40 ps, then 25 ps,
# about one buffer, for the rest. A chain also unloads its driver, so that
# the chain's siblings come sooner: behind a clone gate that drove twelve
# registers, eleven ended 130 ps early after two passes (run T22h); a third
# pass takes them.
proc clock_node_kind { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] || [string match fakeram* [$master getName]] } {
    return other
  }
  if { [string match ICG* [$master getName]] } {
    return [expr { [[$iterm getMTerm] getName] eq "CLK" ? "gate" : "other" }]
  }
  if { [string match BUF* [$master getName]] } {
    return [expr { [[$iterm getInst] findITerm Y] ne "NULL" && [[[$iterm getInst] findITerm Y] getNet] ne "NULL" ? "buffer" : "other" }]
  }
  if { [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" } {
    return register
  }
  return other
}

proc clock_node_output { iterm } {
  set inst [$iterm getInst]
  set out [$inst findITerm [expr { [clock_node_kind $iterm] eq "gate" ? "GCLK" : "Y" }]]
  return [$out getNet]
}

# Latest register arrival below each load, by the load's instance and pin
# name; loads with a partition or the table below them go into locked too.
proc clock_cone_max { net memo_name { locked_name {} } } {
  upvar $memo_name memo
  if { $locked_name ne {} } {
    upvar $locked_name locked
  }
  set latest -inf
  set macro 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set kind [clock_node_kind $iterm]
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [string match fakeram* [$master getName]] } {
      set macro 1
      continue
    }
    if { $kind eq "register" } {
      set value [get_property [sta::find_pin $key] arrival_max_rise]
      if { $value eq "" } {
        continue
      }
    } elseif { $kind in {buffer gate} } {
      set below {}
      set value [clock_cone_max [clock_node_output $iterm] memo below]
      if { [dict size $below] || [dict exists $::clock_macro_nets [[clock_node_output $iterm] getName]] } {
        dict set locked $key 1
        set macro 1
      }
      foreach lock [dict keys $below] {
        dict set locked $lock 1
      }
      # A branch without registers (an unused tap, a dummy load) is left out.
      if { $value < -1e30 } {
        continue
      }
    } else {
      continue
    }
    dict set memo $key $value
    set latest [expr { max($latest, $value) }]
  }
  if { $macro } {
    dict set ::clock_macro_nets [$net getName] 1
  }
  return $latest
}

# A chain of count buffers between net and its loads, at the net's driver so
# that the last one drives the loads' wire as the driver did: BUFx4 each, and
# BUFx12 for the last, as the builder's delay buffers (24 ps each at SS, run
# T21b). Placed at the loads' centre, a BUFx4 drove 42 um to its leaf in 57 ps
# (run T22d).
proc clock_delay_chain { net loads count } {
  set block [ord::get_db_block]
  set small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set large [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set x {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
    }
  }
  if { $x eq {} } {
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found lx ly
      set x [expr { $x + $lx / [llength $loads] }]
      set y [expr { $y + $ly / [llength $loads] }]
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  for { set i 1 } { $i <= $count } { incr i } {
    set name clk_balance_[incr ::clock_balance_count]
    set inst [odb::dbInst_create $block [expr { $i == $count ? $large : $small }] ${name}_buf]
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

# The latest top register on clk: the target of the balance, and the
# arrival that the partitions' flops are hooked to meet.
set ::clock_balance_count 0

proc clock_target { { port clk } } {
  estimate_parasitics -placement
  set memo {}
  set ::clock_macro_nets {}
  return [clock_cone_max [[[ord::get_db_block] findBTerm $port] getNet] memo]
}

proc balance_clock { step_ps target { clock clk } } {
  set block [ord::get_db_block]
  set before $::clock_balance_count
  estimate_parasitics -placement
  set port [[$block findBTerm $clock] getNet]
  set level [list $port]
  while { [llength $level] } {
    set next {}
    set memo {}
    set locked {}
    set ::clock_macro_nets {}
    clock_cone_max $port memo locked
    foreach net $level {
      set groups {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if { ![dict exists $memo $key] } {
          continue
        }
        # A branch that also clocks a partition or the table keeps its
        # delay: those pins are hooked already.
        set count [expr { int(($target - [dict get $memo $key]) / $step_ps) }]
        if { $count > 0 && ![dict exists $locked $key] } {
          dict lappend groups $count $iterm
        }
        if { [clock_node_kind $iterm] in {buffer gate} } {
          lappend next [clock_node_output $iterm]
        }
      }
      dict for {count loads} $groups {
        clock_delay_chain $net $loads $count
      }
    }
    estimate_parasitics -placement
    set level $next
  }
  puts [format "%s balance: target %.1f ps, %d delay buffers of %.0f ps" $clock $target \
    [expr { $::clock_balance_count - $before }] $step_ps]
}

# PARTITIONS
# A partition's flops come its view's insertion delay after its clock pin,
# and its pin holds 18.0 fF (bank) or 14.1 fF (crossbar) in the SS views, too
# much to hang on a trunk net without slowing the taps behind it. Each pin
# gets its own repeaters from a trunk buffer chosen below; delay buffers
# ahead of the repeaters then bring the pin to within one buffer of the
# target. Returns the chain's first input and the pin's arrival.
# The point 2 um outside the macro that (x, y) lies in or on the edge of.
proc outside_point { x y } {
  foreach box $::trunk_boxes {
    lassign $box x0 y0 x1 y1
    if { $x < $x0 - 1 || $x > $x1 + 1 || $y < $y0 - 1 || $y > $y1 + 1 } {
      continue
    }
    set exits [list [expr { abs($x - $x0) }] [list [expr { $x0 - 2 }] $y] [expr { abs($x1 - $x) }] [list [expr { $x1 + 2 }] $y] \
      [expr { abs($y - $y0) }] [list $x [expr { $y0 - 2 }]] [expr { abs($y1 - $y) }] [list $x [expr { $y1 + 2 }]]]
    return [lindex [lsort -real -stride 2 -index 0 $exits] 1]
  }
  return [list $x $y]
}

proc hook_partition { iterm target } {
  set block [ord::get_db_block]
  set inst_name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set x [trunk_um $x]
  set y [trunk_um $y]
  # Each trunk buffer predicts the pin at its own arrival plus 62 ps for
  # each run of up to the hop length (the chains' BUFx16f runs along the band,
  # run T22g) and 10 ps to the pin.
  set candidates {}
  set soonest inf
  foreach buffer $::trunk_buffers {
    lassign $buffer name bx by
    set arrival [get_property [sta::find_pin ${name}_buf/Y] arrival_max_rise]
    set distance [expr { abs($bx - $x) + abs($by - $y) }]
    set predicted [expr { $arrival + 62.0 * max(1, ceil($distance / $::trunk_hop)) + 10.0 }]
    lappend candidates [list $name $bx $by $predicted $distance $arrival]
    set soonest [expr { min($soonest, $predicted) }]
  }
  # Of those that meet the target, or come within 60 ps of the soonest where
  # none does, the latest trunk buffer: the more of the clock path the pin
  # shares with the registers, the less the derates take from the paths
  # between them. Hung from the port's root buffer, u_bank3 shared 48 ps of
  # clock path with the registers, from the split point 287 ps; its worst
  # setup paths in and out summed -193.7 ps and -119.3 ps (runs T22g,
  # T22f). 60 ps is about one run.
  set bound [expr { max($target, $soonest + 60.0) }]
  set best {}
  foreach candidate $candidates {
    if { [lindex $candidate 3] <= $bound && ($best eq {} || [lindex $candidate 5] > [lindex $best 5]) } {
      set best $candidate
    }
  }
  lassign $best name bx by predicted distance
  # The chain runs as the trunk's do, vertical in a free column and along the
  # bands, to a point 2 um outside the partition's edge: repeaters on a
  # straight line over the partition went to its edges in the repair's
  # legalisation and moved the pins by -19 to +60 ps against the registers
  # (run T22f).
  lassign [outside_point $x $y] ox oy
  set first_index [llength $::trunk_buffers]
  set saved $::trunk_buffers
  set net [trunk_run ${inst_name}_clk_chain $bx $by $ox $oy [$block findNet $name]]
  set first [[$block findInst [lindex $::trunk_buffers $first_index 0]_buf] findITerm A]
  set stages [expr { [llength $::trunk_buffers] - $first_index }]
  set ::trunk_buffers $saved
  $iterm connect $net
  set arrival [pad_clock_pin $first [sta::find_pin $inst_name/clk] $target]
  puts [format "%s clock from %s over %d repeaters: %.1f ps for a target of %.1f ps (%.1f predicted)" $inst_name \
    $name $stages $arrival $target $predicted]
  return [list $first $arrival]
}

# Delay buffers ahead of a chain's first input until the pin at its end
# comes within one buffer of the target; returns the pin's arrival.
proc pad_clock_pin { first pin target } {
  foreach step_ps {40.0 25.0} {
    estimate_parasitics -placement
    set count [expr { int(($target - [get_property $pin arrival_max_rise]) / $step_ps) }]
    if { $count > 0 } {
      clock_delay_chain [$first getNet] [list $first] $count
    }
  }
  estimate_parasitics -placement
  return [get_property $pin arrival_max_rise]
}

# EARLY LAUNCH
# With the partitions' flops level with the top's registers, a one-cycle
# link across the strip can need more than the cycle: req_q of the readback
# of u_bank3, at the west end, reached u_bank3/rb_req 909 um away with 906 ps
# of data and 116.9 ps of the view's setup, -153.0 ps after the repair,
# while it had 486.9 ps of setup slack at its own input (run T22i; T21b
# passed it through u_bank3's clock, 215 ps late, which cost the reverse
# direction -55.8 ps). A top register that launches a failing path into a
# partition takes an earlier clock from its own clock path, by the path's
# miss or its input slack less 50 ps, whichever is smaller; hold repair then
# pads what that costs behind it.
proc advance_launchers { } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set moved {}
  # The paths are read out first: an edit of the netlist leaves them stale
  # (a crash in the property read).
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
    lappend failing [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
  }
  foreach entry $failing {
    lassign $entry start end path_slack
    # Ports have no instance: neither end may be one.
    if { [catch { sta::sta_to_db_pin $end } end_iterm] || $end_iterm eq "NULL" || $end_iterm eq ""
      || [catch { sta::sta_to_db_pin $start } out] || $out eq "NULL" || $out eq "" } {
      continue
    }
    if { ![[[$end_iterm getInst] getMaster] isBlock] } {
      continue
    }
    # The path starts at the register's output.
    set inst [$out getInst]
    set clk [$inst findITerm CLK]
    if { $clk eq "NULL" } {
      continue
    }
    if { [$inst getName] in $moved || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set room inf
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK" } {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if { $slack ne "" } {
          set room [expr { min($room, $slack) }]
        }
      }
    }
    set shift [expr { min(-$path_slack, $room - 50.0) }]
    if { $shift < 25.0 } {
      continue
    }
    # A buffer of its own, fed from the net on the register's clock path,
    # back through buffers only, whose arrival comes nearest its own less the
    # shift and the buffer (24 ps, run T21b's delay buffers). Hung straight
    # on a chain's net, the register slowed a BUFx4 that led to 627 other
    # registers by 40 to 50 ps, and the table SRAM took that net as its
    # nearest leaf, 150 ps early (run T22j).
    set clk_pin [sta::find_pin [$inst getName]/CLK]
    set arrival [get_property $clk_pin arrival_max_rise]
    set want [expr { $arrival - $shift - 24.0 }]
    set best {}
    set best_error inf
    set iterm $clk
    for { set depth 0 } { $depth < 64 } { incr depth } {
      set net [$iterm getNet]
      set driver {}
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver $candidate
        }
      }
      if { $driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set at [get_property [sta::find_pin [[$driver getInst] getName]/Y] arrival_max_rise]
      if { abs($at - $want) < $best_error } {
        set best $net
        set best_error [expr { abs($at - $want) }]
      }
      set iterm [[$driver getInst] findITerm A]
    }
    if { $best eq {} || $best eq [$clk getNet] } {
      continue
    }
    lassign [$clk getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clk_early_[llength $moved]_buf]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block clk_early_[llength $moved]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clk disconnect
    $clk connect $net
    lappend moved [$inst getName]
    estimate_parasitics -placement
    puts [format "%s launches %s at %.1f ps: clock from %s over a buffer, %.1f ps instead of %.1f ps (input slack %.1f ps)" \
      [$inst getName] [get_full_name $end] $path_slack [$best getName] \
      [get_property $clk_pin arrival_max_rise] $arrival $room]
  }
  puts "early launch: [llength $moved] registers"
}
