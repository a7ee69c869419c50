# ROUTED PARASITICS
# extract_parasitics annotates no driver, in a session with one corner as with two: on
# the crossbar's routed database 44,057 drivers stayed unannotated, and the route stage read
# setup +117.8 ps where sign-off read -121.6 ps (run R6). The SPEF that the extractor
# writes equals sign-off's below its header, and read back for each corner it gives
# sign-off's -121.6 ps, so it is written and read once for each corner: one set of
# rules serves every corner, as at sign-off ('signoff help timing'). The SDC's port
# budgets count from the mean clock arrival at the registers, which the wires move, so
# it is read again on the wires, and the SPEF after it ('signoff help timing').
#
# extract_parasitics drops the router's patches from the session's database ('signoff help
# closing'): write every database before it, and never after it. A session that writes a
# routed database after timing it reads a SPEF that another stage extracted
# (read_routed_parasitics).
proc load_routed_parasitics {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_routed_parasitics $spef
}

proc read_routed_parasitics {spef} {
  foreach pass {wires budgets} {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
    if {$pass eq "wires"} {
      load_constraints
    }
  }
  report_parasitic_annotation
}

# Worst slack of each corner, and the slew and capacitance misses that repair_design mends.
proc report_routed_timing {} {
  foreach corner {SS FF} {
    utl::info FLW 701 [format "%s: setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
