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
# clk pin and runs straight up the middle of the die, with one SLVT buffer
# beside the pin, one in each channel and the register in the north strip,
# so that no stretch of wire is longer than about 95 um.
set early_branch_root clk
# BUFx12f is quicker than BUFx24 into the 15 fF of one stretch, where the
# larger buffer's second stage costs more than its drive gains.
set early_branch_buffer BUFx12f_ASAP7_75t_SL
set early_branch_registers {query_ready$_DFF_P_}
set early_branch_points [list [list $middle 1.0]]
foreach bank {3 2 1} {
  set channel [lindex $bank_channels [expr {$bank - 1}]]
  lappend early_branch_points [list $middle [expr {[lindex $bank_y $bank] + $bank_height + $channel / 2}]]
}
lappend early_branch_points [list $middle [expr {$front_end_y - $front_end_channel / 2}]]

# Repair margins in ps
set setup_margin 10
set hold_margin 5
