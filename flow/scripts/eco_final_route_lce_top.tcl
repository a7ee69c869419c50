source flow/scripts/session_lce_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/port_skew_lce_top.tcl

# FINAL ECO OF THE TOP, SECOND STEP: ROUTE AMONG THE KEPT WIRES
# Not part of the build: no make target of this tree runs it. It ran through the make
# target lce_top-eco-final of commit b7b4f90 (flow/top.mk there), which sets its
# environment; the ECO stage (eco_repair_lce_top.tcl) now balances the port registers
# and repairs hold before the route of every net.
# The final repair (eco_final_lce_top.tcl, 6_eco_final_repair.odb) removed the wires of
# the nets it touched and routed them globally. The router keeps every other wire and
# routes those nets among them; fill follows, and 6_final.odb, .def, .v and .spef are
# written again over the ECO route's.
set build $::env(TOP_BUILD)
read_db $build/6_eco_final_repair.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set unrouted 0
set open {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getTermCount] < 2 || [$net getWire] ne "NULL" } {
    continue
  }
  incr unrouted
  if { [llength [$net getGuides]] == 0 } {
    lappend open [$net getName]
  }
}
if { [llength $open] } {
  utl::error FLW 761 "[llength $open] routable nets with neither wires nor a guide: [lrange $open 0 9]"
}
utl::info FLW 762 "$unrouted nets to route along their guides; every other wire stays"

# DETAILED ROUTE
# A pin that a kept wire leaves without an access point stops the router (DRT-1231):
# that net's wires are removed and the route starts again, at most 20 times.
for {set try 0} {1} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/6_eco_final_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} msg]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set hits [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$text\n$msg"]
  if {$hits eq "" || $try >= 20} {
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
  utl::warn FLW 763 "DRT-1231 at $pin: wires of net [$net getName] removed, route started again"
}
write_db $build/6_eco_final.odb

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# REPORTS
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
  utl::info FLW 764 [format "%s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_tns -max -digits 1
report_tns -min -digits 1
utl::info FLW 765 "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
set ::tolerance $::env(ECO_FINAL_TOLERANCE)
report_port_skew "final extraction" [port_registers]
check_constraints
