# Top clock tree and repair settings

# The tree balances every top register with the partitions' registers,
# counting each partition's own insertion from its timing view. In the
# single column the front end's clock pin lay about 470 um from the clk pin,
# and with LVT buffers the tree reached it at 318 ps, which put every
# balanced register near the 595 ps limit. The top's tree is therefore
# built of SLVT buffers.
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_cluster_size 32
set cts_cluster_diameter 60
set cts_max_skew 30

# Clock balance
# Targets at SS on the routed top, in ps from the clk pin (Timing budgets,
# Clock latency). The front end's pin is the farthest and comes no earlier
# than 190 ps, so the banks' pins and the top's register tree are delayed
# to it. It is given 205 ps since its port buffers stand at their pins,
# because its own tree came 16 ps shorter and its registers 29 ps before
# the mean of the six groups at 190. The registers' placement estimate reads 11 ps later against the
# partition pins than the routed extraction (21 against 10 ps in release
# 1.1), and that difference is taken off before the register tree is
# judged. The banks' own trees speed up more from SS to FF than the top's
# SLVT tree, so at 210 ps their registers came 17 ps before the top's at FF
# and one delay cell padded each of the 564 response bits into the station.
# At 220 ps they come level at FF and stay within the balance at SS.
set clock_balance_pins {u_fe/clk 205 u_bank0/clk 220 u_bank1/clk 220 u_bank2/clk 220 u_bank3/clk 220}
set clock_balance_register_target 405
set clock_balance_register_offset 11
set clock_balance_buffers {BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set clock_balance_tolerance 3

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

# Clock gates
# The fill buffer's 2,048 entry registers sit behind eight gates and take
# l2_fill_data straight from the pins, whose hold budget counts from the
# registers' mean arrival. Behind the kit's LVT ICGx1 they came 44 ps after
# that mean at FF, though balanced at SS, because the weak LVT gate speeds
# up less from SS to FF than the tree's SLVT buffers, and each of them
# needed about 35 ps of hold padding. A stronger SLVT gate scales as the
# tree does, and the top's hold buffers fell from 10.4% to 7.1% of its cells.
set clock_gate_cell ICGx3_ASAP7_75t_SL

# Scan chains in tree order
# Stitched by location, the top's own chains joined flops behind different
# clock gates at most links, and 2,729 hold buffers padded the skew between
# those gated branches at FF. After the tree each chain follows its clock
# tree instead, ordered by the FF arrivals: chain, port out, clock, corner.
set scan_order_chains {{scan_in[6] scan_out[6] clk FF} {scan_in[7] scan_out[7] pclk FF}}

# Hold waits for the global routes
# On placement estimates the hops from the banks into the response station
# read as hold misses, and their padding came out 48 ps over what the routed
# top needs at FF. Hold is repaired from global routing on.
set cts_hold_repair 0

# Repair margins in ps
set setup_margin 10
set hold_margin 5
