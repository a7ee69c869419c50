# Spoils the clock gate split (flow/scripts/gate_split.tcl): the first load that it moves to a
# clone is taken off its net and left open, so that the split must stop on FLW-0533.
source flow/scripts/gate_split.tcl
read_db $::env(GOOD_ODB)

set spoiled 0
proc gate_split_move {iterm net} {
  global spoiled
  $iterm disconnect
  if {!$spoiled} {
    set spoiled 1
    puts "spoiled: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left open"
    return
  }
  $iterm connect $net
}
split_clock_gates $::env(GATE_SPLIT_SINKS)
puts "gate split: no error"
