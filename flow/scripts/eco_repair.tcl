source flow/scripts/session.tcl
source flow/scripts/checks.tcl
source flow/scripts/access_pad.tcl
source flow/scripts/grt_regions.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/clock_balance.tcl
source flow/scripts/edge_straps.tcl

# REGISTERS ON BRANCH NETS
# The tree builder can leave a register on a net that also drives the tree's buffers. On
# R16's bank gen_bi[1].bi_grp_q[0] hung on a second-level net whose ten leaf buffers span
# 104 um of the column, 51 um of wire from its driver, and sign-off read 115.9 ps of clock
# slew at TT on its clock pin against 60 ps. Such a register moves to the net of the
# buffer on its net that lies nearest it, where that buffer is nearer than the net's
# driver: the same clock, one buffer later, as its neighbours on that leaf.
proc registers_to_leaves {} {
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    set driver {}
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* [$master getName]] && [string match clkbuf* [$inst getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
          lappend buffers $inst
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {$driver eq {} || ![string match clkbuf* [$driver getName]] || $buffers eq {} || $registers eq {}} {
      continue
    }
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set best {}
      set best_distance [expr {abs($x - $dx) + abs($y - $dy)}]
      foreach buffer $buffers {
        lassign [[$buffer findITerm A] getAvgXY] found bx by
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      if {$best ne {}} {
        set leaf [[$best findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $leaf
        incr moved
        utl::info FLW 806 "[[$iterm getInst] getName]: from [$net getName] to [$leaf getName]"
      }
    }
  }
  utl::info FLW 807 "$moved registers moved from branch nets to leaf nets"
  return $moved
}

# POST-ROUTE REPAIR, FIRST ECO STAGE
# The routed database before fill; its wires stay but on the nets that the repair
# touches, which eco_route.tcl routes again. No repair runs after detailed routing in
# route.tcl, and the crossbar's sign-off found 1,718 setup misses, 13 hold misses and
# 187 slew misses there (run R5).
read_db $build/6_route.odb
set ::clock_tree_built 1
load_constraints
pad_access_masters
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]

# PARASITICS
# Untouched nets keep their extracted wires; the resizer estimates the ones it changes
# from placement, as in the ECO rounds of 'signoff help closing' (ECOs). Reading a SPEF
# names no source for the resizer, which then falls back on wire load models (EST-0027,
# crossbar run R6), and ASAP7's libraries have none: the nets of R6's 167 slew and 136
# hold buffers were timed without wires. The estimate comes first, on the layer RC of
# load_constraints, and the SPEF replaces it on every net, as on the top (run T21e).
# The SPEF is the route stage's (6_route.spef), not extracted here: extract_parasitics
# drops the router's patches from the session's database, and this stage writes it. With
# the wires kept, such a database gave the ECO route 3.9 and 3.7 million markers (R7,
# R16e); R15b's route kept whole gave 1,099 markers after one iteration, and 1.4 million
# at 30% of that iteration once extracted in the same session (run X16k).
estimate_parasitics -placement
read_routed_parasitics $build/6_route.spef
report_routed_timing

# SNAPSHOT
# Cells by master and place, nets by their pins, to find afterwards which wires to remove.
proc snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# Every placed cell is locked, so that legalisation moves only the repair's new and
# resized cells, and their neighbours' wires stay.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# REPAIR
# Hold keeps ECO_HOLD_MARGIN at FF beyond the SDC's 8 ps of uncertainty: flat timing read
# hold inside a block 4 to 6 ps worse than the block alone ('signoff help closing',
# asap7 at size). Setup keeps ECO_SETUP_MARGIN for the touched nets' new wires.
adjust_global_route_regions
global_route -start_incremental
# Clock gates whose registers arrive early take buffers first (clock_balance.tcl), so
# that hold is repaired on the clock that sign-off will see; with CLOCK_BALANCE=0
# (partition.mk, per level) the tree stays as it is.
if {$::env(CLOCK_BALANCE)} {
  balance_clock_gates BUFx4_ASAP7_75t_L 25 6
}
# Registers that the tree builder left on a branch net go to the nearest leaf under it
# (registers_to_leaves, above); their nets count as touched below and are routed again.
registers_to_leaves
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# New and resized cells are placed beside their old places; a resized cell is unlocked
# so that it may move if it grew.
foreach inst $locked {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# EDGE STRAPS
# A layout older than the floorplan's edge straps (EDGE_STRAPS, partition.mk) takes them
# here, before its nets are routed again; on a layout that has them nothing is added. The
# copies cross the old wires, so they need every net routed again (ECO_KEEP_WIRES 0).
if {$::env(EDGE_STRAPS) && [edge_straps] > 0 && $::env(ECO_KEEP_WIRES)} {
  error "edge straps were added: the ECO route must route every net again (ECO_KEEP_WIRES=0)"
}

# TOUCHED NETS
# A net is routed again when its pins changed or one of its cells moved or took a master
# of another footprint. A swap of flavour keeps every pin shape (the L, R and SL cells
# share their layout but for the implant), so its wires stay. An ECO's detailed route
# can also stop on an untouched net whose pin lost its access point (DRT-1231, 'signoff
# help closing'): those are named by the router.
proc footprint {master_name} {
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
set swapped 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict set moved $name 1
    continue
  }
  set before [dict get $cells_before $name]
  if {$before eq $cell} {
    continue
  }
  if {[lrange $before 1 end] eq [lrange $cell 1 end]
      && [footprint [lindex $before 0]] eq [footprint [lindex $cell 0]]} {
    incr swapped
    continue
  }
  dict set moved $name 1
}
utl::info FLW 703 "$swapped cells took a master of the same footprint; their wires stay"
set destroyed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_after $name]} {
    continue
  }
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$touched} {
    foreach pin [dict get $nets_after $name] {
      if {[dict exists $moved [lindex $pin 0]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 702 "[dict size $moved] cells new, moved or resized; wires of $destroyed nets removed"

global_route -end_incremental -allow_congestion -congestion_report_file $build/6_eco_congestion.rpt
global_connect

# The resizer's own estimates for the changed nets, the SPEF for the others.
report_routed_timing
report_cell_counts
check_constraints

write_db $build/6_eco_repair.odb
