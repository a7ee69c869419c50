# The clock gate split (flow/scripts/gate_split.tcl) on a gate whose GCLK also drives a buffer:
# a BUFx4 takes the 40 sinks of the crossbar's first word gate nearest the die's origin, and
# must move with all 40 to one group. Then every register behind a split gate must hang,
# through buffers, from a gate with the original's master and input nets (the enable through
# the split's enable buffers).
source flow/scripts/gate_split.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set gate [$block findInst {g_port\[0\].u_port.u_word_gate.u_icg}]
set net [[$gate findITerm GCLK] getNet]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set keyed [lmap iterm $loads {list $iterm [tcl::mathop::+ {*}[lrange [$iterm getAvgXY] 1 2]]}]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] gate_split_test_buf]
set behind [odb::dbNet_create $block gate_split_test_net]
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $behind
foreach pair [lrange [lsort -integer -index 1 $keyed] 0 39] {
  set iterm [lindex $pair 0]
  $iterm disconnect
  $iterm connect $behind
}
lassign [[lindex [lsort -integer -index 1 $keyed] 0 0] getAvgXY] found x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

# Each register's gate and that gate's inputs, before and after.
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          return $inst
        }
        set net [[$inst findITerm A] getNet]
        break
      }
    }
  }
  return {}
}
# A net traced back through buffers (the split's enable tree) to its source.
proc source_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
        set next [[[$other getInst] findITerm A] getNet]
      }
    }
    if {$next eq {}} {
      break
    }
    set net $next
  }
  return $net
}
proc signature {inst} {
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? "[[$iterm getMTerm] getName]=[[source_net [$iterm getNet]] getName]" : [continue]}
  }]
  list [[$inst getMaster] getName] [lsort $inputs]
}
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    set g [gate_of [$inst findITerm CLK]]
    if {$g ne {}} {
      dict set before [$inst getName] [signature $g]
    }
  }
}

split_clock_gates $::env(GATE_SPLIT_SINKS)

set changed 0
foreach name [dict keys $before] {
  set g [gate_of [[$block findInst $name] findITerm CLK]]
  if {$g eq {} || [signature $g] ne [dict get $before $name]} {
    incr changed
  }
}
set with_buffer [gate_of [$buffer findITerm A]]
set behind_loads [llength [lmap iterm [$behind getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
puts "gate split check: [dict size $before] registers behind gates, $changed with another gate's master or inputs"
puts "gate split check: buffer on [$with_buffer getName], $behind_loads loads behind it"
