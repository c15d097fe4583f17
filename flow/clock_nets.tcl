# Trunk nets of both clocks
# A trunk net is every clock net above the leaf nets, so every net of the
# clock network that reaches no register or SRAM clock pin. Buffers and
# clock gates pass the clock on, and an antenna diode that the router adds
# does neither; anything else is a sink.
proc passes_clock {inst} {
  return [regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf\w*|dlygate\w*|s?dlclkp)_\d+$} [[$inst getMaster] getName]]
}

proc is_diode {inst} {
  return [regexp {__diode_\d+$} [[$inst getMaster] getName]]
}

proc trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set pending {}
  foreach port {clk_line clk_apb} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_diode $inst]} {
        continue
      }
      if {![passes_clock $inst]} {
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Register and SRAM clock pins below a clock cell, as the timer's pins
proc branch_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal] || [is_diode [$iterm getInst]]} {
          continue
        }
        if {[passes_clock [$iterm getInst]]} {
          lappend pending [$iterm getInst]
        } else {
          lappend sinks [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $sinks
}

# The clock input of a buffer or clock gate
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
}
