# Clock domain of a flop, traced back from its clock pin to a clock port

set domain_clocks {clk_core clk_fab pclk}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Clock ports that reach a net backwards through buffers, muxes and the clock
# input of clock gates
proc clock_sources {net {depth 0}} {
  global source_cache
  set key [$net getName]
  if {[info exists source_cache($key)]} {
    return $source_cache($key)
  }
  set found {}
  set driver [net_driver $net]
  if {$driver eq "NULL" || $depth > 16} {
  } elseif {[string match *dbBTerm* $driver]} {
    set found [list [$driver getName]]
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master isSequential] || [$master isBlock]} {
      set inputs {}
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    foreach iterm $inputs {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL"} {
        lappend found {*}[clock_sources $input_net [expr {$depth + 1}]]
      }
    }
  }
  set source_cache($key) [lsort -unique $found]
  return $source_cache($key)
}

proc clock_domain {inst} {
  global domain_clocks
  set net [[$inst findITerm CLK] getNet]
  set domains {}
  foreach source [clock_sources $net] {
    if {$source in $domain_clocks} {
      lappend domains $source
    }
  }
  if {[llength $domains] != 1} {
    error "scan_stitch: [$inst getName] is clocked by '$domains', not by exactly one of $domain_clocks"
  }
  return [lindex $domains 0]
}
