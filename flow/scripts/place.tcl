source flow/scripts/session.tcl
source flow/scripts/checks.tcl
source flow/scripts/pins.tcl
source flow/scripts/entry_array.tcl
source flow/scripts/access_pad.tcl
source flow/scripts/gate_split.tcl
source flow/scripts/grt_regions.tcl

read_db $build/3_scan.odb
load_constraints
set block [ord::get_db_block]
set density $::env(PLACE_DENSITY)
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# ABC's buffers are sized for no placement; repair_design buffers the placed nets again.
remove_buffers

# ENTRY ARRAY
# The bank's accumulator entries in an array in the middle of the logic column, between the
# SRAM pin edges, clear of the column's ends, where the ports' registers stand
# (entry_array.tcl). An array of 8 x 32 tiles filled to half by the entries (R10a, R10b)
# left a knot of 22,000 overflowed edges in its middle at the first global route: the
# synthesis paired the entries in the one-hot read's 17 trees at random, 39% of the bank's
# wire. Spread over 16 x 16 tiles filled to 30%, nearly the whole column, the knot fell to
# about 4,000 and the route's iterations cleared it (R10c, R10f), but the detailed route
# did not (R11b); the read is now a select tree by the group's bits (R13). ENTRY_COLUMNS,
# ENTRY_FILL and ENTRY_END_UM set the shape; ENTRY_COLUMNS=0 places the entries freely, as
# through run R6.
set entry_anchors {}
if {$::env(LEVEL) eq "lce_bank" && [env_or ENTRY_COLUMNS 16] > 0} {
  set west {}
  set east {}
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMax] <= $middle} {
        lappend west [$box xMax]
      } else {
        lappend east [$box xMin]
      }
    }
  }
  set x_mid [expr {([tcl::mathfunc::max {*}$west] + [tcl::mathfunc::min {*}$east]) / 2}]
  set end [expr {round([env_or ENTRY_END_UM 12.0] * [$block getDbUnitsPerMicron])}]
  # ENTRY_ORDER=index puts entry g in tile g: the read's selects join entries g and g ^ 1,
  # then pairs of pairs, so its first four levels stay within a row. Its half-perimeter wire
  # was 98.0 mm of 515.0 mm at placement, and the global route's 715 mm (36.6% of M2-M5),
  # against 103.3 of 539.2 mm and 747 mm (38.4%) in the order of a free global placement
  # (ENTRY_ORDER=placed; R13c against R13b). The one-hot read of a73bfea paired the entries
  # at random: 270 of 717 mm at placement and 952 mm (52.5%) routed, so ordered (R10f).
  set order {}
  if {[env_or ENTRY_ORDER index] eq "placed"} {
    global_placement -density $density -pad_left 1 -pad_right 1
    set order [placed_entry_order [env_or ENTRY_COLUMNS 16]]
  }
  set entry_anchors [place_entry_array $x_mid [expr {[$core yMin] + $end}] [expr {[$core yMax] - $end}] \
    [env_or ENTRY_COLUMNS 16] [env_or ENTRY_FILL 0.3] $order]
}

# PLACEMENT FOR THE CHAINS
# A first placement without timing puts the flops where the chains are ordered.
global_placement -density $density -pad_left 1 -pad_right 1

# CLOCK GATE SPLIT
# Each clock gate of more than GATE_SPLIT_SINKS sinks (per level in partition.mk; 0 is off)
# is cut into clones by its flops' places (gate_split.tcl), before the chains below take
# each clone's flops as a gate of their own.
split_clock_gates [env_or GATE_SPLIT_SINKS 0]

# SCAN CHAINS
# SCAN_ORDER=strip (set per level in partition.mk): the flops are cut by x into one strip per
# chain, equal in count, and each strip is walked north to south in bands of 2.7 um (10 rows),
# in alternate directions. SCAN_ORDER=gate: the flops are taken clock gate by clock gate,
# each gate's flops walked in bands across their own bounding box, and the list is cut into
# equal chains. A link between registers of two gates shares only the tree above the gates,
# so the timer's derates stand on both branches; in the crossbar's strips, where port and
# slot words interleave bit by bit, 2,987 of the 2,992 hold-buffered scan links (4,384 of the
# 6,460 hold buffers after the tree) joined two gates (run R12, R9d's tree). A band of
# sqrt(3 x area / flops) makes a walk's across and upright wire equal.
# Chain k runs from scan_in[k] to scan_out[k]. SDFH has only QN, so the chain inverts at
# every flop.
set inputs [port_bits scan_in]
set outputs [port_bits scan_out]
set chains [llength $inputs]
set die [$block getDieArea]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]

# The clock gate above a flop, through buffers; "clk" for the ungated clock.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return clk
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return clk
}

# Flops {inst x y} walked in bands of band dbu south from top, alternately west to east and
# east to west (towards x = 0 from right).
proc band_walk {flops band top right} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {($top - $y) / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? $right - $x : $x}]]
  }
  lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}
}

