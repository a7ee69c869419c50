source flow/scripts/session.tcl
source flow/scripts/checks.tcl
source flow/scripts/pins.tcl

load_netlist $build/1_synth.v
load_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_cell_counts

# AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
}

# OUTLINE
# Pins take every other track of their layer (Partition budgets, section 1.3). The west and
# east edges each hold 1,120 slot pins on M4 at 0.048 um, so the core is at least 1,120 x
# 0.096 = 107.52 um tall; the north and south edges hold up to 1,128 pins on M3 and M5,
# about 22.9 slots a micron clear of the straps (run R5, FLW-0203), so at least 49.3 um
# wide. Laid out by bit slice, each edge's words cross the block once, upright or across,
# whatever the outline, so the outline is set by the wiring of the area: the width follows
# from the cells at a utilisation (XBAR_UTILISATION) and the core height (XBAR_CORE_HEIGHT,
# um). At the statement of work's 50% global route overflowed at 118.8 and 108.0 um (10,967
# and 8,823 in runs R9b and R9c, 84% of M2-M5); R9c's core scaled by 1.17 upright and 1.19
# across, to 125.82 um and 36%, had none at 65% (run R9d), but its detailed route stood at
# 18,591 markers after four iterations (R13a). At 30% and 137.7 um the global route has
# none at 61.2% (R15a) and the detailed route falls to 961 markers in eight (R15b).
set slot_pins [expr {[llength [port_bits slot_data]] / 2 + [llength [port_bits slot_grp]] / 2 \
  + [llength [port_bits slot_line]] / 2 + [llength [port_bits slot_vld]] / 2 \
  + [llength [port_bits slot_lose_vld]] / 2 + [llength [port_bits slot_lose_grp]] / 2}]
set utilisation 0.30
if {[info exists ::env(XBAR_UTILISATION)]} {
  set utilisation $::env(XBAR_UTILISATION)
}
set height_um 137.7
if {[info exists ::env(XBAR_CORE_HEIGHT)]} {
  set height_um $::env(XBAR_CORE_HEIGHT)
}
set core_height [snap_up [expr {max($height_um, $slot_pins * 2 * 0.048)}] 0.54]
set core_width [snap_up [expr {$cell_area / $utilisation / [microns $core_height]}] 0.054]

# The margin of 1.08 um (4 rows) holds the pins clear of the straps and rails.
set margin 1080
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] \
    [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]]
