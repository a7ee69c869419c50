source flow/scripts/session_lce_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clear_lce_top.tcl
source flow/scripts/port_skew_lce_top.tcl
source flow/scripts/port_balance_lce_top.tcl

# POST-ROUTE REPAIR OF THE TOP, FIRST ECO STAGE
# The routed top before fill (6_route.odb). No repair runs after its detailed route, and
# T21's sign-off read hold -105.3 ps at FF (1,466 endpoints) and -55.7 ps at SS, setup
# -216.1 ps at SS and 159 pins over the slew limit. The setup miss is bank 3's readback
# link, about 840 um in one cycle (run T21, item 11a): an RTL stage, not a repair.
# The repair first balances the port registers' clock arrivals on the routed wires
# (port_balance_lce_top.tcl): the tree stage pads on placement estimates, and T33e's
# sign-off read the port skew of clk at 69.8 ps against 55.6 ps (S13). It then repairs
# slew, setup and hold. The wires stay but on the nets that the repair touches;
# eco_route_lce_top.tcl routes the top again along its guides.
set build $::env(TOP_BUILD)
read_db $build/6_route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
# As the route stage: signals on M2 to M7, clocks from M4, a quarter of each layer kept.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# NAMES
# Parasitics extracted from 6_final.odb name the cells as there, where
# rename_lce_top.tcl gave the partition clock repeaters of T21's tree their *_clk_rep*
# names; their nets kept theirs. A database of the committed tree stage has nothing
# to rename.
set renamed 0
foreach inst [$block getInsts] {
  if { [regexp {^(.*)_clk_chain(\d+)$} [$inst getName] -> partition stage] } {
    $inst rename ${partition}_clk_rep$stage
    incr renamed
  }
}
utl::info FLW 730 "$renamed partition clock repeaters renamed as in 6_final.odb"

# PARASITICS
# The route stage's own extraction (6_route.spef, the platform's rules) by default:
# on T23 it read setup -85.3 ps at SS and hold -38.8 ps at FF, where sign-off read
# -85.3 and -37.0 ps, so one rebuild needs no sign-off run between route and ECO.
# ECO_SPEF_SS and ECO_SPEF_FF may name sign-off's own (parasitics/CORNER.spef). A
# SPEF older than the routed database belongs to an earlier route. The SDC's
# budgets count from the mean clock arrival on the wires, so it is read again on
# them and the SPEF after it, as in the route stage. Nets that the repair changes
# are estimated from placement: without a source named first the resizer falls
# back on wire load models (EST-0027), which ASAP7's libraries do not have, and
# timed the 6,490 hold buffers of a first try without wires (T21e). The estimate
# comes first, on the platform's layer RC from the constraints, and the SPEF
# replaces it on every net.
set ::spefs [dict create SS $::env(ECO_SPEF_SS) FF $::env(ECO_SPEF_FF)]
dict for {corner spef} $::spefs {
  if { ![file exists $spef] || [file mtime $spef] < [file mtime $build/6_route.odb] } {
    utl::error FLW 731 "$spef is missing or older than $build/6_route.odb"
  }
}
# Read again after the clock balance: the budgets follow the mean arrival, and a net
# that the balance makes is not in the SPEF and keeps its estimate.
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
load_parasitics

