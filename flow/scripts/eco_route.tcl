source flow/scripts/session.tcl
source flow/scripts/checks.tcl
source flow/scripts/parasitics.tcl

# POST-ROUTE REPAIR, SECOND ECO STAGE
# The repaired database is routed again along its guides.
read_db $build/6_eco_repair.odb
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal M2-M5 -clock M4-M5

# ECO_KEEP_WIRES (partition.mk, per level) 1: the wires that eco_repair.tcl left stay, and
# the router routes the touched nets among them, as in 'signoff help closing' (ECOs): the
# crossbar's setting. Kept wires broke on R7's crossbar and R16e's bank (3.9 and 3.7
# million markers after the first iteration, connectivity breaks, a segmentation fault)
# after the repair stage had extracted parasitics, which drops the router's
# patches, before it wrote its database (X16k); it now reads the route stage's SPEF.
# ECO_KEEP_WIRES 0, the bank's setting: every signal wire is removed and each net routed
# again along its guide, the new ones from eco_repair.tcl's incremental global route. On
# the bank that moved setup at SS by 40.3 ps (R16), which the repair's setup margin covers.
if {$::env(ECO_KEEP_WIRES)} {
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr kept
    }
  }
  utl::info FLW 705 "wires of $kept nets kept; the touched nets are routed among them"
} else {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  utl::info FLW 704 "wires of $removed nets removed; every net is routed along its guide"
}

# With kept wires the router can find a pin that its kept wire leaves without an access
# point (DRT-1231, which stops the route: on R15b's route at an untouched flop's D pin,
# X16k); that net's wires are removed, as 'signoff help closing' advises, and the route
# starts again, at most ECO_ACCESS_RETRIES times. Any other error stops the stage.
set block [ord::get_db_block]
set retries [expr {[info exists ::env(ECO_ACCESS_RETRIES)] ? $::env(ECO_ACCESS_RETRIES) : 20}]
for {set try 0} {1} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/6_eco_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} msg]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set hits [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$text\n$msg"]
  if {!$::env(ECO_KEEP_WIRES) || $hits eq "" || $try >= $retries} {
    error "detailed route stopped after $try access retries: $msg"
  }
  set pin [lindex $hits end]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {"\\" ""} $pin]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "DRT-1231 at $pin, which names no connected pin of the block"
  }
  set net [$iterm getNet]
  if {[$net getWire] eq "NULL"} {
    error "DRT-1231 at $pin, whose net [$net getName] has no wires left to remove"
  }
  odb::dbWire_destroy [$net getWire]
  utl::warn FLW 706 "DRT-1231 at $pin: wires of net [$net getName] removed, route started again"
}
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
