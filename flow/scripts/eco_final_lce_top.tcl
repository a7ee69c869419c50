source flow/scripts/session_lce_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clear_lce_top.tcl
source flow/scripts/port_skew_lce_top.tcl

# FINAL ECO OF THE TOP, FIRST STEP: REPAIR ON THE ROUTED WIRES
# Not part of the build: no make target of this tree runs it. It ran through the make
# target lce_top-eco-final of commit b7b4f90 (flow/top.mk there), which sets its
# environment; the ECO stage (eco_repair_lce_top.tcl) now balances the port registers
# and repairs hold before the route of every net.
# The routed top after its ECO route (6_eco.odb, before fill), timed on the extraction of
# those wires (6_eco.spef, or sign-off's parasitics: ECO_FINAL_SPEF_SS and _FF). The ECO
# route (eco_route_lce_top.tcl) routes every net again, so its result is the first that
# sign-off's wires match; no repair ran after it until this stage. Here, in order:
#  1. Port registers: sign-off holds each register on a port path within 5% of the period
#     (55.6 ps) of their mean clock arrival ('signoff help timing', clocks). The tree stage
#     pads every branch to the latest register on placement estimates (balance_clock,
#     trunk_lce_top.tcl); a padded branch that comes out late on the routed wires loses
#     one of its padding buffers (clk_balance_*) here, where that buffer is a pure delay
#     stage: one load on its input net and one on its output net, so that the two nets
#     become one and no other branch sees another load. A padding buffer whose register's
#     clock pin is over the slew limit moves towards that register.
#  2. Slew and capacitance, then hold at SS and FF with ECO_HOLD_MARGIN, on the routed
#     wires; setup is not repaired, and hold repair keeps setup (no -allow_setup_violations).
#  3. New and resized cells legalised with every other cell locked; the nets whose pins
#     changed or whose cells moved lose their wires; incremental global route.
# eco_final_route_lce_top.tcl routes those nets among the kept wires and writes the final
# files. ECO_FINAL_TOLERANCE is the port-register window that the balance aims for, in
# ps at SS on the flow's extraction.
set build $::env(TOP_BUILD)
read_db $build/6_eco.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set ::spefs [dict create SS $::env(ECO_FINAL_SPEF_SS) FF $::env(ECO_FINAL_SPEF_FF)]
dict for {corner spef} $::spefs {
  if { ![file exists $spef] || [file mtime $spef] < [file mtime $build/6_eco.odb] } {
    utl::error FLW 750 "$spef is missing or older than $build/6_eco.odb"
  }
}
set tolerance $::env(ECO_FINAL_TOLERANCE)

# PARASITICS
# As the first ECO stage: the resizer's placement estimate first, so that nets it changes
# are estimated, then the extraction on every net it names, read twice with the SDC in
# between (the budgets count from the mean clock arrival on the wires). Read again after
# the clock edits: a net that the balance makes is not in the SPEF and keeps its estimate.
proc load_parasitics {} {
  read_constraints
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  foreach pass {wires budgets} {
    dict for {corner spef} $::spefs {
      read_spef -corner $corner $spef
    }
    if { $pass eq "wires" } {
      read_constraints
      set_wire_rc -clock -layer M5
    }
  }
  report_parasitic_annotation
}

