set partition $::env(PARTITION)
set corner    $::env(CORNER)
set views     $::env(VIEWS)

# LIBRARIES
# One corner a session: with several loaded, every view takes the slow corner's
# clock-to-output and hides hold misses at the top.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {L R SL} {
  dict for {family release} $releases {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$release.lib*]
  }
}

read_db $::env(PARTITION_ODB)

set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict set rams [$master getName] 1
  }
}
foreach ram [dict keys $rams] {
  read_liberty $lib_dir/$ram.lib
}

# CONSTRAINTS
# No driving cell on the clock port, which write_timing_model would count into
# every arc; the data inputs keep theirs, which set the slew behind each
# scalar constraint. Derates and uncertainty are the top's to apply, once.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [sta::get_ports_error ports [lindex $args end]] {
    if { [get_full_name $port] ni $clock_ports } {
      lappend ports $port
    }
  }
  if { [llength $ports] } {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $::env(PARTITION_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_timing_derate
unset_clock_uncertainty [all_clocks]

# A built tree drives buffers from the clock port; before the tree the port
# reaches the flops itself and the clock stays ideal.
set tree 1
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] isSequential] } {
    set tree 0
  }
}
# A routed block is extracted; a placed one is estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  # extract_parasitics annotates no driver in this session (44,057 left unannotated on
  # the crossbar, run R6), so its SPEF is written and read back, then removed.
  set spef [file rootname $::env(PARTITION_ODB)]_$corner.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}
puts "parasitics: [expr {$routed ? {extracted} : {estimated}}]"
if { $tree } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
puts "clock tree: [expr {$tree ? {propagated} : {ideal}}]"

# VIEWS
file mkdir $views
write_timing_model -library_name ${partition}_$corner -cell_name $partition \
  $views/${partition}_$corner.lib

# Before the tree, write_timing_model still reports the unbuffered clock
# gates' delay as a clock tree path (about 1.2 ns in the bank), and the top
# takes it off every output arc: its outputs then arrive before the edge. The
# tree will replace that delay, so the view carries none.
if { !$tree } {
  set file [open $views/${partition}_$corner.lib]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set skip 0
  for { set index 0 } { $index < [llength $lines] } { incr index } {
    set line [lindex $lines $index]
    if { [string match *timing()* $line]
         && [string match *_clock_tree_path* [lindex $lines [expr { $index + 2 }]]] } {
      set skip 1
      set closing "[lindex [regexp -inline {^ *} $line] 0]\}"
    }
    if { !$skip } {
      lappend kept $line
    } elseif { $line eq $closing } {
      set skip 0
    }
  }
  set file [open $views/${partition}_$corner.lib w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "clock tree paths removed: [expr { [llength $lines] - [llength $kept] }] lines"
}

# The abstract is replaced only when its content changes, so that a new timing
# view alone sends the top back to its clock tree, not to its floorplan.
if { $corner eq "SS" } {
  set lef $views/$partition.lef
  write_abstract_lef -bloat_occupied_layers $lef.new
  set same 0
  if { [file exists $lef] } {
    set old [open $lef]
    set new [open $lef.new]
    set same [expr { [read $old] eq [read $new] }]
    close $old
    close $new
  }
  if { $same } {
    file delete $lef.new
  } else {
    file rename -force $lef.new $lef
  }
  puts "abstract: [expr { $same ? {unchanged} : {written} }]"
}
