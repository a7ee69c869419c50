# REPEATER PITCH
# A report, not a stage: the steady delay of a repeated top-level wire at SS, for
# each repeater (regular flavour), layer and pitch, from the kit's Liberty and the
# layer RC that the flow's global-route estimate uses (the platform's setRC.tcl;
# vias and pin access left out). Each case is a chain of six repeaters between two
# flops; the fourth stage's delay, driver output to driver output, over its pitch
# is the repeated wire's delay per 100 um.
#   openroad -no_init -exit flow/scripts/repeater_pitch_lce_top.tcl  (writes build/repeater_pitch.rpt)
set platform $::env(PLATFORM_DIR)
set out build/repeater_pitch
file mkdir $out
set stages 6
# kohm and fF per um, from setRC.tcl
set layer_rc {M2 {0.0462311 0.184542} M4 {0.0203083 0.189434} M6 {0.0118619 0.176146}
  M7 {0.0125311 0.147030}}
set cells {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set pitches {50 75 100 125 150 175 200 250}

set cases {}
foreach layer [dict keys $layer_rc] {
  foreach cell $cells {
    foreach pitch $pitches {
      lappend cases [list $layer $cell $pitch]
    }
  }
}

# NETLIST: one chain a case, all in one top.
set v [open $out/chains.v w]
set s [open $out/chains.spef w]
puts $s "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"chains\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $s "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $s "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
puts $v "module chains (input clk, input d);"
set k 0
foreach case $cases {
  lassign $case layer cell pitch
  lassign [dict get $layer_rc $layer] r c
  for {set i 0} {$i <= $stages} {incr i} {
    puts $v "  wire c${k}_n$i;"
  }
  puts $v "  wire c${k}_q;"
  puts $v "  DFFHQNx2_ASAP7_75t_R c${k}_launch (.CLK(clk), .D(d), .QN(c${k}_n0));"
  for {set i 0} {$i < $stages} {incr i} {
    puts $v "  $cell c${k}_s$i (.A(c${k}_n$i), .Y(c${k}_n[expr {$i + 1}]));"
  }
  puts $v "  DFFHQNx1_ASAP7_75t_R c${k}_capture (.CLK(clk), .D(c${k}_n$stages), .QN(c${k}_q));"
  # Each wire: ten pi sections of the pitch on the layer.
  for {set i 0} {$i <= $stages} {incr i} {
    set driver [expr {$i == 0 ? "c${k}_launch:QN" : "c${k}_s[expr {$i - 1}]:Y"}]
    set load [expr {$i == $stages ? "c${k}_capture:D" : "c${k}_s$i:A"}]
    set nodes [list $driver]
    for {set j 1} {$j < 10} {incr j} {
      lappend nodes c${k}_n$i:$j
    }
    lappend nodes $load
    set section_c [expr {$c * $pitch / 10.0}]
    puts $s "*D_NET c${k}_n$i [expr {$c * $pitch}]\n*CONN\n*I $driver O\n*I $load I\n*CAP"
    for {set j 0} {$j <= 10} {incr j} {
      set cap [expr {$j == 0 || $j == 10 ? $section_c / 2 : $section_c}]
      puts $s "[expr {$j + 1}] [lindex $nodes $j] $cap"
    }
    puts $s "*RES"
    for {set j 0} {$j < 10} {incr j} {
      puts $s "[expr {$j + 1}] [lindex $nodes $j] [lindex $nodes [expr {$j + 1}]] [expr {1000 * $r * $pitch / 10.0}]"
    }
    puts $s "*END\n"
  }
  incr k
}
puts $v "endmodule"
close $v
close $s

suppress_message STA 1212
foreach file {INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $out/chains.v
link_design chains
create_clock -name clk -period 1111 [get_ports clk]
read_spef $out/chains.spef
# Pin properties need the timing graph, which a report builds.
report_worst_slack -max

proc worst_arrival { pin } {
  return [expr {max([get_property [get_pins $pin] arrival_max_rise], [get_property [get_pins $pin] arrival_max_fall])}]
}
utl::teeFileBegin build/repeater_pitch.rpt
puts [format "%-5s %-20s %6s %9s %12s %8s" layer cell pitch_um stage_ps ps_per_100um slew_ps]
set k 0
foreach case $cases {
  lassign $case layer cell pitch
  set stage [expr {[worst_arrival c${k}_s4/Y] - [worst_arrival c${k}_s3/Y]}]
  set slew [get_property [get_pins c${k}_s4/A] slew_max]
  puts [format "%-5s %-20s %6d %9.1f %12.1f %8.1f" $layer $cell $pitch $stage [expr {100.0 * $stage / $pitch}] $slew]
  incr k
}
utl::teeFileEnd
