# Next scan flop along a chain
# Repair may put buffers or inverters between a QN and the next SI (clock
# inverters among them), and on a high-fanout QN the SI can sit under a
# repair tree of up to a dozen levels.
proc next_scan_flop {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  if {$depth > 16} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}
