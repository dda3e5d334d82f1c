# Top clock tree and repair settings

# The tree balances every top register with the partitions' registers,
# counting each partition's own insertion from its timing view. The front
# end's clock pin lies about 470 um from the clk pin, and with LVT buffers
# the tree reached it at 318 ps, which put every balanced register near the
# 595 ps limit. The top's tree is therefore built of SLVT buffers.
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_cluster_size 32
set cts_cluster_diameter 60
set cts_max_skew 30

# The query_ready register must see the clock within 170 ps of the clk pin,
# so it is asked to come a quarter period (the most the tree builder takes)
# ahead of the balanced registers.
set early_clock_pins {{query_ready$_DFF_P_/CLK} 250}

# Repair margins in ps
set setup_margin 10
set hold_margin 5
