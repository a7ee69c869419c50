source flow/scripts/session.tcl
source flow/scripts/checks.tcl

read_db $build/5_cts.odb
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]

# GLOBAL ROUTE
# Partitions route on M2-M5 only; M6 and up belong to the top.
set_routing_layers -signal M2-M5 -clock M4-M5
# A tenth of each layer is kept from the global router, not the platform's quarter: at a
# quarter the bank's first global route overflowed by 110,923 and each extra iteration
# took minutes; at a tenth, by 34,612 (run R4). The first pass goes on with the overflow
# left and reports it, and the detailed router's iterations are capped, so that the pass
# reaches a layout; its violations are counted at sign-off.
set_global_routing_layer_adjustment M2-M5 0.10
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR AT GLOBAL ROUTE
# Routed wires are longer than the placement estimate. The repair runs on the first
# route's parasitics, and the whole route is run again after it: the incremental route
# stopped on GRT-0229 with a usage of 65,535 on one edge after the bank's 980 hold
# buffers (run R6), and a whole route takes about a minute here. A pass in a hurry can
# leave the repair out (GRT_REPAIR=0) and take the misses to sign-off.
if {$::env(GRT_REPAIR)} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $build/6_grt_congestion_repair.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
write_db $build/6_grt.odb
