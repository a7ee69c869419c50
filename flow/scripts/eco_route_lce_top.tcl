source flow/scripts/session_lce_top.tcl
source flow/scripts/checks.tcl

# POST-ROUTE REPAIR OF THE TOP, SECOND ECO STAGE
# The repaired database (eco_repair_lce_top.tcl) is routed again along its guides,
# filled, and written as the final files. A whole detailed route of the top: 1 h 13 min
# at 8 threads, 19.1 GB at peak (T21b); it needs the machine to itself.
set build $::env(TOP_BUILD)
read_db $build/6_eco_repair.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
# As the route stage: signals on M2 to M7, clocks from M4; M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7

# WIRES
# ECO_KEEP_WIRES 0 (top.mk): every signal wire is removed and each net routed again along
# its guide, the untouched nets' guides of the route stage, the touched ones' of the first
# stage's incremental route. On T26 that route, clean in 7 iterations, moved setup at SS by
# 51.6 ps from the repair's estimate (T26e). ECO_KEEP_WIRES 1: the wires that the repair
# left stay and the touched nets are routed among them, as the crossbar's ECO does (X19);
# the repair stage reads the route's SPEF and extracts nothing, which kept wires need
# (extraction drops the router's patches, X16k). A routable net with neither wires nor a
# guide would be left open, so it stops the stage.
set keep [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES)}]
set block [ord::get_db_block]
set removed 0
set kept 0
set unguided {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { $keep && [$net getWire] ne "NULL" } {
    incr kept
    continue
  }
  if { [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
if { [llength $unguided] } {
  utl::error FLW 740 "[llength $unguided] routable nets without a guide: [lrange $unguided 0 9]"
}
utl::info FLW 741 "wires of $removed nets removed, of $kept kept; the others are routed along their guides"

# DETAILED ROUTE
# ASAP7's technology LEF has no antenna rules, so no antenna repair runs (route stage).
# With kept wires, a pin that a kept wire leaves without an access point stops the router
# (DRT-1231): that net's wires are removed and the route starts again, at most 20 times,
# as in the partitions' ECO route.
for {set try 0} {1} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/6_eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} msg]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set hits [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$text\n$msg"]
  if {!$keep || $hits eq "" || $try >= 20} {
    error "detailed route stopped after $try access retries: $msg"
  }
  set pin [lindex $hits end]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {"\\" ""} $pin]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "DRT-1231 at $pin, whose net has no wires left to remove"
  }
  set net [$iterm getNet]
  odb::dbWire_destroy [$net getWire]
  utl::warn FLW 744 "DRT-1231 at $pin: wires of net [$net getName] removed, route started again"
}
write_db $build/6_eco.odb

# FILL
# Each flavour's rows take its own fillers (DPL-0050 with the LVT ones alone).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# REPORTS
# extract_parasitics annotates no driver in the session itself (R6), so its SPEF is
# written and read back for each corner, the SDC read again on the wires between.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach pass {wires budgets} {
  foreach corner {SS FF} {
    read_spef -corner $corner $build/6_final.spef
  }
  if { $pass eq "wires" } {
    read_constraints
    set_wire_rc -clock -layer M5
  }
}
report_parasitic_annotation
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 5
foreach corner {SS FF} {
  utl::info FLW 742 [format "%s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_tns -max -digits 1
report_tns -min -digits 1
utl::info FLW 743 "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
check_constraints
