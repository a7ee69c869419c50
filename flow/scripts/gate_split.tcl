# CLOCK GATE SPLIT
# The crossbar's 16 word gates (lce_port_reg's u_word_gate, ICGx1) each clock 270 to 273
# flops laid out by bit slice over the whole block (82 x 127 um of a 90.4 x 139.9 um die,
# X20's placement). Placement puts each gate at its flops' centroid and the tree stage roots
# each gate's tree beside it, so all 16 roots stood in one 10 x 10 um square (x 40-50,
# y 66-76 um), 106 of the 260 root and branch clock cells in x 40-50 um, and 17 of X18's 75
# route markers lay on those root nets (XH). split_clock_gates cuts the sinks of each gate
# of more than `limit` sinks by recursive bisection at the median along the longer side of
# their bounding box until each group has at most `limit`. The original gate keeps the
# first group and moves to its centroid; each other group gets a clone of the same master,
# its inputs on the original's nets (the enable through a tree of buffers, below), its own
# GCLK net, placed at the group's centroid. It runs after the placement for the chains and
# before they are stitched, so that a chain by clock gate (SCAN_ORDER=gate) walks each
# clone's flops as a gate of its own. Clones are named <gate>_split<k>: the tree builder's
# own clones are clone_<n>_<gate> (gate_clones.tcl).
#
# A load other than a register's clock pin (a buffer or inverter left by synthesis, another
# gate's CLK) moves whole, with everything behind it, and counts as the registers' and gates'
# clock pins that it reaches; one that alone exceeds the limit stays a group of its own.

# Clock pins (registers, gates, macros) that a load of a clock net stands for.
proc gate_split_weight {iterm {depth 0}} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || $depth > 16} {
    return 1
  }
  set weight 0
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr weight [gate_split_weight $load [expr {$depth + 1}]]
      }
    }
  }
  return [expr {max($weight, 1)}]
}

# Items {iterm weight x y} cut at the weighted median along the longer side of their
# bounding box, recursively, until each group weighs at most limit or is one item. Each
# group comes as {path items}: path is its cuts' sides, 0 or 1, from the first cut on.
proc gate_split_bisect {items limit {path ""}} {
  set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]]
  if {$total <= $limit || [llength $items] < 2} {
    return [list [list $path $items]]
  }
  set xs [lmap item $items {lindex $item 2}]
  set ys [lmap item $items {lindex $item 3}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$wide ? 2 : 3}] $items]
  set sum 0
  set cut 1
  foreach item $items {
    incr sum [lindex $item 1]
    if {2 * $sum >= $total} {
      break
    }
    incr cut
  }
  set cut [expr {min(max($cut, 1), [llength $items] - 1)}]
  concat [gate_split_bisect [lrange $items 0 [expr {$cut - 1}]] $limit ${path}0] \
    [gate_split_bisect [lrange $items $cut end] $limit ${path}1]
}

# ENABLE TREE
# A gate's enable must reach each clone before the clone's clock, which runs 90 to 125 ps
# ahead of the registers' mean at SS (the gate, root and leaf come after it). With the
# clones on the enable net itself, the fanout repair at placement hung a port word's
# enable on one BUFx2 at the port for its 8 gates over the whole block (219 ps of slew):
# the clones' enables were the worst paths, +26.5 ps at SS on a global route of run XG1's
# database, where the repair at global route stopped at +31.2 ps against its 90 ps margin.
# So the enables follow the cuts: each side of a cut with more than one group takes a
# BUFx4 (sized later by the repairs) at its gates' centroid, driving the sides or gates
# below it: +55.4 ps, the repair at +55.1 ps (XG2). Entries are {path gate x y}, a group each.
proc gate_split_enable {name entries} {
  set block [ord::get_db_block]
  set pin [[lindex $entries 0 1] findITerm ENA]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set enable [$pin getNet]
  set nets [dict create "" $enable]
  set sides {}
  foreach entry $entries {
    set path [lindex $entry 0]
    for {set n 1} {$n < [string length $path]} {incr n} {
      lappend sides [string range $path 0 [expr {$n - 1}]]
    }
  }
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffers 0
  # Shorter paths first, so that each side's driver exists before it.
  set sides [lsort -integer -index 0 [lmap side [lsort -unique $sides] {list [string length $side] $side}]]
  foreach side [lmap pair $sides {lindex $pair 1}] {
    set under [lmap entry $entries {expr {[string match ${side}* [lindex $entry 0]] ? $entry : [continue]}}]
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $under {lindex $entry 2}]] / double([llength $under]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $under {lindex $entry 3}]] / double([llength $under]))}]
    set tag $side
    while {[$block findInst "${name}_ena_buf$tag"] ne "NULL" || [$block findNet "${name}_ena$tag"] ne "NULL"} {
      append tag _
    }
    set buffer [odb::dbInst_create $block $buffer_master "${name}_ena_buf$tag"]
    [$buffer findITerm A] connect [dict get $nets [string range $side 0 end-1]]
    set net [odb::dbNet_create $block "${name}_ena$tag"]
    [$buffer findITerm Y] connect $net
    gate_split_place $buffer $x $y
    dict set nets $side $net
    incr buffers
  }
  foreach entry $entries {
    set pin [[lindex $entry 1] findITerm ENA]
    set net [dict get $nets [string range [lindex $entry 0] 0 end-1]]
    if {[$pin getNet] ne $net} {
      gate_split_move $pin $net
    }
  }
  return $buffers
}