proc report_eco_timing { step } {
  utl::info FLW 751 [format "%s: setup %.1f ps at SS (TNS %.1f ps); hold %.1f ps at FF (TNS %.1f ps), %.1f ps at SS" \
    $step [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS] \
    [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF] \
    [sta::worst_slack -min -corner SS]]
  utl::info FLW 752 [format "%s: %d setup and %d hold endpoints missing; %d slew, %d capacitance misses" $step \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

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
          # The tree builder's dummy loads drive nothing.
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

# One round: registers over the tolerance late are covered by the padding buffer that
# lies on the most of their paths (on a tie, the nearest the root); its delay, from its
# input pin to its load's, comes off every port register below it, which must stay
# within the tolerance early and keep ECO_SETUP_MARGIN of setup. Returns the buffers
# taken.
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

load_parasitics
report_eco_timing "routed parasitics"
set registers [port_registers]
report_port_skew "routed parasitics" $registers

# SNAPSHOT
# Cells by master and place, nets by their pins, to find afterwards which wires to remove.
proc snapshot { } {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

global_route -start_incremental

# 1. PORT REGISTER BALANCE
# At most three rounds, each timed again on the routed wires.
set bypassed 0
for { set round 1 } { $round <= 3 } { incr round } {
  set taken [balance_round $registers]
  if { ![llength $taken] } {
    break
  }
  foreach buffer $taken {
    bypass_buffer $buffer
    incr bypassed
  }
  load_parasitics
  report_port_skew "balance round $round" $registers
}
utl::info FLW 756 "$bypassed padding buffers taken out of the clock tree"
report_eco_timing "after the balance"

# CLOCK SLEW AT THE PADDING
# Sign-off holds clock-pin slew to 60 ps at TT. A padding buffer placed on estimates can
# drive its one register over a long wire (g_port[5]'s data registers: 94.5 ps at TT in
# S13 on T33e). Such a buffer moves to the midpoint between its place and its register's,
# which halves the wire it drives; its input wire grows by as much, at the buffer's input,
# where sign-off sets no limit. ECO_FINAL_CLOCK_SLEW is the slew at SS, in ps, above which
# a register's padding buffer moves. The moved buffers' nets keep their extracted wires in
# this session; the final route's extraction times them.
set padding_moves {}
foreach inst [dict keys [clock_registers clk]] {
  set slew [get_property [sta::find_pin $inst/CLK] slew_max]
  if { $slew <= $::env(ECO_FINAL_CLOCK_SLEW) } {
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
  lappend padding_moves $buffer [expr { ($bx + $rx) / 2 }] [expr { ($by + $ry) / 2 }]
  utl::info FLW 767 [format "%s: clock slew %.1f ps at SS; %s moves %.1f um towards it" $inst $slew \
    [$buffer getName] [expr { (abs($rx - $bx) + abs($ry - $by)) / 2.0 / [$block getDbUnitsPerMicron] }]]
}

# Every placed cell is locked, so that legalisation moves only the repair's new and
# resized cells, and their neighbours' wires stay.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach {buffer x y} $padding_moves {
  $buffer setPlacementStatus PLACED
  $buffer setLocation $x $y
}

# 2. REPAIR
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
report_eco_timing "after repair_design"
if { [catch { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) } message] } {
  utl::warn FLW 757 "hold repair stopped: $message"
}
report_eco_timing "after hold repair"
report_port_skew "after hold repair" $registers

# 3. PLACEMENT AND TOUCHED NETS
# As the first ECO stage (eco_repair_lce_top.tcl): resized cells are unlocked, new cells
# over a partition go to its nearest edge, and a net is routed again when its pins changed
# or one of its cells moved or took a master of another footprint.
foreach inst $locked {
  set name [$inst getName]
  if { [dict exists $cells_before $name]
       && [[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0] } {
    $inst setPlacementStatus PLACED
  }
}
clear_partitions
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

proc footprint { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}
lassign [snapshot] cells_after nets_after
set moved {}
set added 0
set swapped 0
dict for {name cell} $cells_after {
  if { ![dict exists $cells_before $name] } {
    dict set moved $name 1
    incr added
    continue
  }
  set before [dict get $cells_before $name]
  if { $before eq $cell } {
    continue
  }
  if { [lrange $before 1 end] eq [lrange $cell 1 end]
       && [footprint [lindex $before 0]] eq [footprint [lindex $cell 0]] } {
    incr swapped
    continue
  }
  dict set moved $name 1
}
set removed [llength [lmap name [dict keys $cells_before] { if { [dict exists $cells_after $name] } continue; set name }]]
utl::info FLW 758 "$added cells added, $removed removed; $swapped took a master of the same footprint, their wires stay"
set destroyed 0
set new_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $nets_after $name] } {
    continue
  }
  if { ![dict exists $nets_before $name] } {
    incr new_nets
    continue
  }
  set touched [expr { [dict get $nets_before $name] ne [dict get $nets_after $name] }]
  if { !$touched } {
    foreach pin [dict get $nets_after $name] {
      if { [dict exists $moved [lindex $pin 0]] } {
        set touched 1
        break
      }
    }
  }
  if { $touched && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 759 "[dict size $moved] cells new, moved or resized; wires of $destroyed nets removed; $new_nets new nets"

global_route -end_incremental -allow_congestion -congestion_report_file $build/6_eco_final_congestion.rpt
global_connect

# A net with two or more pins and neither wires nor a guide would be left open.
set open {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 } {
    lappend open [$net getName]
  }
}
if { [llength $open] } {
  utl::error FLW 760 "[llength $open] routable nets with neither wires nor a guide: [lrange $open 0 9]"
}
write_db $build/6_eco_final_repair.odb

report_eco_timing "final ECO repair, estimate"
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -violators
check_constraints
