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

# query_ready branch
# The ready register takes no part in the tree. Its own branch leaves the
# clk pin and runs straight up the gap between the bank columns and over the
# front end, with one SLVT buffer beside the pin and one in each channel,
# and the register in the north strip. The gap has no rows beside the banks,
# so the longest stretch, over the second bank row, is about 165 um of M7.
set early_branch_root clk
# BUFx12f is quicker than BUFx24 into the 15 fF of one stretch, where the
# larger buffer's second stage costs more than its drive gains.
set early_branch_buffer BUFx12f_ASAP7_75t_SL
set early_branch_registers {query_ready$_DFF_P_}
set early_branch_points [list \
  [list $middle 1.0] \
  [list $middle [expr {$middle_channel_y0 + $middle_channel / 2}]] \
  [list $middle [expr {$front_end_channel_y0 + $front_end_channel / 2}]]]

# Repair margins in ps
set setup_margin 10
set hold_margin 5
