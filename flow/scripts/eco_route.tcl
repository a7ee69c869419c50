source flow/scripts/session.tcl
source flow/scripts/checks.tcl
source flow/scripts/parasitics.tcl

# POST-ROUTE REPAIR, SECOND ECO STAGE
# The router keeps the wires it finds, routes the nets whose wires eco_repair.tcl removed
# along their new guides, and repairs where its markers are, the violations left by
# route.tcl's capped iterations among them.
read_db $build/6_eco_repair.odb
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal M2-M5 -clock M4-M5

detailed_route -output_drc $build/6_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
write_db $build/6_eco.odb

# FILL
# As in route.tcl: each flavour's rows take their own fillers.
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
report_routed_timing
report_cell_counts
