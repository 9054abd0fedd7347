# Picture of a placed or routed layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

if {[info exists ::env(IMAGE_WIDTH)]} {
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} else {
  save_image -resolution 0.1 $::env(IMAGE)
}
