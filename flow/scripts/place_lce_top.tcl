source flow/scripts/session_lce_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clear_lce_top.tcl

read_db $::env(TOP_BUILD)/3_scan.odb
read_constraints
set block [ord::get_db_block]
set core  [$block getCoreArea]
set density $::env(PLACE_DENSITY)

# Port bits of one bus, in ascending bit order.
proc bits { name } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit] } {
      lappend found [list $bit [$bterm getName]]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc region { name box insts } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "region $name: [llength $insts] cells in [lmap value $box { ord::dbu_to_microns $value }]"
}

# The gates between a port's pins and its registers (the valid and mark terms
# with ready's copy) carry no name of the set: synthesis names only registers.
# Left out of the region and free in the incremental placement, port 3's went
# to the west end in T31 (x 33 um), 1.1 ns of repeated wire from pins and
# registers 750 um east. So each port's set takes the gates that drive its
# cells alone, directly or over each other, to a fixed point, and the set is
# held through the incremental placement (hold_ports).
proc port_logic { members } {
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getId] 1
  }
  set added {}
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [concat $members $added] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" \
          || [[$iterm getMTerm] getName] in {CLK SI SE} } {
          continue
        }
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          continue
        }
        set cell [$driver getInst]
        set master [$cell getMaster]
        if { [dict exists $inside [$cell getId]] || [$master isBlock] || [$master isSequential] \
          || [string match ICG* [$master getName]] } {
          continue
        }
        set own 1
        foreach out [$cell getITerms] {
          if { ![$out isOutputSignal] || [$out getNet] eq "NULL" } {
            continue
          }
          if { [llength [[$out getNet] getBTerms]] } {
            set own 0
          }
          foreach load [[$out getNet] getITerms] {
            if { [$load isInputSignal] && ![dict exists $inside [[$load getInst] getId]] } {
              set own 0
            }
          }
        }
        if { $own } {
          dict set inside [$cell getId] 1
          lappend added $cell
          set changed 1
        }
      }
    }
  }
  return $added
}

set port_cells {}
proc hold_ports { status } {
  set block [ord::get_db_block]
  foreach name $::port_cells {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      $inst setPlacementStatus $status
    }
  }
}

# PORT REGISTER REGIONS
# The P stage of port k sits in its band under its pins, the k-th quarter of
# the core width.
set banks [[$block findInst u_bank0] getBBox]
set quarter [expr { [$core dx] / 4 }]
for { set port 0 } { $port < 8 } { incr port } {
  set x0 [expr { [$core xMin] + ($port % 4) * $quarter }]
  set x1 [expr { $x0 + $quarter }]
  if { $port < 4 } {
    set box [list $x0 [$banks yMax] $x1 [$core yMax]]
  } else {
    set box [list $x0 [$core yMin] $x1 [$banks yMin]]
  }
  set prefix "g_port\\\[$port\\\].u_port_reg."
  set members {}
  foreach inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] == 0 } {
      lappend members $inst
    }
  }
  set members [concat $members [port_logic $members]]
  lappend port_cells {*}[lmap inst $members { $inst getName }]
  region port$port $box $members
}

# RING OUTPUT REGION
# The ring output register sits at the east end, beside its pins.
set last [[$block findInst u_bank3] getBBox]
region ring_out [list [$last xMax] [$core yMin] [$core xMax] [$core yMax]] \
  [lmap cell [get_cells u_ring_node.ring_out_o*] { sta::sta_to_db_inst $cell }]

