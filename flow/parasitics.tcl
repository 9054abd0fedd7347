# Parasitics of a stage database for the own checks

# Extracted wires once routed, else the global routes' estimate, else the
# placement's. Returns the kind of wires read, for the reports' first line.
proc read_parasitics {} {
  if {[design_is_routed]} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    return extracted
  }
  if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    return "placement estimate"
  }
  return "global route estimate"
}
