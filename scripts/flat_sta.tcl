# SETTINGS
# One corner and one mode a session, each with its own report and summary line.
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS FF}} {
  error "flat_sta: CORNER must be SS or FF, not '$corner'"
}
if {$mode ni {func shift}} {
  error "flat_sta: MODE must be func or shift, not '$mode'"
}

# A report left by an earlier run must not stand for this one.
set report_dir build/flat
if {[info exists ::env(FLAT_DIR)]} {
  set report_dir $::env(FLAT_DIR)
}
file mkdir $report_dir
set report $report_dir/flat_${mode}_$corner.rpt
set violations $report_dir/flat_${mode}_$corner.violations
file delete $report $violations

# Output is captured so that its warnings can be judged; an error still stops the run.
proc capture {variable script} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code == 1} {
    puts -nonewline $text
    error $result
  }
  return $result
}

# INPUTS
set folders {}
foreach {level variable} {lce_top TOP_OUT lce_bank BANK_OUT lce_xbar XBAR_OUT} {
  set folder build/signoff/$level
  if {[info exists ::env($variable)]} {
    set folder $::env($variable)
  }
  dict set folders $level $folder
  foreach file [list $folder/layout/final.v $folder/parasitics/$corner.spef] {
    if {![file isfile $file] || [file size $file] == 0} {
      error "flat_sta: $level input $file missing or empty"
    }
  }
}

# PORT BUDGET REFERENCES
# The top's SDC counts its port budgets from the register nearest the mean
# clock arrival (at_mean_arrival, the sign-off tool's helper). The top's
# sign-off run picks it among the top's own registers, the partitions being
# Liberty views there; this session sees the partitions' registers too, and
# picked a bank's, 66 ps earlier at FF (run T23), which moved every port path
# by as much. So each budget takes the top run's reference pin for this mode
# and corner, from the constraints as that run read them back: every port
# delay there names its clock and its reference pin, one pin a clock. Only the
# names are read, so that file's ns against this session's ps does not matter.
# The SDC uses ::port_reference in place of its own pick.
set reference_file [dict get $folders lce_top]/timing/$mode/$corner/effective.sdc
if {![file isfile $reference_file] || [file size $reference_file] == 0} {
  error "flat_sta: lce_top reference file $reference_file missing or empty"
}
set file [open $reference_file]
set lines [split [read $file] "\n"]
close $file
set delays 0
set found {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  incr delays
  if {![regexp {\s-clock \[get_clocks \{([^{}]+)\}\]} $line -> clock]
      || ![regexp {\s-reference_pin \[get_pins \{([^{}]+)\}\]} $line -> pin]} {
    error "flat_sta: port delay without a clock and reference pin in $reference_file: $line"
  }
  dict set found $clock $pin 1
}
if {!$delays} {
  error "flat_sta: no port delay in $reference_file"
}
set port_reference {}
dict for {clock pins} $found {
  if {[dict size $pins] != 1} {
    error "flat_sta: clock $clock has [dict size $pins] reference pins in $reference_file: [dict keys $pins]"
  }
  dict set port_reference $clock [lindex [dict keys $pins] 0]
}

# LIBRARIES
# The first library read sets the session's units, ps and fF, those of the SDC.
# The SRAMs have one typical view, derated in the SDC. The platform's files put
# timing groups on output pins (warning 1212), thousands that change no arc.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {L R SL} {
  dict for {family release} $releases {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$release.lib*]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x34.lib

# NETLISTS
foreach level {lce_bank lce_xbar lce_top} {
  read_verilog [dict get $folders $level]/layout/final.v
}
link_design lce_top

# A module without a definition becomes a black box. Tap cells, which have no
# timing view and no pins, are harmless; one with pins cuts paths.
set libraries [sta::library_iterator]
while {[$libraries has_next]} {
  foreach cell [[$libraries next] find_cells_matching * 0 0] {
    if {![$cell is_leaf] || [$cell liberty_cell] ne "NULL"} {
      continue
    }
    set ports [$cell port_iterator]
    set pinned [$ports has_next]
    $ports finish
    if {$pinned} {
      error "flat_sta: module [$cell name] unlinked, no netlist or Liberty defines it"
    }
  }
}
$libraries finish

# Each reference must be a clock pin of one of the top's own registers here too.
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
dict for {clock name} $port_reference {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "flat_sta: reference pin $name of clock $clock not found in the netlists"
  }
  if {![dict exists $registers [get_full_name $pin]]
      || [[$pin instance] parent] ne [sta::top_instance]} {
    error "flat_sta: reference pin $name of clock $clock is no clock pin of a register of lce_top's own"
  }
  puts "flat_sta: port budgets of clock $clock count from $name, as in the top's run ($reference_file)"
}

# PARASITICS
read_spef [dict get $folders lce_top]/parasitics/$corner.spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank [dict get $folders lce_bank]/parasitics/$corner.spef
}
read_spef -path u_xbar [dict get $folders lce_xbar]/parasitics/$corner.spef

