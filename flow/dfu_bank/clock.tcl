# Bank clock tree and repair settings

# LVT buffers keep the tree near its 200 ps budget and out of the SLVT share
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_max_skew 30

# Repair margins in ps
set setup_margin 10
set hold_margin 5

# SRAM clock pins ahead of the registers, in ps
set sram_clock_lead 45
