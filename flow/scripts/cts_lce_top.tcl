source flow/scripts/session_lce_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clear_lce_top.tcl
source flow/scripts/gate_clones.tcl
source flow/scripts/trunk_lce_top.tcl

read_db $::env(TOP_BUILD)/4_place.odb
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# PARTITION AND TABLE CLOCK PINS
# All come off the net during the build, so that the tree holds the top's own
# registers only. With the partitions on it, the builder padded the register
# tree with chains of up to 60 delay buffers to match its macro tree (2.0 ns
# of setup skew, run T3); as its macro sinks, balanced by their views'
# insertion delay, they timed worse than on repeaters (T21a against T21b).
# Each partition then hangs on the trunk, early by its own insertion delay,
# and the table SRAM on the nearest ungated leaf, as in the partitions.
set partition_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in {lce_bank lce_xbar} } {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}
set table [[$block findInst u_ctrl.u_table.u_macro] findITerm clk]
$table disconnect

# TREE
# The top's own trunk to taps in both bands, and ring_clk's to its near and
# far taps (trunk_lce_top.tcl); the builder builds below the taps that have
# many sinks and below every gate.
set roots [build_trunk]
set ring_roots [build_ring_trunk ring_clk]
set clock_nets [concat $roots [gated_clock_nets] $ring_roots]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets \
  -clk_nets [join [lmap net $clock_nets { $net getName }] " "]
connect_gate_clones
rehook_gates
repeat_far_gates
repeat_far_leaves ring_clk 40.0

# The builder's repeaters on the partitions go to their edges now, not in the
# repair's legalisation after the balance: there the feed's two over the
# banks moved every register by +43 ps and the partitions' pins by -19 to
# +60 ps against them (run T22f).
clear_partitions
detailed_placement

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set target [clock_target]
puts [format "latest top register on clk before the balance: %.1f ps at SS" $target]

# PARTITIONS
# Each partition's flops are to meet the top's registers: its pin is hooked
# at the target less its view's max_clock_tree_path. Hung on the nearest tap
# of the builder's tree, u_bank2 and u_bank3 arrived at 595.6 and 648.5 ps for
# 426.5 ps on unbuffered wires (run T21: -428.8 ps); on a repeater chain from
# a tap chosen by a model of 43 ps a repeater, 65 to 176 ps after the target
# (T21b: setup -55.8 ps, hold -36.3 ps after repair).
proc insertion_delay { partition } {
  set file [open $::env(VIEWS)/${partition}_SS.lib]
  set text [read $file]
  close $file
  if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay] } {
    return 0.0
  }
  return $delay
}
set hooks {}
foreach iterm $partition_pins {
  set insertion [insertion_delay [[[$iterm getInst] getMaster] getName]]
  lappend hooks [list $iterm $insertion {*}[hook_partition $iterm [expr { $target - $insertion }]]]
}

# The pin of u_bank3, 838 um from the clock port, came 110 ps after its
# target at the latest register's 829.4 ps (run T22c): no trunk buffer is
# early enough there. The top's registers then go as late as the latest
# partition needs, and the other partitions with them.
set latest $target
foreach hook $hooks {
  lassign $hook iterm insertion first arrival
  set latest [expr { max($latest, $arrival + $insertion) }]
}
if { $latest > $target } {
  set target $latest
  foreach hook $hooks {
    lassign $hook iterm insertion first arrival
    set arrival [pad_clock_pin $first [sta::find_pin [[$iterm getInst] getName]/clk] [expr { $target - $insertion }]]
    puts [format "%s clock pin %.1f ps for a target of %.1f ps" [[$iterm getInst] getName] $arrival \
      [expr { $target - $insertion }]]
  }
}
puts [format "top registers on clk balanced to %.1f ps at SS" $target]

# BALANCE
balance_clock 40.0 $target
balance_clock 25.0 $target
balance_clock 25.0 $target

# The balance's chains change the load on the trunk nets that the partitions'
# chains leave from (u_xbar 562.4 to 542.6 ps, run T22e): each pin is padded
# again.
foreach hook $hooks {
  lassign $hook iterm insertion first
  pad_clock_pin $first [sta::find_pin [[$iterm getInst] getName]/clk] [expr { $target - $insertion }]
}

# ring_clk has no partition: its registers are balanced to its latest.
set ring_target [clock_target ring_clk]
foreach step_ps {40.0 25.0 25.0} {
  balance_clock $step_ps $ring_target ring_clk
}

# TABLE
# The tree builder's dummy loads are buffers with an open output (CTS-0207,
# run T21): they lead nowhere and are no tap.
proc ungated { inst } {
  if { [[$inst findITerm Y] getNet] eq "NULL" } {
    return 0
  }
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
    if { "clk" in [lmap bterm [$net getBTerms] { $bterm getName }] } {
      return 1
    }
    set inst {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
      }
    }
    if { $inst eq {} || ![string match BUF* [[$inst getMaster] getName]] } {
      return 0
    }
  }
  return 0
}

lassign [$table getAvgXY] found x y
set best {}
set best_distance inf
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] || ![ungated $inst] } {
    continue
  }
  # Registers, not gates: on a leaf that fed a gate and a balance chain the
  # table came 87 ps before the registers (run T22f).
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] } {
      incr flops
    }
  }
  lassign [$inst getLocation] lx ly
  set distance [expr { abs($lx - $x) + abs($ly - $y) }]
  if { $flops && $distance < $best_distance } {
    set best $net
    set best_distance $distance
  }
}
if { $best eq {} } {
  utl::error FLW 611 "no ungated leaf net for the table SRAM"
}
$table connect $best
puts [format "table SRAM clock on %s, %.1f um from its buffer" [$best getName] [ord::dbu_to_microns $best_distance]]

# Top registers that launch a failing path into a partition launch early
# (trunk_lce_top.tcl), once the table has its leaf.
advance_launchers

global_connect
estimate_parasitics -placement
foreach iterm $partition_pins {
  set pin [get_pins [[$iterm getInst] getName]/clk]
  puts [format "%s clock pin arrival %.1f ps at SS" [[$iterm getInst] getName] [get_property $pin arrival_max_rise]]
}

# REPAIR
# The port budgets count from the tree's mean arrival, so the SDC is read
# again with the tree built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clear_partitions
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
# Hold misses that the buffer limit leaves are reported at sign-off.
# HOLD_REPAIR=0 leaves hold unrepaired, for trials of the tree only.
set hold_repair [expr { ![info exists ::env(HOLD_REPAIR)] || $::env(HOLD_REPAIR) }]
if { $hold_repair && [catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) } message] } {
  puts "hold repair stopped: $message"
}
clear_partitions
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
if { $hold_repair && [catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) } message] } {
  puts "hold repair stopped: $message"
}
clear_partitions
detailed_placement
global_connect
estimate_parasitics -placement

# REPORTS
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

check_placement -verbose
check_macros
check_supplies
check_constraints

write_db $::env(TOP_BUILD)/5_cts.odb
write_verilog $::env(TOP_BUILD)/5_cts.v
