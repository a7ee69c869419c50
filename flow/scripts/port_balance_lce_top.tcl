# PORT REGISTER BALANCE OF THE TOP'S CLOCK TREE
# Sign-off holds each register on a port path within 5% of the period (55.6 ps) of the
# port registers' mean clock arrival, at every corner ('signoff help timing', clocks). The
# tree stage pads every branch to the latest register on placement estimates
# (balance_clock, trunk_lce_top.tcl), and on routed wires some padded branches come out
# late: g_port[1]'s gated branch 65.3 ps after the mean on T33e's extraction, the other
# late branches under 55 ps (run T34r). The ECO repair (eco_repair_lce_top.tcl) balances
# them on the route's extraction before it repairs slew and hold:
#  1. Flavour swaps. A buffer on the clock path of registers outside the window takes
#     the faster flavour (R to L, L to SL: 4 to 5 ps less for a BUFx4 at SS) for late
#     registers, or the slower one (SL to L, L to R: 8 to 10 ps more) for early ones.
#     The flavours share their footprint and pins, so the change is timed on the
#     extracted wires without an estimate. A swap stays when the port registers' widest
#     deviation from their mean falls, or stays while fewer registers lie outside the
#     window, and setup at SS stays at ECO_SETUP_MARGIN or at its value before the
#     balance, the lower of the two; otherwise it is undone.
#  2. Padding removal, where swaps leave registers late: a padding buffer (clk_balance_*)
#     that is a pure delay stage (one load on its input net and one on its output net)
#     is taken out, as in the final ECO stage of T34r (eco_final_lce_top.tcl). The new
#     net is timed on the placement estimate until it is routed (T34: 6.3 ps later routed).
#  3. Clock-pin slew: a padding buffer that drives its one register over the slew limit
#     moves to the midpoint between its place and its register's (padding_moves).
# Needs port_skew_lce_top.tcl (net_driver, net_loads, clock_registers, port_skew) and
# ::tolerance, the window about the mean in ps at SS.

# Cells on the clock path of a register that can take another flavour, nearest first:
# the buffers up to the clock port. Clock gates are passed, not swapped: the timer takes
# a gate of another flavour for a cell of other arcs and drops the parasitics of its
# pins' nets, which a swap back does not restore (run T35p: 10.8 ps off on
# g_port[1]'s registers after an ICGx1 went to R and back); a buffer's twin keeps them.
proc clock_path_cells { inst } {
  set block [ord::get_db_block]
  set cells {}
  set net [[[$block findInst $inst] findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq {} } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match BUF* $master] } {
      lappend cells [$cell getName]
      set net [[$cell findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $cells
}

# The master of the same cell one flavour faster or slower, or {} where there is none.
proc flavour_twin { master_name direction } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour] } {
    return {}
  }
  set order {R L SL}
  set index [expr { [lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1) }]
  if { $index < 0 || $index > 2 } {
    return {}
  }
  set twin [[ord::get_db] findMaster $stem[lindex $order $index]]
  if { $twin eq "NULL" } {
    return {}
  }
  return $twin
}

# Widest deviation from the mean and the count outside the window.
proc port_spread { registers } {
  lassign [port_skew $registers] arrivals mean late early
  set over [llength [lmap {inst a} $arrivals { if { abs($a - $mean) <= $::tolerance } continue; set inst }]]
  return [list [expr { max($late - $mean, $mean - $early) }] $over $arrivals $mean]
}

