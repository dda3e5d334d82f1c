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

# Clock gates
# ICGx1 gave the BUFx24 below it a 45 to 50 ps edge, so on the latest
# branches the gate and that buffer took 63 ps. ICGx3 has the same CLK load,
# and with it the tree came to 217 ps, two levels shallower at its deepest.
set clock_gate_cell ICGx3_ASAP7_75t_L

# Repair margins in ps
set setup_margin 10
set hold_margin 5

# SRAM clock pins ahead of the registers, in ps
set sram_clock_lead 45
