source flow/scripts/session.tcl
source flow/scripts/checks.tcl
source flow/scripts/access_pad.tcl
source flow/scripts/clock_balance.tcl
source flow/scripts/gate_clones.tcl

read_db $build/4_place.odb
load_constraints
pad_access_masters
set block [ord::get_db_block]
set_routing_layers -signal M2-M5 -clock M4-M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before
# the flops. They come off the net here and go onto the register tree's leaves below.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend ram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# TREE NETS
# The bank's 256 accumulator entries each have a clock gate for 17 flops. Placed freely,
# an entry's flops lay along the whole column (80 to 160 um), a tree for each put its
# buffers in the middle of the bank, and global routing stopped there on 2,600 wires
# through one gcell (GRT-0229, run R3). In the entry array each entry's net stays in its
# tile (runs R10), and the gate drives it itself. Gated nets of at least 24 sinks get
# trees: the broadcast read's 29, the summary's 26 and the readback data's 32 flops spread
# over up to 44 um, where one driver left 82 ps of clock slew at SS even as a BUFx16f (R10a).
set tree_nets [list [[$block findBTerm clk] getNet]]
set small_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks >= 24} {
    lappend tree_nets $net
  } else {
    lappend small_gates $inst
  }
}

# BUFx12 at the root and in the trunk; clock wires on M4 and M5 (session).
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
connect_gate_clones

utl::info FLW 604 "[llength $tree_nets] tree nets; [llength $small_gates] gates drive their flops"

# An SRAM may join only a leaf that hangs from the clock port through tree buffers alone;
# a gated branch would gate the SRAM.
proc ungated {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {"clk" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return 1
    }
    set inst {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq {} || ![string match clkbuf* [$inst getName]]} {
      return 0
    }
  }
  return 0
}

# Each SRAM joins the leaf net with a flop nearest its clock pin, so that its branch is short.
set sinks {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks [list $net {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
}
utl::info FLW 603 "[llength $sinks] flops on ungated leaf nets"
foreach ram $ram_clocks {
  lassign $ram iterm old_net
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach sink $sinks {
    lassign $sink net sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 601 "no leaf net of the clock tree for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  utl::info FLW 602 [format "%s clock on %s, %.1f um from its nearest flop" \
    [[$iterm getInst] getName] [$best getName] [microns $best_distance]]
}

# REPAIR
# The port budgets count from the tree's mean arrival, so the SDC is read again with
# the tree built, on the tree's wires, as sign-off reads it after extraction: read before
# the estimate, the reference register was picked on wireless delays and stood 9.7 ps
# before the mean at FF, which put every input 5.5 ps early and the worst hold at +4.9
# against +9.9 ps (run R12, R9d's tree).
set ::clock_tree_built 1
estimate_parasitics -placement
load_constraints
estimate_parasitics -placement

# Each gate or balance buffer that drives registers' clock pins, and each gate that drives
# such a buffer, takes the smallest size of its kind whose clock slew there at SS is within
# sign-off's 60 ps at TT: a slew is no less at SS than at TT, and on wire-bound nets hardly
# less (82.4 at SS against 79.0 ps at TT, R10a). By their nets' half-perimeter alone (ICGx2
# beyond 25 um, ICGx4 beyond 60 um), the entries' ICGx1 on 17 flops left 165 ps at TT at
# sign-off (R6). The tree builder's own buffers (clkbuf*, clkload*) keep the sizes that it
# balanced them with; sizing them as well changed neither the port registers' spread
# (15.1 ps before to 65.6 ps after the mean at SS either way) nor the clock slew (72.9
# against 76.0 ps at TT) on the same placement (R10c against R10e, estimates).
proc size_clock_drivers {limit_ps} {
  set ladders [list \
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} \
    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]
  set db [ord::get_db]
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match clk* [[$iterm getInst] getName]]} {
        dict lappend drivers [$iterm getInst] [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  # The gate ahead of a buffer that drives registers, sized first.
  set gates [dict create]
  dict for {driver pins} $drivers {
    if {[string match BUF* [[$driver getMaster] getName]]} {
      foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          dict lappend gates [$iterm getInst] [get_pins "[$driver getName]/A"]
        }
      }
    }
  }
  set drivers [dict merge $gates $drivers]
  set resized 0
  set left {}
  dict for {driver pins} $drivers {
    set ladder {}
    foreach candidate $ladders {
      if {[lsearch $candidate [[$driver getMaster] getName]] >= 0} {
        set ladder $candidate
      }
    }
    set size [lsearch $ladder [[$driver getMaster] getName]]
    while {1} {
      set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
      if {$slew <= $limit_ps || $size < 0 || $size == [llength $ladder] - 1} {
        break
      }
      incr size
      $driver swapMaster [$db findMaster [lindex $ladder $size]]
      incr resized
    }
    if {$slew > $limit_ps} {
      lappend left [format "%s (%s, %d pins, %.1f ps)" [$driver getName] [[$driver getMaster] getName] \
        [llength $pins] $slew]
    }
  }
  utl::info FLW 608 "[dict size $drivers] drivers of clock pins, $resized size steps, [llength $left] over $limit_ps ps: [join $left {, }]"
}
# Sized before the balance, which times the branches, and again after it for its buffers.
# Drivers swapped in the database behind the estimator's back stopped the balance on EST-0104
# (run R10a), so the wires are estimated again after each.
size_clock_drivers 60.0
estimate_parasitics -placement
# Late gates take their clock from earlier tree nets, then early gates take buffers, each to
# within 25 ps of the mean, half of sign-off's 55.6 ps, so that routing may move a branch by
# the other half; CLOCK_BALANCE is set per level in partition.mk.
if {$::env(CLOCK_BALANCE)} {
  advance_late_gates 25
  estimate_parasitics -placement
  balance_clock_gates BUFx4_ASAP7_75t_L 25 6
  detailed_placement
  estimate_parasitics -placement
  size_clock_drivers 60.0
  estimate_parasitics -placement
}

repair_clock_nets
detailed_placement
estimate_parasitics -placement

# No gate cloning in repair: the tree is built by now, and a cloned clock gate
# would need its clock connected as the tree builder's clones do (gate_clones.tcl).
set_max_fanout 8 [current_design]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
estimate_parasitics -placement

# REPORTS
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_cell_counts

check_placement -verbose
check_macros
check_supplies
check_constraints

write_stage 5_cts