# Flavour swaps, one at a time, each timed again (item 1 above). Returns the swaps kept,
# as cell, old master, new master.
proc flavour_balance { registers setup_floor { max_trials 300 } } {
  set block [ord::get_db_block]
  set paths [dict create]
  set below [dict create]
  foreach inst $registers {
    set cells [clock_path_cells $inst]
    dict set paths $inst $cells
    foreach cell $cells {
      dict lappend below $cell $inst
    }
  }
  set kept {}
  set refused [dict create]
  set trials 0
  lassign [port_spread $registers] spread over arrivals mean
  while { $spread > $::tolerance && $trials < $max_trials } {
    # Candidates: each cell on the paths of registers outside the window, in the
    # direction that brings them in; the one on the most such paths first, and of those
    # the one with the fewest port registers below it.
    set counts [dict create]
    dict for {inst a} $arrivals {
      set deviation [expr { $a - $mean }]
      if { abs($deviation) <= $::tolerance } {
        continue
      }
      set direction [expr { $deviation > 0 ? "faster" : "slower" }]
      foreach cell [dict get $paths $inst] {
        if { [dict exists $refused $cell,$direction] } {
          continue
        }
        set master [[[$block findInst $cell] getMaster] getName]
        if { [flavour_twin $master $direction] eq {} } {
          continue
        }
        dict incr counts [list $cell $direction]
      }
    }
    if { ![dict size $counts] } {
      break
    }
    set best {}
    dict for {key count} $counts {
      set size [llength [dict get $below [lindex $key 0]]]
      if { $best eq {} || $count > [lindex $best 1]
           || ($count == [lindex $best 1] && $size < [lindex $best 2]) } {
        set best [list $key $count $size]
      }
    }
    lassign [lindex $best 0] cell direction
    set inst [$block findInst $cell]
    set old [$inst getMaster]
    set new [flavour_twin [$old getName] $direction]
    incr trials
    $inst swapMaster $new
    lassign [port_spread $registers] spread_new over_new arrivals_new mean_new
    set better [expr { $spread_new < $spread - 0.1 || ($spread_new <= $spread + 0.01 && $over_new < $over) }]
    set setup [expr { $better ? [sta::worst_slack -max -corner SS] : 0 }]
    if { !$better || $setup < $setup_floor } {
      $inst swapMaster $old
      dict set refused $cell,$direction 1
      continue
    }
    utl::info FLW 768 [format "%s %s to %s: widest %.1f to %.1f ps, %d to %d outside, setup %.1f ps" \
      $cell [$old getName] [$new getName] $spread $spread_new $over $over_new $setup]
    lappend kept $cell [$old getName] [$new getName]
    lassign [list $spread_new $over_new $arrivals_new $mean_new] spread over arrivals mean
  }
  utl::info FLW 769 [format "%d flavour swaps kept of %d tried; widest deviation %.1f ps, %d port registers outside %.1f ps" \
    [expr { [llength $kept] / 3 }] $trials $spread $over $::tolerance]
  return $kept
}

# PADDING REMOVAL (item 2, as eco_final_lce_top.tcl)
# The balance's padding buffers on the clock path of a register, nearest first, that are
# pure delay stages (one load on their input net, one on their output net).
proc padding_buffers { inst } {
  set block [ord::get_db_block]
  set buffers {}
  set net [[[$block findInst $inst] findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq {} } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match BUF* $master] } {
      set in [[$cell findITerm A] getNet]
      if { [string match clk_balance_* [$cell getName]] && [llength [net_loads $in]] == 1
           && [llength [net_loads $net]] == 1 && [llength [$net getBTerms]] == 0 } {
        lappend buffers [$cell getName]
      }
      set net $in
    } elseif { [string match ICG* $master] } {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $buffers
}

# Every register and gate whose clock passes a cell, with the worst setup slack at SS on
# their data and enable pins.
proc clock_subtree_setup { cell_name } {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $cell_name] findITerm Y] getNet]]
  set worst 1e30
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match BUF* $master] } {
          set out [[$inst findITerm Y] getNet]
          if { $out ne "NULL" } {
            lappend next $out
          }
          continue
        }
        if { [string match ICG* $master] } {
          set out [[$inst findITerm GCLK] getNet]
          if { $out ne "NULL" } {
            lappend next $out
          }
        }
        foreach data [$inst getITerms] {
          set pin_name [[$data getMTerm] getName]
          if { ![$data isInputSignal] || $pin_name in {CLK} || [$data getNet] eq "NULL" } {
            continue
          }
          set slack [get_property [sta::find_pin [$inst getName]/$pin_name] slack_max]
          if { $slack ne "" && $slack < $worst } {
            set worst $slack
          }
        }
      }
    }
    set nets $next
  }
  return $worst
}

