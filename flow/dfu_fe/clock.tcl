# Front-end clock tree and repair settings

# The 128 clock gates add two levels below them, so the tree uses strong
# buffers and larger leaf clusters to keep its insertion down. With LVT
# buffers the tree reached 264 ps against the 200 ps budget. SLVT buffers
# are about a fifth quicker a stage and add under 1% to the SLVT share.
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_cluster_size 32
set cts_cluster_diameter 60
set cts_max_skew 30

# Repair margins in ps
set setup_margin 10
set hold_margin 5

# SRAM clock pins ahead of the registers, in ps
set sram_clock_lead 45
