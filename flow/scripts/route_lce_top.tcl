source flow/scripts/session_lce_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clear_lce_top.tcl
source flow/scripts/crossings_lce_top.tcl

set build $::env(TOP_BUILD)
# RESUME=grt starts at the detailed route from the saved 6_grt.odb: global
# route and its repair take about 45 minutes here (run T21b).
set resume [expr { [info exists ::env(RESUME)] && $::env(RESUME) eq "grt" }]
read_db [expr { $resume ? "$build/6_grt.odb" : "$::env(TOP_BUILD)/5_cts.odb" }]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
# ROUTE_STOP=grt ends the stage once 6_grt.odb is written (trials of the global
# route and its repair, which need no detailed route).
set stop_at_grt [expr { [info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "grt" }]
if { !$resume } {

# CROSSINGS
# The crossbar's single-bank outputs repeated again along the channel and band
# before the route (crossings_lce_top.tcl). On T26's tree database the second
# global route's setup at SS went from -59.0 to +7.3 ps, the slot data's worst
# from -59.0 to +169.7 ps, overflow from 27 to 0 (runs T28, T28base).
# ROUTE_CROSSINGS=0 keeps placement's chains.
if { ![info exists ::env(ROUTE_CROSSINGS)] || $::env(ROUTE_CROSSINGS) } {
  estimate_parasitics -placement
  report_worst_slack -max
  rebuild_crossings
  clear_partitions
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks from M4 (run T2); M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The stock layer assignment puts long wires low: T23's slot words ran 110 to
# 180 um from the channels to the banks' pins in the bands on M2 to M4 (46 to
# 20 ohm a micron, 12 on M6), 160 slew misses at sign-off. Resistance-aware
# assignment on T23's tree database: setup -156.5 to -32.5 ps, 644 to 473 slew
# misses, M6 and M7 196,000 to 260,000 and 46,000 to 72,000 um, for 18 minutes
# a route against 7 (runs T23r0, T23r1).
global_route -congestion_iterations 10 -allow_congestion -verbose -resistance_aware \
  -congestion_report_file $build/6_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $build/6_grt_first.odb

# REPAIR AT GLOBAL ROUTE
# The tree stage repairs on placement estimates. On the routed wires the first
# top route read hold -80.9 ps at FF (TNS -32,311 ps) and setup -180.4 ps at SS
# (run T20): hold into the partitions' inputs, whose views ask up to 179 ps of
# hold, and the ring node's scan paths. The repair runs on the first route's
# parasitics; its repeaters leave the partitions before legalising, and the
# whole route runs again: the incremental route stopped on GRT-0228 (an edge
# at 65,534) during the repair (run T21b), as the bank's did (GRT-0229, R6).
# ROUTE_SETUP_MARGIN in ps (top.mk; 0 when unset, as before).
repair_design
set setup_margin [expr { [info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0 }]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
# Hold is repaired on placement estimates, as at the tree: on the global route's
# parasitics the resizer ran 25 minutes without ending its first pass over 1,321
# hold endpoints (run T21b).
estimate_parasitics -placement
if { [catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) } message] } {
  puts "hold repair stopped: $message"
}
clear_partitions
detailed_placement
global_route -congestion_iterations 10 -allow_congestion -verbose -resistance_aware \
  -congestion_report_file $build/6_grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5
report_tns -max
report_tns -min
write_db $build/6_grt.odb
if { $stop_at_grt } {
  return
}
}

# DETAILED ROUTE
# ASAP7's technology LEF has no antenna rules, so no antenna repair runs.
detailed_route -output_drc $build/6_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
write_db $build/6_route.odb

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
# extract_parasitics annotates no driver in the session itself (the partitions'
# route stage, run R6), so its SPEF is written and read back for each corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_route.spef
}
read_constraints
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_route.spef
}
report_parasitic_annotation
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 5
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