# The buffer's input driver takes its load: one new net, the two old ones removed.
proc bypass_buffer { cell_name } {
  set block [ord::get_db_block]
  set cell [$block findInst $cell_name]
  set in [[$cell findITerm A] getNet]
  set out [[$cell findITerm Y] getNet]
  set driver [net_driver $in]
  set load [lindex [net_loads $out] 0]
  set net [odb::dbNet_create $block ${cell_name}_bypass]
  $net setSigType CLOCK
  if { [$out getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule [$out getNonDefaultRule]
  }
  $driver disconnect
  $load disconnect
  $driver connect $net
  $load connect $net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $in
  odb::dbNet_destroy $out
}

# One round: registers over the window late are covered by the padding buffer that lies
# on the most of their paths (on a tie, the nearest the root); its delay, from its input
# pin to its load's, comes off every port register below it, which must stay within the
# window early and keep ECO_SETUP_MARGIN of setup. Returns the buffers taken.
proc balance_round { registers } {
  lassign [port_skew $registers] arrivals mean
  set paths [dict create]
  foreach inst $registers {
    dict set paths $inst [padding_buffers $inst]
  }
  set taken {}
  set refused {}
  while { 1 } {
    set mean [mean [dict values $arrivals]]
    set counts [dict create]
    set depth [dict create]
    dict for {inst a} $arrivals {
      if { $a - $mean <= $::tolerance } {
        continue
      }
      set buffers [dict get $paths $inst]
      for { set i 0 } { $i < [llength $buffers] } { incr i } {
        set buffer [lindex $buffers $i]
        if { $buffer in $taken || $buffer in $refused } {
          continue
        }
        dict incr counts $buffer
        dict set depth $buffer $i
      }
    }
    if { ![dict size $counts] } {
      break
    }
    set best {}
    set best_key {}
    dict for {buffer count} $counts {
      set key [list $count [dict get $depth $buffer]]
      if { $best eq {} || [lindex $key 0] > [lindex $best_key 0]
           || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1]) } {
        set best $buffer
        set best_key $key
      }
    }
    set cell [[ord::get_db_block] findInst $best]
    set load [lindex [net_loads [[$cell findITerm Y] getNet]] 0]
    set delay [expr { [get_property [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
                      - [get_property [sta::find_pin $best/A] arrival_max_rise] }]
    set below [lmap inst $registers { if { $best ni [dict get $paths $inst] } continue; set inst }]
    set earliest [tcl::mathfunc::min {*}[lmap inst $below { dict get $arrivals $inst }]]
    set setup [clock_subtree_setup $best]
    if { $earliest - $delay - $mean < -$::tolerance || $setup - $delay < $::env(ECO_SETUP_MARGIN) } {
      utl::info FLW 754 [format "%s kept: %.1f ps of delay over %d port registers, the earliest %+.1f ps, setup %.1f ps" \
        $best $delay [llength $below] [expr { $earliest - $mean }] $setup]
      lappend refused $best
      continue
    }
    utl::info FLW 755 [format "%s taken out: %.1f ps of delay over %d port registers (%d over), setup %.1f ps below it" \
      $best $delay [llength $below] [dict get $counts $best] $setup]
    lappend taken $best
    foreach inst $below {
      dict set arrivals $inst [expr { [dict get $arrivals $inst] - $delay }]
    }
  }
  return $taken
}

# CLOCK SLEW AT THE PADDING (item 3)
# Sign-off holds clock-pin slew to 60 ps at TT. A padding buffer placed on estimates can
# drive its one register over a long wire (g_port[5]'s data registers: 94.5 ps at TT in
# S13 on T33e). Such a buffer moves to the midpoint between its place and its register's,
# which halves the wire it drives; its input wire grows by as much, at the buffer's input,
# where sign-off sets no limit. Returns buffer, x, y for each move; the caller places them
# once the other cells are locked.
proc padding_moves { limit } {
  set block [ord::get_db_block]
  set moves {}
  foreach inst [dict keys [clock_registers clk]] {
    set slew [get_property [sta::find_pin $inst/CLK] slew_max]
    if { $slew <= $limit } {
      continue
    }
    set register [$block findInst $inst]
    set driver [net_driver [[$register findITerm CLK] getNet]]
    if { $driver eq {} } {
      continue
    }
    set buffer [$driver getInst]
    if { ![string match clk_balance_* [$buffer getName]] || [llength [net_loads [$driver getNet]]] != 1 } {
      utl::info FLW 766 [format "%s: clock slew %.1f ps at SS, driven by %s, which is no padding buffer of one load" \
        $inst $slew [$buffer getName]]
      continue
    }
    lassign [$buffer getLocation] bx by
    lassign [$register getLocation] rx ry
    lappend moves $buffer [expr { ($bx + $rx) / 2 }] [expr { ($by + $ry) / 2 }]
    utl::info FLW 767 [format "%s: clock slew %.1f ps at SS; %s moves %.1f um towards it" $inst $slew \
      [$buffer getName] [expr { (abs($rx - $bx) + abs($ry - $by)) / 2.0 / [$block getDbUnitsPerMicron] }]]
  }
  return $moves
}