# Every driver's net must be annotated, whole: a net left out falls back to
# no wire at all and looks faster than it is.
capture annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_sta: parasitic annotation report not parsed"
}
# The tree builder's dummy loads (clkload*) leave their output open: the
# pin has no net and no wire to annotate (1,664 of them in run T20).
# Only a driver with a load counts. Each name costs a netlist search, so the
# count stops at the hundredth driver with a load: the verdict is then already
# a failure (a truncated bank SPEF lists 122,156 drivers, which took over 50
# minutes to look up one by one in the self-test).
set open 0
set loaded 0
# The list lies between the two counts' lines. It is cut out by index: a
# non-greedy regexp over the 2.9 MB report of a truncated SPEF had not ended
# after 20 minutes. Drivers stand one space in; their loads, two spaces in
# under them, are not drivers.
set first [string first "unannotated drivers." $annotation]
set last [string first "partially unannotated drivers" $annotation]
set listed {}
foreach line [lrange [split [string range $annotation $first $last] "\n"] 1 end-1] {
  if {![string match "  *" $line]} {
    lappend listed $line
  }
}
foreach name $listed {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net in {"" NULL} || ([llength [get_pins -quiet -of_objects $net]] == 1
                     && [get_ports -quiet -of_objects $net] eq ""))} {
    incr open
  } elseif {[incr loaded] >= 100} {
    break
  }
}
# A listed name that is neither open nor looked up (the list cut short)
# counts as unannotated too.
if {$loaded || $partial || $open != $unannotated} {
  set count [expr {$loaded >= 100 ? "at least $loaded" : $unannotated - $open}]
  error "flat_sta: $count drivers unannotated on nets, $partial partially, in the $corner SPEFs ($unannotated listed, $open of them with no load)"
}
puts "flat_sta: $open of $unannotated unannotated drivers drive no load"

# CONSTRAINTS
# The top's SDC alone; its clocks reach the partitions' flops through the
# netlist. With the tree flag set its clocks are propagated, and its port
# budgets count from the top run's reference pins (above).
set sdc flow/constraints/lce_top.sdc
if {[info exists ::env(TOP_SDC)]} {
  set sdc $::env(TOP_SDC)
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set ::port_reference $port_reference
capture messages {read_sdc $sdc}
puts -nonewline $messages
if {[regexp -line {^Warning} $messages]} {
  error "flat_sta: $sdc does not read clean in mode $mode"
}
# Shift mode holds scan_en at 1, and with a constant SE the installed OpenSTA
# drops the clock gates' rising CLK to GCLK arc, which leaves 46,417 endpoints
# untimed. Here scan_en is left free instead, so that both the shift and the
# capture paths are timed at the shift period, more than the mode needs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {![llength [all_clocks]]} {
  error "flat_sta: $sdc defines no clock"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "flat_sta: clock [get_name $clock] not propagated"
  }
}

# Every input and output delayed, every endpoint constrained, every register
# clocked once, no loop. The objects found can run to tens of thousands, so
# they go to a file and the log keeps the counts.
set setup_file $report_dir/flat_${mode}_${corner}.check_setup
set clean [check_setup -verbose > $setup_file]
set file [open $setup_file]
puts [join [regexp -all -inline -line {^Warning.*$} [read $file]] "\n"]
close $file
if {!$clean} {
  error "flat_sta: check_setup found unconstrained or unclocked objects in mode $mode, listed in $setup_file"
}

# TIMING
# Worst slack is signed, positive when met; 1e9 ps stands for no path timed.
foreach {check path_delay} {setup max hold min} {
  set worst($check) [sta::worst_slack -$path_delay]
  if {$worst($check) >= 1e9} {
    error "flat_sta: no $check path timed"
  }
  set total($check) [sta::total_negative_slack -$path_delay]
  set failing($check) [sta::endpoint_violation_count $path_delay]
  # The five worst of each path group, worst first.
  capture paths($check) {
    report_checks -path_delay $path_delay -group_path_count 5 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap input_pins} -digits 1
  }
  if {![regexp {Startpoint:} $paths($check)]} {
    error "flat_sta: no $check path reported"
  }
}

# REPORT
set file [open $report w]
puts $file "flat timing of lce_top, mode $mode, corner $corner, times in ps"
dict for {level folder} $folders {
  puts $file "$level: $folder/layout/final.v, $folder/parasitics/$corner.spef"
}
puts $file "sdc: $sdc"
dict for {clock name} $port_reference {
  puts $file "port budgets of $clock from: $name ($reference_file)"
}
foreach check {setup hold} {
  puts $file [format "%s: worst slack %.1f, total negative slack %.1f, failing endpoints %d" \
    $check $worst($check) $total($check) $failing($check)]
}
foreach check {setup hold} {
  puts $file "\n[string toupper $check] PATHS\n$paths($check)"
}
close $file

# Every failing endpoint once, with its worst path's startpoint and slack, so
# that it can be set beside the top's own run endpoint by endpoint.
set file [open $violations w]
puts $file "check\tendpoint\tstartpoint\tslack_ps"
foreach {check path_delay} {setup max hold min} {
  set ends [sta::find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set listed {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[get_property $end slack] >= 0 || [dict exists $listed $endpoint]} {
      continue
    }
    dict set listed $endpoint 1
    puts $file [format "%s\t%s\t%s\t%.1f" $check $endpoint \
      [get_full_name [get_property $end startpoint]] [get_property $end slack]]
  }
  if {[dict size $listed] != $failing($check)} {
    error "flat_sta: [dict size $listed] $check endpoints listed, $failing($check) failing"
  }
}
close $file

set line [format "%s mode %s corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f failing_setup %d failing_hold %d" \
  [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S] $mode $corner \
  $worst(setup) $total(setup) $worst(hold) $total(hold) $failing(setup) $failing(hold)]
set file [open $report_dir/summary.txt a]
puts $file $line
close $file
puts "flat_sta: $line"
puts "flat_sta: report $report"

# VERDICT
# Flat timing is met only when neither worst slack is below 0; the report and the summary
# line above are written first, so that a miss keeps its paths.
set missed {}
foreach check {setup hold} {
  if {$worst($check) < 0} {
    lappend missed [format "%s WNS %.1f ps below 0 (%d failing endpoints)" $check $worst($check) $failing($check)]
  }
}
if {[llength $missed] > 0} {
  error "flat_sta: mode $mode corner $corner: [join $missed {, }]"
}
