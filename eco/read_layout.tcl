# Kit and macro LEFs, then a layout from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_INPUT_DEF)

set block [ord::get_db_block]
