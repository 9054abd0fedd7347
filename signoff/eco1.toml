# ECO 1 as a metal-only change on the release 1.3 layout, the same at both
# speed grades

# The base's final DEF is the start, since the sign-off tools cannot read
# the layout database. Every layer but V1 to V6 and M2 to M7 keeps every
# shape, and on those only the nets that the patch lists change. A V1 via
# also has its bottom enclosure on M1, so M1 is kept with the same list.
[frozen]
start = "build/jwaneng_tlw/final/jwaneng_tlw.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  "spare_x4y0_flop_1", "spare_x4y0_flop_2",
  "eco1_events9", "eco1_events9_keep", "eco1_events9_n", "eco1_events9_next", "eco1_events9_next_n", "eco1_irq_enable9_n",
  "eco1_irq_enable9_next", "eco1_irq_enable9_next_n", "eco1_irq_next", "eco1_irq_next_n", "eco1_pwdata9_n", "eco1_read0",
  "eco1_read1", "eco1_read9", "eco1_read9_n", "eco1_read_only_write", "eco1_read_only_write_n", "eco1_read_value9",
  "_13842_", "_13853_", "_13855_", "_13866_", "_23343_", "_31537_",
  "_34100_", "_34110_", "_34164_", "_34527_", "_44560_", "_44563_",
  "net11711", "net7844", "net1465", "clknet_leaf_7__13450_", "clknet_leaf_3__13450_", "_44561_",
  "_34101_", "_34111_", "_34165_", "spare_x4y0_tie_lo_1", "spare_x4y0_tie_lo_2", "_44574_"
]
reason = "the spare flops of cluster x4y0 become EVENTS bit 9 and IRQ_ENABLE bit 9 on the pclk leaf nets clknet_leaf_7__13450_ and clknet_leaf_3__13450_, so the clock tree gains two sinks; the nets are the 42 whose pins the gate-level patch of ECO 1 changes, routed again in a session that holds every other net"

# No cell added, removed, moved or resized, and no more nets routed again
# than the 42 that the patch lists
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 42
