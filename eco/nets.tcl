# The patch's changed nets, one a line, as a dict of names

proc read_changed_nets {path} {
  set changed {}
  set list [open $path]
  while {[gets $list line] >= 0} {
    if {[llength $line] > 0} {
      dict set changed [lindex $line 0] 1
    }
  }
  close $list
  return $changed
}