# One load onto another net; a proc of its own so that a test can spoil it.
proc gate_split_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# An instance's centre at x y (dbu), inside the core; later stages legalise it.
proc gate_split_place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc split_clock_gates {limit} {
  if {$limit eq "" || $limit <= 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  set split 0
  set clones 0
  set kept 0
  set enable_buffers 0
  set moved_loads {}
  set enables {}
  foreach gate $gates {
    set name [$gate getName]
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set items {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set weight [gate_split_weight $iterm]
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        incr others
      }
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm $weight $x $y]
    }
    set total [tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 1}]]
    if {$total <= $limit} {
      incr kept
      continue
    }
    if {[llength [$net getBTerms]]} {
      utl::warn FLW 534 "$name: [$net getName] reaches a port; not split"
      continue
    }
    set groups [gate_split_bisect $items $limit]
    set inputs [lmap iterm [$gate getITerms] {
      expr {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} \
        && [$iterm getNet] ne "NULL" ? [list [[$iterm getMTerm] getName] [$iterm getNet]] : [continue]}
    }]
    set sizes {}
    set spans {}
    set entries {}
    set index 0
    set suffix 1
    foreach pair $groups {
      lassign $pair path group
      set xs [lmap item $group {lindex $item 2}]
      set ys [lmap item $group {lindex $item 3}]
      lappend sizes [tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]
      lappend spans [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {$index == 0} {
        # The original keeps the first group and moves to its centroid too.
        gate_split_place $gate $cx $cy
        lappend entries [list $path $gate $cx $cy]
      } else {
        # A gate split before (a database split again) keeps its clones' indices.
        while {[$block findInst "${name}_split$suffix"] ne "NULL" || [$block findNet "[$net getName]_split$suffix"] ne "NULL"} {
          incr suffix
        }
        set clone_name "${name}_split$suffix"
        set net_name "[$net getName]_split$suffix"
        incr suffix
        set clone [odb::dbInst_create $block [$gate getMaster] $clone_name]
        foreach input $inputs {
          lassign $input pin input_net
          [$clone findITerm $pin] connect $input_net
        }
        set clone_net [odb::dbNet_create $block $net_name]
        $clone_net setSigType [$net getSigType]
        [$clone findITerm GCLK] connect $clone_net
        foreach item $group {
          gate_split_move [lindex $item 0] $clone_net
        }
        gate_split_place $clone $cx $cy
        lappend entries [list $path $clone $cx $cy]
        incr clones
      }
      foreach item $group {
        lappend moved_loads [list [lindex $item 0] [expr {$index ? $clone : $gate}]]
      }
      incr index
    }
    set buffers [gate_split_enable $name $entries]
    foreach entry $entries {
      set pin [[lindex $entry 1] findITerm ENA]
      if {$pin ne "NULL" && [[$gate findITerm ENA] getNet] ne "NULL"} {
        lappend enables $pin
      }
    }
    incr enable_buffers $buffers
    incr split
    utl::info FLW 531 [format "%s: %d sinks (%d loads other than registers) in %d groups of %d to %d, half-perimeter %.1f to %.1f um; %d enable buffers" \
      $name $total $others [llength $groups] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
      [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans] $buffers]
  }

  # Every load of a split gate hangs from its own gate's GCLK, and every enable has a driver.
  set open {}
  foreach pair $moved_loads {
    lassign $pair iterm driver
    set net [$iterm getNet]
    set drivers {}
    if {$net ne "NULL"} {
      set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
    }
    if {$drivers ne [list $driver]} {
      lappend open "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach pin $enables {
    set net [$pin getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]] && ![llength [lmap other [$net getITerms] {
        expr {[$other isOutputSignal] ? 1 : [continue]}}]]} {
      lappend open "[[$pin getInst] getName]/ENA"
    }
  }
  if {[llength $open]} {
    utl::error FLW 533 "[llength $open] clock sinks or enables of split gates without their driver: [join [lrange $open 0 9] {, }]"
  }
  utl::info FLW 532 "$split clock gates of more than $limit sinks split, $clones clones and $enable_buffers enable buffers added, [llength $moved_loads] loads checked; $kept gates within the limit"
}