# CONTROLLER REGION
# Global placement is not timing-driven, and it leaves the controller where its
# wires balance, 200 to 300 um east of the group table and the sequencer pins
# that it drives in the same cycle (runs T6 and T8). With its registers alone
# held at the west end, their logic stayed spread along the strip (T9, T11),
# and the incremental placement after the repair, which targets a uniform
# density of about 0.10 whatever -density says (GPL-0023 in T13), spread it
# over the whole strip (T13, -14.2 ns). So the whole controller, its registers
# and the logic of their inputs, the table's inputs and the sequencer outputs,
# is held from the first placement on, in a box beside the table sized from its
# area (T14). The registers alone in the full-height west end in the first
# placement had diverged (GPL-0305, T9's trial); the cone in this box converges.
# With their input logic in the region after the repair only, an unbuffered
# wire cost -4.4 ns (T10); the wires are now repaired after the move. The
# per-bank summary pipeline, readback request and readback answer registers
# stay out: they are moved onto the line between the controller and their bank
# below.
proc controller_member { inst } {
  set name [$inst getName]
  if { [[$inst getMaster] isBlock] } {
    return 0
  }
  # The ring node's registers but its output register (ring_out region) join the
  # controller: their answer logic reads the controller and the four banks' readback
  # answer registers, and left free the placer strung its four gates along the strip
  # between those registers, 3.65 ns of repeated wire into answer_code_q against the
  # crossing's 1.111 ns (T24's placement, before repair: -2,571.7 ps).
  if { [string first u_ring_node. $name] == 0 } {
    return [expr { [string first u_ring_node.ring_out_o $name] != 0 }]
  }
  if { [string first u_ctrl. $name] != 0 && [string first u_core_reset_sync. $name] != 0 } {
    return 0
  }
  if { [regexp {^u_ctrl\.u_cmd\.rb_(ack|busy|data)_q\\?\[} $name] } {
    return 0
  }
  return [expr { [string first .g_sum_pipe $name] < 0 && [string first .g_readback $name] < 0 }]
}

# The bank whose pipeline a cell belongs to, or -1: the controller's readback
# answer registers (rb_ack_q, rb_busy_q and rb_data_q, 32 bits a bank), the
# readback request set g_readback with its clock gate, and the summary pipeline
# g_sum_pipe with its clock gate. The database escapes the
# brackets of a name.
proc pipe_bank { name kind } {
  if { $kind eq "readback" } {
    if { [regexp {^u_ctrl\.u_cmd\.rb_data_q\\?\[(\d+)\\?\]} $name -> bit] } {
      return [expr { $bit / 32 }]
    }
    if { [regexp {^u_ctrl\.u_cmd\.rb_(ack|busy)_q\\?\[(\d+)\\?\]} $name -> what bank] } {
      return $bank
    }
    return -1
  }
  if { $kind eq "request" } {
    if { [regexp {^u_ctrl\.u_cmd\.g_readback\\?\[(\d+)\\?\]\.} $name -> bank] } {
      return $bank
    }
    return -1
  }
  if { [regexp {^u_ctrl\.g_sum_pipe\\?\[(\d+)\\?\]\.} $name -> bank] } {
    return $bank
  }
  return -1
}

# The incremental placement spreads cells to a uniform density along the strip
# (T13), so each pipeline set is held where it was put, by name, since
# repair_design resizes in place. A region of its own for each set made
# Nesterov diverge (GPL-0305, T22's first try); the sets are held FIRM through
# the incremental placement instead, and the legaliser places them from there.
set pipe_cells {}
proc hold_pipes { status } {
  set block [ord::get_db_block]
  foreach name $::pipe_cells {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      $inst setPlacementStatus $status
    }
  }
}

# The combinational cells that a set's own cells alone drive, directly or over
# each other (tie cells count as the set's): synthesis names only registers and
# gates, and left behind, bank 3's request decode (OR4, OR3, inverter) went
# 500 um from its registers and back to its clock gate's enable (T22's second
# tree stage: setup -433.0 ps).
proc inner_logic { members } {
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getId] 1
  }
  set added {}
  set queue $members
  while { [llength $queue] } {
    set inst [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set master [$cell getMaster]
        if { [dict exists $inside [$cell getId]] || [$master isBlock] || [$master isSequential] \
          || ![$load isInputSignal] || [string match ICG* [$master getName]] } {
          continue
        }
        set own 1
        foreach input [$cell getITerms] {
          if { ![$input isInputSignal] || [$input getNet] eq "NULL" } {
            continue
          }
          set driver [[$input getNet] getFirstOutput]
          if { $driver eq "NULL" || (![dict exists $inside [[$driver getInst] getId]] \
            && ![string match TIE* [[[$driver getInst] getMaster] getName]]) } {
            set own 0
            break
          }
        }
        if { $own } {
          dict set inside [$cell getId] 1
          lappend added $cell
          lappend queue $cell
        }
      }
    }
  }
  return $added
}

