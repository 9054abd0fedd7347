# Gate-level patch of ECO 1 on the release 1.3 layout
#
# Lines "pin CELL PIN NET" move one pin to NET, which is made if it does not
# exist. Lines "net NET CHANGE" list every net whose pins change, with what
# changes (new, gains, loses, both). The script that applies the patch fails
# when the pins it moves change any other set of nets.
#
# Every spare comes from cluster x4y0, whose neighbours within 8 um are all
# pclk registers. Cluster x4y1 is nearer to EVENTS, but it sits among the
# FIFO's input stage registers on clk_core, whose output nets the new wiring
# would load.
#
# The spare SDFHx1 has only QN, so both new flops store their true next state
# and the logic reads QN. SE and SI of the new flops stay on their cluster's
# tie cell: they are not scanned.

# Read-only write strobe: access, write and read-only decode
pin spare_x4y0_nand_1 A net11711
pin spare_x4y0_nand_1 B _44560_
pin spare_x4y0_nand_1 Y eco1_read_only_write_n
pin spare_x4y0_nor_1 A _31537_
pin spare_x4y0_nor_1 B eco1_read_only_write_n
pin spare_x4y0_nor_1 Y eco1_read_only_write

# EVENTS bit 9: set by a read-only write, cleared by a write of 1 to EVENTS
# bit 9, cleared by reset
pin spare_x4y0_flop_1 CLK clknet_leaf_7__13450_
pin spare_x4y0_flop_1 D eco1_events9_next
pin spare_x4y0_flop_1 QN eco1_events9_n
pin spare_x4y0_nand_2 A _23343_
pin spare_x4y0_nand_2 B net7844
pin spare_x4y0_nand_2 Y eco1_events9_keep
pin spare_x4y0_inv_1 A eco1_events9_n
pin spare_x4y0_inv_1 Y eco1_events9
pin spare_x4y0_aoi_1 A1 eco1_events9
pin spare_x4y0_aoi_1 A2 eco1_events9_keep
pin spare_x4y0_aoi_1 B1 eco1_read_only_write
pin spare_x4y0_aoi_1 B2 eco1_read_only_write
pin spare_x4y0_aoi_1 Y eco1_events9_next_n
pin spare_x4y0_nor_2 A net1465
pin spare_x4y0_nor_2 B eco1_events9_next_n
pin spare_x4y0_nor_2 Y eco1_events9_next

# IRQ_ENABLE bit 9: loaded by a write to IRQ_ENABLE
pin spare_x4y0_flop_2 CLK clknet_leaf_3__13450_
pin spare_x4y0_flop_2 D eco1_irq_enable9_next
pin spare_x4y0_flop_2 QN eco1_irq_enable9_n
pin spare_x4y0_inv_2 A net7844
pin spare_x4y0_inv_2 Y eco1_pwdata9_n
pin spare_x4y0_ao_1 A1 _44563_
pin spare_x4y0_ao_1 A2 eco1_pwdata9_n
pin spare_x4y0_ao_1 B1 _34527_
pin spare_x4y0_ao_1 B2 eco1_irq_enable9_n
pin spare_x4y0_ao_1 Y eco1_irq_enable9_next_n
pin spare_x4y0_nor_3 A net1465
pin spare_x4y0_nor_3 B eco1_irq_enable9_next_n
pin spare_x4y0_nor_3 Y eco1_irq_enable9_next

# The interrupt's term of bit 9
pin spare_x4y0_aoi_2 A1 eco1_events9_next
pin spare_x4y0_aoi_2 A2 eco1_irq_enable9_next
pin spare_x4y0_aoi_2 B1 _44574_
pin spare_x4y0_aoi_2 B2 _44574_
pin spare_x4y0_aoi_2 Y eco1_irq_next_n
pin spare_x4y0_inv_3 A eco1_irq_next_n
pin spare_x4y0_inv_3 Y eco1_irq_next

# Read data bit 9 for EVENTS and IRQ_ENABLE. The second OAI22 serves as a
# NAND2 with both pins of each pair on one net.
pin spare_x4y0_oai_1 A1 _13853_
pin spare_x4y0_oai_1 A2 eco1_events9_n
pin spare_x4y0_oai_1 B1 _13842_
pin spare_x4y0_oai_1 B2 eco1_irq_enable9_n
pin spare_x4y0_oai_1 Y eco1_read9
pin spare_x4y0_inv_4 A eco1_read9
pin spare_x4y0_inv_4 Y eco1_read9_n
pin spare_x4y0_oai_2 A1 _34164_
pin spare_x4y0_oai_2 A2 _34164_
pin spare_x4y0_oai_2 B1 eco1_read9_n
pin spare_x4y0_oai_2 B2 eco1_read9_n
pin spare_x4y0_oai_2 Y eco1_read_value9

# ID bits 0 and 1. Only ID decodes _13855_ low, and ID reads bit 0 high and
# bit 1 low, so bit 0 is the old bit XOR the decode and bit 1 is the old bit
# OR the decode.
pin spare_x4y0_xor_1 A _34100_
pin spare_x4y0_xor_1 B _13855_
pin spare_x4y0_xor_1 Y eco1_read0
pin spare_x4y0_nand_3 A _34110_
pin spare_x4y0_nand_3 B _13855_
pin spare_x4y0_nand_3 Y eco1_read1

# Existing cells: the error term without read-only writes, the new read
# data of bits 0, 1 and 9, and the interrupt's next state
pin _75825_ A1 _13866_
pin _65382_ A1 eco1_read0
pin _65389_ A1 eco1_read1
pin _65443_ A1 eco1_read_value9
pin u_apb.apb_irq$_DFF_P_ D eco1_irq_next

# Nets whose pins change
# New nets of the patch
net eco1_events9 new
net eco1_events9_keep new
net eco1_events9_n new
net eco1_events9_next new
net eco1_events9_next_n new
net eco1_irq_enable9_n new
net eco1_irq_enable9_next new
net eco1_irq_enable9_next_n new
net eco1_irq_next new
net eco1_irq_next_n new
net eco1_pwdata9_n new
net eco1_read0 new
net eco1_read1 new
net eco1_read9 new
net eco1_read9_n new
net eco1_read_only_write new
net eco1_read_only_write_n new
net eco1_read_value9 new

# Decode, strobe and data nets that the patch taps
net _13842_ gains
net _13853_ gains
net _13855_ gains
net _13866_ gains
net _23343_ gains
net _31537_ gains
net _34100_ gains
net _34110_ gains
net _34164_ gains
net _34527_ gains
net _44560_ gains
net _44563_ gains
net net11711 gains
net net7844 gains

# The pclk reset net and the pclk leaf nets of the two new flops
net net1465 gains
net clknet_leaf_7__13450_ gains
net clknet_leaf_3__13450_ gains

# Old D terms of apb_pslverr and apb_prdata[0], [1] and [9]
net _44561_ loses
net _34101_ loses
net _34111_ loses
net _34165_ loses

# Tie branches cut from the used spares
net spare_x4y0_tie_lo_1 loses
net spare_x4y0_tie_lo_2 loses

# Old D net of apb_irq, which now feeds the interrupt's term
net _44574_ both
