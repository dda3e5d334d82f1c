# Revision 2 on the released top's spare cells

# The patch at the gate level, one spare a line: name, kind, and each pin's
# net. A net is a port's (port:NAME, inside its buffer), a pin's (pin:CELL/PIN,
# where CELL may be a patch cell), the D net that a changed register has in
# the base (d:REGISTER), a clock leaf (clock:NAME, the nearest ungated leaf of
# that clock) or a new net of the patch (new:NAME). Each register flop
# outputs QN only, so a register's own value is taken inverted.
#
# The flag's D path starts at the L2 pins, whose hold counts from a
# reference register with no common clock path, as the fill entries' does.
# A buffer and three inverter pairs pad it by about 45 ps at FF.
set patch_cells {
  fill_error_beat_n   nand3 {A port:l2_fill_valid B port:l2_link_up C port:l2_fill_error Y new:fill_error_beat_n}
  fill_error_next     aoi21 {A1 pin:fill_error_flag/QN A2 pin:fill_error_beat_n/Y
                             B {pin:u_reset_ctrl.core_reset_n$_DFF_P_/QN} Y new:fill_error_next}
  fill_error_hold_1   buf   {A pin:fill_error_next/Y Y new:fill_error_hold_1}
  fill_error_hold_2   inv   {A pin:fill_error_hold_1/Y Y new:fill_error_hold_2}
  fill_error_hold_3   inv   {A pin:fill_error_hold_2/Y Y new:fill_error_hold_3}
  fill_error_hold_4   inv   {A pin:fill_error_hold_3/Y Y new:fill_error_hold_4}
  fill_error_hold_5   inv   {A pin:fill_error_hold_4/Y Y new:fill_error_hold_5}
  fill_error_hold_6   inv   {A pin:fill_error_hold_5/Y Y new:fill_error_hold_6}
  fill_error_hold_7   inv   {A pin:fill_error_hold_6/Y Y new:fill_error_hold_7}
  fill_error_flag     flop  {CLK clock:clk D pin:fill_error_hold_7/Y QN new:fill_error_n}
  fill_error          inv   {A pin:fill_error_flag/QN Y new:fill_error}
  fill_error_sync1    flop  {CLK clock:pclk D pin:fill_error/Y QN new:fill_error_sync1_n}
  fill_error_sync1_p  inv   {A pin:fill_error_sync1/QN Y new:fill_error_sync1}
  fill_error_sync2    flop  {CLK clock:pclk D pin:fill_error_sync1_p/Y QN new:fill_error_sync_n}

  addr_1_0_zero       nor2  {A {port:apb_paddr[0]} B {port:apb_paddr[1]} Y new:addr_1_0_zero}
  addr_3_2_zero       nor2  {A {port:apb_paddr[2]} B {port:apb_paddr[3]} Y new:addr_3_2_zero}
  addr_6_5_zero       nor2  {A {port:apb_paddr[5]} B {port:apb_paddr[6]} Y new:addr_6_5_zero}
  addr_8_7_zero       nor2  {A {port:apb_paddr[7]} B {port:apb_paddr[8]} Y new:addr_8_7_zero}
  addr_11_9_zero      nor3  {A {port:apb_paddr[9]} B {port:apb_paddr[10]} C {port:apb_paddr[11]} Y new:addr_11_9_zero}
  addr_low_set        nand3 {A pin:addr_1_0_zero/Y B pin:addr_3_2_zero/Y C pin:addr_6_5_zero/Y Y new:addr_low_set}
  addr_high_set       nand2 {A pin:addr_8_7_zero/Y B pin:addr_11_9_zero/Y Y new:addr_high_set}
  addr_4_clear        inv   {A {port:apb_paddr[4]} Y new:addr_4_clear}
  access_ending_n     nand2 {A port:apb_penable B port:apb_pready Y new:access_ending_n}
  apb_running         inv   {A {pin:u_reset_ctrl.u_apb_sync.stage2_q$_DFF_P_/QN} Y new:apb_running}
  read_setup_n        nand3 {A port:apb_psel B pin:access_ending_n/Y C pin:apb_running/Y Y new:read_setup_n}
  low_page_read       nor3  {A pin:addr_low_set/Y B pin:addr_high_set/Y C pin:read_setup_n/Y Y new:low_page_read}

  status_fill_error   nor2  {A pin:addr_4_clear/Y B pin:fill_error_sync2/QN Y new:status_fill_error}
  prdata_3_next       mux   {A1 {d:u_apb_regs.apb_prdata[3]$_DFFE_PP_} A2 pin:one/H
                             B1 pin:low_page_read/Y B2 pin:status_fill_error/Y Y new:prdata_3_next}
  prdata_1_next       mux   {A1 {d:u_apb_regs.apb_prdata[1]$_DFFE_PP_} A2 pin:one/H
                             B1 pin:low_page_read/Y B2 pin:addr_4_clear/Y Y new:prdata_1_next}
  prdata_0_old_n      inv   {A {d:u_apb_regs.apb_prdata[0]$_DFFE_PP_} Y new:prdata_0_old_n}
  prdata_0_next       aoi21 {A1 pin:low_page_read/Y A2 pin:addr_4_clear/Y B pin:prdata_0_old_n/Y
                             Y new:prdata_0_next}
  one                 tiehi {H new:one}
}

# Registers whose D pin moves to a patch net
set patch_drives {
  {u_apb_regs.apb_prdata[0]$_DFFE_PP_} prdata_0_next
  {u_apb_regs.apb_prdata[1]$_DFFE_PP_} prdata_1_next
  {u_apb_regs.apb_prdata[3]$_DFFE_PP_} prdata_3_next
}

# Names of the patched RTL's registers, which the spare flops take
set patch_names {
  fill_error_flag  {u_fill_buffer.fill_error_flag$_DFFE_PP_}
  fill_error_sync1 {u_apb_regs.u_fill_error_sync.stage1_q$_DFF_P_}
  fill_error_sync2 {u_apb_regs.u_fill_error_sync.stage2_q$_DFF_P_}
}

# Layers of the patch's global routes
set patch_layers M2-M4