# BANK PIPELINE REGISTERS
# Each bank's readback answer registers (the controller's rb_ack_q, rb_busy_q
# and rb_data_q, fed from the bank's pins on its south edge) and its summary
# pipeline (g_sum_pipe, from the pins on its north edge) are stages on the wire
# between the bank and the controller. The placer is not timing-driven and sees
# the same wire length anywhere on that line, and in T21 it left them at either
# end: bank 3's rb_data_q inside the controller, 840 um from the bank's pins
# with the bank's 505 ps clock-to-output in the same cycle (setup -216.1 ps at
# SS, 135 endpoints), and bank 3's sum_pipe flops at x 11 to 26 um and 483 to
# 510 um (924 ps of slew on the wire to one of them). After the first global
# placement each set is moved into its band on that line, a fraction of the
# way from the bank's pins to the controller's east edge (u_bank0's west edge):
# 0.4 for the readback registers, whose first leg carries the bank's
# clock-to-output, 0.5 for the summary pipeline. The readback request set
# (g_readback: start copy, op and argument copies behind their gate, request
# and fields) goes under the bank's request pins, where the controller's RTL
# means it to sit (Readback registers, lce_ctrl_cmd): left along the strip, T22's
# first tree stage found bank 1's set spread from x 11 to 485 um, a clone of its
# clock gate at x 533 um, and the gate's enable 900 ps away (setup -123.6 ps). The cells are spread over the
# band's middle rows, 2 um apart.
proc place_pipes { kind pins fraction band } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west [[$block findInst u_bank0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  foreach bank {0 1 2 3} {
    set inst [$block findInst u_bank$bank]
    set box [$inst getBBox]
    set xs {}
    foreach iterm [$inst getITerms] {
      if { [regexp "^($pins)(\\\[\\d+\\\])?\$" [[$iterm getMTerm] getName]] } {
        set pin [$iterm getBBox]
        lappend xs [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      }
    }
    if { ![llength $xs] } {
      utl::error FLW 640 "u_bank$bank: no pin matches $pins"
    }
    set pin_x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set x [expr { round($pin_x - $fraction * ($pin_x - [$west xMin])) }]
    if { $band eq "north" } {
      set y [expr { ([$box yMax] + [$core yMax]) / 2 }]
    } else {
      set y [expr { ([$core yMin] + [$box yMin]) / 2 }]
    }
    set members {}
    foreach cell [$block getInsts] {
      if { [pipe_bank [$cell getName] $kind] == $bank } {
        lappend members $cell
      }
    }
    if { ![llength $members] } {
      utl::error FLW 641 "u_bank$bank: no $kind pipeline cells"
    }
    set members [concat $members [inner_logic $members]]
    # Eight cells a row, 2 um apart, two rows (0.54 um) apart.
    set count 0
    set rows [expr { ([llength $members] + 7) / 8 }]
    foreach cell $members {
      set cx [expr { $x + round((($count % 8) - 3.5) * 2.0 * $dbu) }]
      set cy [expr { $y + round((($count / 8) - $rows / 2.0) * 0.54 * $dbu) }]
      $cell setLocation $cx $cy
      $cell setPlacementStatus PLACED
      incr count
    }
    lappend ::pipe_cells {*}[lmap cell $members { $cell getName }]
    utl::info FLW 642 [format "u_bank%d %s pipeline: %d cells at x %.1f um (pins at %.1f um), y %.1f um" \
      $bank $kind [llength $members] [expr { double($x) / $dbu }] [expr { double($pin_x) / $dbu }] \
      [expr { double($y) / $dbu }]]
  }
}

# The controller's registers and the combinational cells behind their data
# inputs, the table's inputs and the seq_* outputs, walked back to the first
# register, partition or port. Clock, scan-in and scan-enable pins are not
# followed.
proc controller_cone { } {
  set block [ord::get_db_block]
  set members {}
  set nets {}
  set ends [list [$block findInst u_ctrl.u_table.u_macro]]
  foreach inst [$block getInsts] {
    if { [controller_member $inst] } {
      lappend members $inst
      lappend ends $inst
    }
  }
  foreach inst $ends {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE clk} && [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if { [string match seq_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" } {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if { [dict exists $seen net[$net getId]] } {
      continue
    }
    dict set seen net[$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isOutputSignal] || [$master isBlock] || [$master isSequential] \
        || [dict exists $seen inst[$inst getId]] } {
        continue
      }
      dict set seen inst[$inst getId] 1
      lappend members $inst
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $members
}

proc cell_area { insts } {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  return $area
}

# The box spans the west end, from the core edge to u_bank0, between the
# bands, centred on the table. Its area is the table's and three times the
# cone's before repair: in T13 the controller's registers grew by 22% in
# repair_design (342.7 to 418.5 um2), and the repeaters that it adds inside the
# box join the region for the incremental placement, which then fills the box
# to 0.42 (uniform density, GPL-0023 in T14).
set controller_spread 3.0
proc controller_box { members } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set first [[$block findInst u_bank0] getBBox]
  set table [[$block findInst u_ctrl.u_table.u_macro] getBBox]
  set area [expr { $::controller_spread * [cell_area $members] \
    + [ord::dbu_to_microns [$table getDX]] * [ord::dbu_to_microns [$table getDY]] }]
  set width [expr { [$first xMin] - [$core xMin] }]
  set height [expr { round($area / [ord::dbu_to_microns $width] * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set height [expr { min($height, [$first getDY]) }]
  set y0 [expr { ([$table yMin] + [$table yMax] - $height) / 2 }]
  set y0 [expr { max([$first yMin], min($y0, [$first yMax] - $height)) }]
  utl::info FLW 621 "controller: [llength $members] cells, [format %.1f [cell_area $members]] um2, box [format %.1f $area] um2"
  return [list [$core xMin] $y0 [$first xMin] [expr { $y0 + $height }]]
}

# For the incremental placement the region takes the cone again, under its
# names (repair_design resizes in place), and every repeater that repair_design
# left inside the box, which serves the controller's own nets; otherwise the
# top-level density would push those out of the region.
proc controller_region { box names } {
  set block [ord::get_db_block]
  set members {}
  set seen [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      lappend members $inst
      dict set seen $name 1
    }
  }
  lassign $box x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" \
      || [dict exists $seen [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      lappend members $inst
    }
  }
  region controller $box $members
}

# The legaliser spends minutes on the inclusive regions where it needs one
# second without them, so the regions guide global placement only; the
# legaliser then moves each cell by 0.3 um on average.
proc drop_regions { } {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      # A group outlives its region, and its name could not be taken again.
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# GLOBAL PLACEMENT
# Not timing-driven: with the routability mode too, Nesterov diverged
# (GPL-0305); alone it diverged and reverted to a snapshot, and the repaired
# setup swung from -32 to -483 ps between 15 and 25 um bands. The chains
# below are ordered on this placement.
set cone [controller_cone]
set controller_box [controller_box $cone]
set cone_names [lmap inst $cone { $inst getName }]
region controller $controller_box $cone
global_placement -density $density -pad_left 1 -pad_right 1

drop_regions
place_pipes readback {rb_ack|rb_busy|rb_data} 0.4 south
place_pipes summary {sum_vld|sum_grp|sum_mismatch|sum_eq|sum_taint} 0.5 north
place_pipes request {rb_req|rb_copy|rb_half|rb_line|rb_word} 0.0 south

# SCAN CHAINS
# The top's own chains run from scan_in[k] to scan_out[k], k 0 to 6 on clk and
# 7 on ring_clk; the other chain ends belong to the partitions and are wired
# already. Each clk chain takes one strip of the flops cut by x, walked north
# to south in bands of 2.7 um (10 rows), in alternate directions; the ring_clk
# chain is one strip. SDFH has only QN, so every flop inverts.
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_flops [sta::sta_to_db_inst $cell] 1
}
set core_flops {}
set chain_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set flop [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { [dict exists $ring_flops $inst] } {
      lappend chain_flops $flop
    } else {
      lappend core_flops $flop
    }
  }
}
set core_flops [lsort -integer -index 1 $core_flops]
set strips {}
for { set k 0 } { $k < 7 } { incr k } {
  lappend strips [lrange $core_flops [expr { $k * [llength $core_flops] / 7 }] \
    [expr { ($k + 1) * [llength $core_flops] / 7 - 1 }]]
}
lappend strips $chain_flops

set inputs [bits scan_in]
set outputs [bits scan_out]
set band 2700
for { set k 0 } { $k < 8 } { incr k } {
  set walk {}
  foreach flop [lindex $strips $k] {
    lassign $flop inst x y
    set row [expr { ([$core yMax] - $y) / $band }]
    set along [expr { $row % 2 ? [$core xMax] - $x : $x }]
    lappend walk [list $inst [expr { $row * 100000000 + $along }]]
  }
  set walk [lmap flop [lsort -integer -index 1 $walk] { lindex $flop 0 }]

  # A chain must not end on a synchroniser's first stage.
  if { [string match *sync.meta_q* [[lindex $walk end] getName]] } {
    set walk [lreplace $walk end-1 end [lindex $walk end] [lindex $walk end-1]]
  }

  set port [$block findBTerm [lindex $inputs $k]]
  set previous [$port getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block [lindex $inputs $k]]
    $port connect $previous
  }
  foreach inst $walk {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low through a buffer, which goes with its net.
  set port [$block findBTerm [lindex $outputs $k]]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied
  puts "chain $k: [llength $walk] flops, [[lindex $walk 0] getName] to [[lindex $walk end] getName]"
}

foreach inst [$block getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm L] getNet]
    if { $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

set open 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL" } {
    incr open
  }
}
if { $open } {
  utl::error FLW 602 "$open scan inputs left open"
}

