# Worst slack of every clk_core and clk_fab endpoint of a layout's DEF at one corner and grade

set layout $::env(STAGE_INPUT)
set corner $::env(CHECK_CORNER)
set sdc $::env(SDC_FUNC)
set period $::env(GRADE_PERIOD)
set name $::env(CHECK_NAME)
set table $::env(REPORT_DIR)/$name.tbl

# Setup is read at SS and hold at FF
if {$corner eq "slow"} {
  set delay max
  set check setup
} elseif {$corner eq "fast"} {
  set delay min
  set check hold
} else {
  error "check_eco_endpoints: CHECK_CORNER must be slow or fast, not '$corner'"
}
if {![file isfile $layout]} {
  error "check_eco_endpoints: no layout $layout"
}

# Kit views and the layout
# Both layouts are read from their DEF files, not from a database, so that
# the comparison sees only what differs in them.
source [file dirname [info script]]/read_def_corner.tcl

# Constraints and parasitics
# The port budgets take the mean arrival of the extracted tree, so the SDC is
# read again after extraction. Extraction runs even where a net has no
# wires, since an estimate for the whole block would hide that net.
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $sdc

set loaded [get_property [get_clocks clk_core] period]
if {abs($loaded - $period) > 0.5} {
  error "check_eco_endpoints: $sdc sets clk_core to $loaded ps, not $period ps"
}

# Worst path to each endpoint
# An endpoint can end paths of several groups (a clock, the path delay group
# of the crossings), so the least slack of them is kept.
set worst {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  if {$clock eq ""} continue
  set clock [get_name $clock]
  if {$clock ni {clk_core clk_fab}} continue
  set key [list [get_full_name [get_property $path endpoint]] $clock]
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
if {![dict size $worst]} {
  error "check_eco_endpoints: no clk_core or clk_fab endpoint in $layout"
}

# Cells on pclk
set pclk_cells [lsort [lmap cell [all_registers -clock [get_clocks pclk] -cells] {get_full_name $cell}]]
if {![llength $pclk_cells]} {
  error "check_eco_endpoints: no register on pclk in $layout"
}

set channel [open $table.new w]
puts $channel "# layout $layout"
puts $channel "# reading $corner $check $period"
puts $channel [format "# %-70s %12s  %s" endpoint slack_ps clock]
foreach key [lsort -dictionary [dict keys $worst]] {
  lassign $key endpoint clock
  puts $channel [format "%-72s %12.4f  %s" $endpoint [dict get $worst $key] $clock]
}
foreach cell $pclk_cells {
  puts $channel "pclk_cell $cell"
}
close $channel
file rename -force $table.new $table

puts "check_eco_endpoints: [dict size $worst] endpoints, $check at [dict get {slow SS fast FF} $corner] with clk_core at $period ps, in $table"
