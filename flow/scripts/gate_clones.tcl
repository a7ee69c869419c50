# CLOCK GATE CLONES
# The tree builder clones a clock gate whose registers spread far (the bank's gen_bi[0]
# gate of 271 flops, run R6) and leaves the clone's CLK pin open, so that the clone's
# registers go unclocked (FLW-0111 at the end of the stage). Each open clone takes the
# clock net of the gate that it copies.
proc connect_gate_clones {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original]} {
      continue
    }
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] ne "NULL"} {
      continue
    }
    set source [$block findInst $original]
    if {$source eq "NULL"} {
      utl::error FLW 605 "no clock gate $original for the clone [$inst getName]"
    }
    set net [[$source findITerm CLK] getNet]
    $clk connect $net
    utl::info FLW 606 "[$inst getName] clocked from [$net getName]"
    incr count
  }
  utl::info FLW 607 "$count clock gate clones connected"
}
