# The fill-error flag on chain 7 in place of the read-data register that it reaches
s/ u_apb_regs\.apb_prdata\[3\]\$_DFFE_PP_ / u_fill_buffer.fill_error_flag$_DFFE_PP_ /