# TIES AND PORT BUFFERS
# One tie cell per load, beside it; each port that switches gets its own buffer.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}
buffer_ports -inputs -outputs
estimate_parasitics -placement

# REPAIR
# The repeaters of the strip's long wires land on the partitions, about 13,000 of
# them with the 950 um strip, more than the legaliser could fit at their
# edges (DPL-0036, 601 cells). Incremental placement spreads them into the
# bands and channels first.
repair_design
release_partitions
controller_region $controller_box $cone_names
hold_pipes FIRM
hold_ports FIRM
global_placement -incremental -density $density -pad_left 1 -pad_right 1
drop_regions
hold_pipes PLACED
hold_ports PLACED

# The incremental placement moves the placed cells too and leaves some
# repeater chains bunched at one end (T14: a BUFx16f at u_bank3's rb_data
# driving 123.5 fF into the controller, 1.39 ns), so the wires are repaired
# again on the legal placement. The parasitics must be estimated again first:
# on the estimate from before the move, repair_design found nothing (T14).
# Slew and capacitance alone left BUFx16f driving 250 to 300 um unrepeated,
# 380 ps a segment (T15), so wires are also cut at the resizer's own
# repeater length for the platform's buffers (rsz::find_max_wire_length,
# 151 um; RSZ-0058 in the partitions' tree stage).
clear_partitions
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length [expr { [rsz::find_max_wire_length] * 1e6 }]
clear_partitions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
clear_partitions
detailed_placement

# Moved to the partitions' edges, some repeaters drive longer wires than they
# were sized for: 36 pins up to 540 ps of slew against 320 ps at SS (T16).
# Only slew and capacitance are mended here: cutting the long wires as well
# put 751 repeaters on the wires' straight lines, 724 of them on the
# partitions, and setup fell from -26.7 to -124.2 ps (T17).
estimate_parasitics -placement
repair_design
clear_partitions
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

# REPORT
# Setup is worst at SS and hold at FF, so the worst of both corners is each.
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

# PICTURE
save_image -resolution 0.25 -display_option {Layers/* false} -display_option [list {Misc/Scale bar} true] \
  $::env(TOP_BUILD)/4_place.png

# CHECKS
check_placement -verbose
check_macros
check_supplies
check_taps 30
check_constraints

write_db $::env(TOP_BUILD)/4_place.odb
write_verilog $::env(TOP_BUILD)/4_place.v
