source flow/scripts/session_lce_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clear_lce_top.tcl
source flow/scripts/gate_clones.tcl

read_db $::env(TOP_BUILD)/4_place.odb
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# PARTITION AND TABLE CLOCK PINS
# All come off the net during the build, so that the tree holds the top's own
# registers only. With the partitions on it, the builder padded the register
# tree with chains of up to 60 delay buffers to match its macro tree (2.0 ns
# of setup skew, run T3). Each partition then hangs on the port's net, early
# by about its own insertion delay, and the table SRAM on the nearest ungated
# leaf, as in the partitions.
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
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
connect_gate_clones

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
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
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

# Each partition hangs on the tree net whose arrival is nearest the top's mean
# register latency less the partition's own insertion delay (its view's
# max_clock_tree_path), at 1 ps a micron of distance to its pin. Hung on the
# port's net, the partitions ran 300 ps ahead of the top's registers and hold
# repair ran out of buffers (RSZ-0060, run T5).
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival ne "" } {
    set total [expr { $total + $arrival }]
    incr count
  }
}
set mean_latency [expr { $total / $count }]
proc insertion_delay { partition } {
  set file [open $::env(VIEWS)/${partition}_SS.lib]
  set text [read $file]
  close $file
  if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay] } {
    return 0.0
  }
  return $delay
}
set taps {}
foreach inst [$block getInsts] {
  if { [string match BUF* [[$inst getMaster] getName]] && [ungated $inst] } {
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend taps [list [[$inst findITerm Y] getNet] {*}[$inst getLocation] $arrival]
  }
}
foreach iterm $partition_pins {
  set partition [[[$iterm getInst] getMaster] getName]
  set target [expr { $mean_latency - [insertion_delay $partition] }]
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_cost inf
  foreach tap $taps {
    lassign $tap net tx ty arrival
    set cost [expr { abs($arrival - $target) + (abs($tx - $x) + abs($ty - $y)) / 1000.0 }]
    if { $cost < $best_cost } {
      set best $tap
      set best_cost $cost
    }
  }
  $iterm connect [lindex $best 0]
  puts [format "%s clock on %s: arrival %.1f ps for a target of %.1f ps" [[$iterm getInst] getName] \
    [[lindex $best 0] getName] [lindex $best 3] $target]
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
if { [catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) } message] } {
  puts "hold repair stopped: $message"
}
clear_partitions
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
if { [catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) } message] } {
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
