source flow/scripts/session.tcl
source flow/scripts/checks.tcl
source flow/scripts/parasitics.tcl

read_db $build/6_grt.odb
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal M2-M5 -clock M4-M5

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
write_verilog -include_pwr_gnd $build/6_final_pg.v

# REPORTS
load_routed_parasitics $build/6_final.spef
# The route's own parasitics, for the post-route ECO's repair, which must not extract
# (eco_repair.tcl); the ECO writes 6_final.spef again.
file copy -force $build/6_final.spef $build/6_route.spef
report_routed_timing
report_cell_counts
