# Shift constraints with a clock slew limit that no tree meets
source constraints/scan_shift.sdc
set_max_transition 5 -clock_path [all_clocks]
