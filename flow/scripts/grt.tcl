source flow/scripts/session.tcl
source flow/scripts/checks.tcl
source flow/scripts/access_pad.tcl
source flow/scripts/grt_regions.tcl

read_db $build/5_cts.odb
set ::clock_tree_built 1
load_constraints
pad_access_masters
set block [ord::get_db_block]

# The routed wires move the mean clock arrival that the port budgets count from, so the SDC
# is read again on them, as sign-off reads it after extraction (tree stage, cts.tcl).
proc estimate_global {} {
  estimate_parasitics -global_routing
  load_constraints
  estimate_parasitics -global_routing
}

# GLOBAL ROUTE
# Partitions route on M2-M5 only; M6 and up belong to the top.
set_routing_layers -signal M2-M5 -clock M4-M5
# A tenth of each layer is kept from the global router, not the platform's quarter: at a
# quarter the bank's first global route overflowed by 110,923 and each extra iteration
# took minutes; at a tenth, by 34,612 (run R4). The first pass goes on with the overflow
# left and reports it, and the detailed router's iterations are capped, so that the pass
# reaches a layout; its violations are counted at sign-off.
set_global_routing_layer_adjustment M2-M5 0.10
adjust_global_route_regions
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/6_grt_congestion.rpt -verbose
estimate_global
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR AT GLOBAL ROUTE
# Routed wires are longer than the placement estimate. The repair runs on the first
# route's parasitics. With GRT_INCREMENTAL=1 (set per level in partition.mk) only the nets
# that the repair and legalisation touch are routed again; otherwise the whole route is run
# again. Clock nets run on M4-M5 only and the router detours them where those layers are full,
# in every route (20 of 1,142 crossbar clock nets at over twice their half-perimeter plus
# 20 um in R9d's first route), which the tree stage's placement estimate does not see. In R9d
# the whole second route took the root tree's leaf net to four clock gates from 91 to 254 um
# of guides, 60 ps of wire delay at SS and 203 ps of slew at the gates, so that their
# registers came 45 ps late at FF (slot 6 to slot 3 at -77.8 ps of hold). The incremental
# route left that net at 183 um and more overflow (88 against 27, run R12b); on the bank it
# stopped on GRT-0229 with a usage of 65,535 on one edge after 980 hold buffers (run R6). A
# pass in a hurry can leave the repair out (GRT_REPAIR=0) and take the misses to sign-off.
if {$::env(GRT_REPAIR)} {
  set incremental [expr {[info exists ::env(GRT_INCREMENTAL)] && $::env(GRT_INCREMENTAL)}]
  if {$incremental} {
    global_route -start_incremental
  }
  repair_design
  # GRT_SETUP_MARGIN, per level (partition.mk): what the detailed route takes from setup.
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  if {$incremental} {
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $build/6_grt_congestion_repair.rpt -verbose
  } else {
    global_route -congestion_iterations 10 -allow_congestion \
      -congestion_report_file $build/6_grt_congestion_repair.rpt -verbose
  }
  estimate_global
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
write_db $build/6_grt.odb