source $platform/openRoad/make_tracks.tcl
utl::info FLW 305 [format "cells %.1f um2, %d slot pins an edge, utilisation %.1f%%, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $slot_pins [expr {100.0 * $cell_area / [microns $core_width] / [microns $core_height]}] \
  [microns $die_width] [microns $die_height] [microns $core_width] [microns $core_height]]

source flow/scripts/supply.tcl

# PINS
# By bit slice. The edges run through the same 271 word positions (256 data bits, 8 group
# bits, 6 line bits and the selects' fields): data bits 0 to 127, the group and line bits,
# the selects' fields, data bits 128 to 255. The north and south edges hold them once, west
# to east, so that slice i's port bits come down and up one column. The west and east edges
# hold them dealt into bands, south to north (SLOT BANDS below), so that slice i's slot bits
# leave along one row, and its 8:1 selects sit where the column meets the row. At each
# data position stand bit b of the edge's four ports (north0 to north3, south0 to south3)
# or of its four slots. The slot order at a position is that of the banks' buses (west 1,
# 3, 2, 0 from south to north: each bank's half 0 slot to the north band, the farther bank
# outside; east 7, 5, 4, 6). The selects' own fields (vld, eop and the row's bank and half
# bits), the clock and reset, and the end-of-pass and collision outputs stand mid-edge,
# nearest the select and event logic that they feed or leave, from which the 64 select
# nets fan out both ways across the slices. Chain k's ends stand over and under its eighth
# of the width, where scan.tcl cuts chain k's flops.
# port_bits walks every port; each field is read once.
proc field {port} {
  global fields
  if {![info exists fields($port)]} {
    set fields($port) [port_bits $port]
  }
  return $fields($port)
}

proc bits_of {port lo step count} {
  set bits [field $port]
  set pins {}
  for {set i 0} {$i < $count} {incr i} {
    lappend pins [lindex $bits [expr {$lo + $i * $step}]]
  }
  return $pins
}

# Port side: bit position b of a field of 'width' bits, for ports 0 to 3.
proc port_position {side field width b} {
  bits_of ${side}_$field $b $width 4
}

proc port_edge {side middle} {
  set data {}
  for {set b 0} {$b < 128} {incr b} {
    lappend data {*}[port_position $side data 256 $b]
  }
  set upper {}
  for {set b 128} {$b < 256} {incr b} {
    lappend upper {*}[port_position $side data 256 $b]
  }
  set centre {}
  for {set g 0} {$g < 8} {incr g} {
    lappend centre {*}[port_position $side grp 8 $g]
  }
  # row is {bank[8:7], line[6:1], half[0]}
  for {set l 1} {$l <= 6} {incr l} {
    lappend centre {*}[port_position $side row 9 $l]
  }
  foreach k {0 1 2 3} {
    lappend centre [lindex [field ${side}_vld] $k] [lindex [field ${side}_eop] $k] \
      {*}[bits_of ${side}_row [expr {$k * 9}] 1 1] {*}[bits_of ${side}_row [expr {$k * 9 + 7}] 1 2]
  }
  concat $data $centre $middle $upper
}

# Slot side: the slots in bus order. Each word position is a list of pins, in the order of
# the port edges; the positions are dealt into 'bands' bands, position i into band i mod
# bands, each band's positions ascending, bands from south to north.
proc slot_edge {slots bands} {
  set positions {}
  for {set b 0} {$b < 128} {incr b} {
    lappend positions [lmap s $slots { lindex [field slot_data] [expr {$s * 256 + $b}] }]
  }
  for {set g 0} {$g < 8} {incr g} {
    set position {}
    foreach field {grp lose_grp} {
      foreach s $slots {
        lappend position [lindex [field slot_$field] [expr {$s * 8 + $g}]]
      }
    }
    lappend positions $position
  }
  for {set l 0} {$l < 6} {incr l} {
    lappend positions [lmap s $slots { lindex [field slot_line] [expr {$s * 6 + $l}] }]
  }
  set position {}
  foreach s $slots {
    lappend position [lindex [field slot_vld] $s] [lindex [field slot_lose_vld] $s]
  }
  lappend positions $position
  for {set b 128} {$b < 256} {incr b} {
    lappend positions [lmap s $slots { lindex [field slot_data] [expr {$s * 256 + $b}] }]
  }
  set pins {}
  for {set r 0} {$r < $bands} {incr r} {
    for {set i $r} {$i < [llength $positions]} {incr i $bands} {
      lappend pins {*}[lindex $positions $i]
    }
  }
  return $pins
}

# Chain ends: end k at (2k + 1) / 16 of the edge.
proc with_chain_ends {pins ends} {
  set count [expr {[llength $pins] + [llength $ends]}]
  set result {}
  set k 0
  foreach pin $pins {
    while {$k < [llength $ends] && [llength $result] >= (2 * $k + 1) * $count / (2 * [llength $ends])} {
      lappend result [lindex $ends $k]
      incr k
    }
    lappend result $pin
  }
  concat $result [lrange $ends $k end]
}

set north_middle [list clk {*}[port_bits rst_n] {*}[port_bits scan_en] {*}[port_bits test_mode] \
  {*}[port_bits eop_vld] {*}[port_bits eop_grp]]
set south_middle {}
foreach port {coll_vld coll_port coll_slot coll_grp coll_count ovf_vld spacing_err} {
  lappend south_middle {*}[port_bits $port]
}
set north [with_chain_ends [port_edge north $north_middle] [port_bits scan_in]]
set south [with_chain_ends [port_edge south $south_middle] [port_bits scan_out]]

# SLOT BANDS
# In one band (the port edges' order) each slice's selects belong where its column meets
# its row, on the diagonal, which cannot hold them: the placer kept
# each slice on its column and spread the slices up and down it, 20 um from their rows at
# the median and 59 um at the 90th percentile (run R9a), so every slot bit ran that far
# upright before turning. Dealt into bands, the slices' meeting points tile the core: band r
# holds every bands-th position from r, so that slice i meets its row at column i and band
# i mod bands, and a slice's cells, the core's area over its 271 positions, fill a square
# tile when bands = sqrt(271 x height / width) (XBAR_SLOT_BANDS sets it; 1 is the diagonal).
set positions 271
set bands [expr {max(1, round(sqrt($positions * double($core_height) / $core_width)))}]
if {[info exists ::env(XBAR_SLOT_BANDS)]} {
  set bands $::env(XBAR_SLOT_BANDS)
}
utl::info FLW 306 "slot pins in $bands bands of [format %.2f [expr {[microns $core_height] / $bands}]] um"
set west [slot_edge {1 3 2 0} $bands]
set east [slot_edge {7 5 4 6} $bands]

set core_low [microns $margin]
set core_right [microns [expr {$margin + $core_width}]]
set core_top [microns [expr {$margin + $core_height}]]
place_edge $north north $core_low $core_right {M3 M5}
place_edge $south south $core_low $core_right {M3 M5}
place_edge $west west $core_low $core_top {M4}
place_edge $east east $core_low $core_top {M4}

# TIE CELLS
# One tie cell per constant load, next to it, so that no constant net crosses the block.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}
global_connect

# CHECKS
check_pins
check_macros
check_supplies
check_taps 30
check_constraints
report_design_area

write_stage 2_floorplan