set order {}
if {[env_or SCAN_ORDER strip] eq "gate"} {
  set gates [dict create]
  foreach flop $flops {
    dict lappend gates [clock_gate [lindex $flop 0]] $flop
  }
  foreach gate [lsort [dict keys $gates]] {
    set members [dict get $gates $gate]
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) \
      * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    set band [expr {max(2700, round(sqrt(3.0 * $area / [llength $members])))}]
    lappend order {*}[band_walk $members $band [tcl::mathfunc::max {*}$ys] [tcl::mathfunc::max {*}$xs]]
  }
  utl::info FLW 503 "scan order by clock gate: [dict size $gates] gates"
} else {
  set flops [lsort -integer -index 1 $flops]
  for {set k 0} {$k < $chains} {incr k} {
    lappend order {*}[band_walk [lrange $flops [expr {$k * $total / $chains}] \
      [expr {($k + 1) * $total / $chains - 1}]] 2700 [$die yMax] [$die xMax]]
  }
}

for {set k 0} {$k < $chains} {incr k} {
  set strip [lrange $order [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]

  set port [$block findBTerm [lindex $inputs $k]]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [lindex $inputs $k]]
    $port connect $previous
  }
  foreach inst $strip {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low; the tie cell goes with its net.
  set port [$block findBTerm [lindex $outputs $k]]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 501 "chain $k: [llength $strip] flops"
}

set open 0
foreach flop $flops {
  if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  utl::error FLW 502 "$open scan inputs left open"
}

# PORT BUFFERS
# Each port that switches gets its own buffer.
buffer_ports -inputs -outputs

# FANOUT TREES
# A limit of 8 loads makes repair_design build trees for scan_en, the reset and the wide
# decodes, about 35 ps a level. Without it these nets became chains of up to 34 buffers
# with 450 ps slews; at 20 loads, trees of BUFx2 at 200 ps slews and 100 ps a level.
# A slew limit of 100 ps met timing as well but buffered 4,400 nets (+35% area).
# Flow only, not in the SDC. The trees are built before the timing-driven placement,
# which spreads them: built after it, their buffers stayed bunched at the drivers in the
# middle of the bank, and global routing failed there (run R2).
estimate_parasitics -placement
set_max_fanout 8 [current_design]
repair_design

# TIMING- AND ROUTABILITY-DRIVEN PLACEMENT
# PLACE_ROUTABILITY, per level (partition.mk):
#   incremental: -incremental on the placed block. repair_design places its buffers, so no
#     cell is left unplaced and this OpenROAD's placer returns at once (GPL-0156, 'Identified
#     all instances as placed. Skipping incremental mode'): no timing- or routability-driven
#     iteration ran on either level in the runs whose logs were read (R16, X15 to X21, XG).
#   rudy: the placer's Nesterov iterations from the placed cells (no initial placement),
#     timing-driven, routability-driven on RUDY at the layer adjustment above.
#   grt: the same on the global router's estimate at the route stage's capacities: a tenth
#     of each layer kept (grt.tcl) and GRT_REGIONS' shares, so that cells in a kept region
#     see its tracks as the route stage does and are inflated where the estimate overflows.
#     The placement enters at an overflow of 0.21, under the placer's routability check at
#     0.30, so the estimate is taken on the entering placement and the inflation it sets
#     (+0.57% of cell area on the crossbar, XP5) holds through the iterations.
set routability [env_or PLACE_ROUTABILITY incremental]
if {$routability eq "incremental"} {
  global_placement -incremental -timing_driven -routability_driven \
    -density $density -pad_left 1 -pad_right 1
} elseif {$routability in {rudy grt}} {
  set estimate {}
  if {$routability eq "grt"} {
    set_global_routing_layer_adjustment M2-M5 0.10
    adjust_global_route_regions
    set estimate -routability_use_grt
  }
  # The timing-driven passes only weight nets (-keep_resize_below_overflow 0): a kept pass
  # runs repair_design inside the placer, which removed 7,374 buffers of the fanout trees
  # and ports and inserted 8,911 (XP1); the repair below buffers the placed nets. Each
  # pass's repair_design legalises its buffers through the detailed placer, whose grid
  # exists only after a first detailed placement: without one the second pass stopped on a
  # floating-point exception in the legaliser (pointOffMacro; XP1, XP2). Legalised here,
  # the cells move by 0.5 um on average, 4.5 um at most (XP5), before the placer takes them.
  detailed_placement
  global_placement -skip_initial_place -timing_driven -routability_driven {*}$estimate \
    -keep_resize_below_overflow 0 -density $density -pad_left 1 -pad_right 1
  # The estimate's route leaves guides on some nets (47 in XP5); the route stage makes its own.
  foreach net [$block getNets] {
    $net clearGuides
  }
} else {
  utl::error FLW 543 "PLACE_ROUTABILITY '$routability' is not incremental, rudy or grt"
}
estimate_parasitics -placement

# The entries' flops and gates are let go for repair and legalisation.
foreach inst $entry_anchors {
  $inst setPlacementStatus PLACED
}
if {[llength $entry_anchors]} {
  report_entry_spans
}

# REPAIR
# The pin access padding (access_pad.tcl, ACCESS_PAD) holds in every legalisation from here.
pad_access_masters
repair_design
detailed_placement
estimate_parasitics -placement

# Setup is repaired at SS and hold at FF, where each is worst. Buffers that timing repair
# removes leave slews of up to 500 ps, and legalising cost the crossbar 17 ps, so both
# repairs run once more after them.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
global_connect
estimate_parasitics -placement

if {[llength $entry_anchors]} {
  report_entry_spans
}

# CHECKS
check_placement -verbose
check_macros
check_supplies
check_taps 30
check_constraints

write_stage 4_place
