source flow/scripts/session_lce_top.tcl
source flow/scripts/checks.tcl

# TOP TIMING ON THE CURRENT PARTITION VIEWS
# The routed top (6_final.odb and its own extraction, 6_final.spef, or the route stage's
# 6_route.spef before an ECO has run: VIEWS_CHECK_SPEF) timed again with the views now in
# build/views, for a top routed or repaired on earlier views of a partition.
# A report, not a verdict: sign-off judges the top. Nothing is written but the log.
set build $::env(TOP_BUILD)
set spef $::env(VIEWS_CHECK_SPEF)
read_db $build/6_final.odb
set ::clock_tree_built 1
foreach pass {wires budgets} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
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
utl::info FLW 733 [format "%d setup and %d hold endpoints missing" \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
utl::info FLW 743 "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