# Worst slack, hold endpoints and electrical misses of one step.
proc report_eco_timing { step } {
  utl::info FLW 732 [format "%s: setup %.1f ps at SS (TNS %.1f ps); hold %.1f ps at FF (TNS %.1f ps), %.1f ps at SS" \
    $step [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS] \
    [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF] \
    [sta::worst_slack -min -corner SS]]
  utl::info FLW 733 [format "%s: %d setup and %d hold endpoints missing; %d slew, %d capacitance misses" $step \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_eco_timing "routed parasitics"
check_constraints
set ::tolerance $::env(ECO_PORT_TOLERANCE)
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

# PORT REGISTER BALANCE AND CLOCK-PIN SLEW (port_balance_lce_top.tcl)
# Flavour swaps first, timed on the extracted wires; then, while registers stay late,
# at most three rounds of padding removal; each change is timed again. ECO_PORT_TOLERANCE
# is the window about the port registers' mean that the balance aims for, in ps at SS on
# the flow's extraction; sign-off's limit is 55.6 ps, and it read T33e's spread 4.5 ps
# wider than this measure (S13). Setup stays at ECO_SETUP_MARGIN, or at its value here
# where that is lower.
set setup_floor [expr { min([sta::worst_slack -max -corner SS], $::env(ECO_SETUP_MARGIN)) }]
set swaps [flavour_balance $registers $setup_floor]
set bypassed 0
for { set round 1 } { $round <= 3 } { incr round } {
  lassign [port_spread $registers] spread
  if { $spread <= $::tolerance } {
    break
  }
  set taken [balance_round $registers]
  if { ![llength $taken] } {
    break
  }
  foreach buffer $taken {
    bypass_buffer $buffer
    incr bypassed
  }
  load_parasitics
  report_port_skew "padding removal, round $round" $registers
}
utl::info FLW 770 "[expr { [llength $swaps] / 3 }] flavour swaps, $bypassed padding buffers taken out of the clock tree"
if { [llength $swaps] || $bypassed } {
  load_parasitics
}
report_port_skew "after the balance" $registers
report_eco_timing "after the balance"
set padding [padding_moves $::env(ECO_CLOCK_SLEW)]
utl::info FLW 776 "[expr { [llength $padding] / 3 }] padding buffers move for clock-pin slew over $::env(ECO_CLOCK_SLEW) ps at SS"
# ECO_BALANCE_ONLY=1 (make lce_top-balance-probe) stops here and writes nothing: the
# balance on the routed database, to read before the whole stage runs.
if { [info exists ::env(ECO_BALANCE_ONLY)] && $::env(ECO_BALANCE_ONLY) } {
  utl::info FLW 777 "balance only: nothing written"
  exit 0
}

# Every placed cell is locked, so that legalisation moves only the repair's new and
# resized cells and the moved padding buffers, and their neighbours' wires stay
# ('signoff help closing', ECOs).
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach {buffer x y} $padding {
  $buffer setPlacementStatus PLACED
  $buffer setLocation $x $y
}

# REPAIR
# 1. Slew and capacitance with ECO_SLEW_MARGIN percent of Liberty's limits.
# 2. Setup with ECO_SETUP_MARGIN for the new wires, without gate cloning (as the
#    partitions' ECO) and without buffer removal: the 16,000 buffers of the tree stage
#    are hold buffers, and removing one on a setup path gives its hold back. Setup runs
#    first, so that hold repair sees what setup changed and pays it back.
# 3. Hold with ECO_HOLD_MARGIN at FF beyond the SDC's uncertainty, for the touched
#    nets' new wires. Every earlier hold repair of the top stopped at the resizer's
#    buffer limit (RSZ-0060, T21) or was left at placement estimates (T21b); the stop
#    keeps what was inserted and is reported. ECO_HOLD_MARGIN is the top's own
#    (lce_top_ECO_HOLD_MARGIN, top.mk): the ECO route that follows routes every net again.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
report_eco_timing "after repair_design"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning \
  -skip_buffer_removal
report_eco_timing "after setup repair"
if { [catch { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
                -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) } message] } {
  utl::warn FLW 734 "hold repair stopped: $message"
}
report_eco_timing "after hold repair"
report_port_skew "after hold repair" $registers

# PLACEMENT
# A resized cell is unlocked so that it may move if it grew. New cells on a partition
# or the table SRAM, where the top has no rows, go to its nearest edge first.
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

# TOUCHED NETS
# A net is routed again when its pins changed or one of its cells moved or took a master
# of another footprint. A swap of flavour keeps every pin shape (the L, R and SL cells
# share their layout but for the implant), so its wires stay.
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
utl::info FLW 735 "$added cells added, $removed removed; $swapped took a master of the same footprint, their wires stay"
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
utl::info FLW 736 "[dict size $moved] cells new, moved or resized; wires of $destroyed nets removed; $new_nets new nets"

global_route -end_incremental -allow_congestion -congestion_report_file $build/6_eco_congestion.rpt
global_connect

# The second stage routes every net along its guide: a net with two or more pins and
# no guide would be left open there.
set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
utl::info FLW 737 "$unguided routable nets without a global-route guide"
write_db $build/6_eco_repair.odb

# The SPEF for untouched nets, the resizer's placement estimates for the others.
report_eco_timing "ECO repair, estimate"
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5
# Endpoints left with a hold miss, and the worst setup slack at the same pin: hold
# repair leaves an endpoint whose buffers would break setup (RSZ-0064). The pins are
# listed first, as a slack query frees the path ends.
set misses {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
  lappend misses [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
}
foreach {pin hold} $misses {
  utl::info FLW 738 [format "hold %.1f ps, setup %.1f ps: %s" $hold [get_property [get_pins $pin] slack_max] $pin]
}
report_check_types -max_slew -max_capacitance -violators
check_constraints
