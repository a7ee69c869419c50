# PORT REGISTERS OF THE TOP
# Sign-off holds each register on a port path within 5% of the period (55.6 ps) of the
# port registers' mean clock arrival, at every corner ('signoff help timing', clocks).
# These procedures find those registers on the tree of clk and report their spread at
# SS, on whatever parasitics the session holds (the final ECO stages). A report, not a
# verdict: sign-off judges the port skew. report_port_skew reads ::tolerance, in ps.

# CLOCK TREE OF clk
# Driver iterm of a net, or {} where a port drives it.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc net_loads { net } {
  return [lmap iterm [$net getITerms] { if { ![$iterm isInputSignal] } continue; set iterm }]
}

# The top's own registers on the tree of a clock port, through its buffers and gates.
proc clock_registers { port } {
  set registers {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if { [string match BUF* $name] } {
          set out [[$inst findITerm Y] getNet]
        } elseif { [string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK" } {
          set out [[$inst findITerm GCLK] getNet]
        } else {
          if { [$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" } {
            dict set registers [$inst getName] 1
          }
          continue
        }
        if { $out ne "NULL" } {
          lappend next $out
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Registers of clk on a port path: those that a data input reaches through logic, and
# those that reach an output through logic, traced in the netlist (cells that are neither
# registers, clock gates nor macros are logic). The clocks, the reset (a synchroniser)
# and the test inputs, which sign-off's modes hold or treat as static, are left out.
proc logic_cell { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
                 && ![string match fakeram* [$master getName]] }]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set on_clk [clock_registers clk]
  set registers [dict create]
  set seen [dict create]
  set nets {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" } {
      if { $name in {clk ring_clk rst_n scan_en test_mode} || [string match scan_in* $name] } {
        continue
      }
      lappend nets $net
    } elseif { [$bterm getIoType] eq "OUTPUT" } {
      lappend outputs $net
    }
  }
  # Forward from the inputs.
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if { [logic_cell $inst] } {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
              lappend next [$out getNet]
            }
          }
        } elseif { [dict exists $on_clk [$inst getName]] } {
          dict set registers [$inst getName] 1
        }
      }
    }
    set nets $next
  }
  # Back from the outputs.
  set seen [dict create]
  set nets $outputs
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      set driver [net_driver $net]
      if { $driver eq {} } {
        continue
      }
      set inst [$driver getInst]
      if { [logic_cell $inst] } {
        foreach in [$inst getITerms] {
          if { [$in isInputSignal] && [$in getNet] ne "NULL" } {
            lappend next [$in getNet]
          }
        }
      } elseif { [dict exists $on_clk [$inst getName]] } {
        dict set registers [$inst getName] 1
      }
    }
    set nets $next
  }
  return [dict keys $registers]
}

proc clock_arrival { inst } {
  return [get_property [sta::find_pin $inst/CLK] arrival_max_rise]
}

proc mean { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

# Arrivals of the port registers at SS and their spread about the mean.
proc port_skew { registers } {
  set arrivals [dict create]
  foreach inst $registers {
    dict set arrivals $inst [clock_arrival $inst]
  }
  set mean [mean [dict values $arrivals]]
  set late [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early [tcl::mathfunc::min {*}[dict values $arrivals]]
  return [list $arrivals $mean $late $early]
}

proc report_port_skew { step registers } {
  lassign [port_skew $registers] arrivals mean late early
  set over [llength [lmap {inst a} $arrivals { if { abs($a - $mean) <= $::tolerance } continue; set inst }]]
  utl::info FLW 753 [format "%s: %d port registers on clk, mean %.1f ps, latest %+.1f ps, earliest %+.1f ps;\
    %d outside %.1f ps" $step [llength $registers] $mean [expr { $late - $mean }] [expr { $early - $mean }] \
    $over $::tolerance]
}

