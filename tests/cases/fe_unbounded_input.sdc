# Front-end constraints with the reset bounded as at the top and one input left untimed
source [file join [file dirname [info script]] ../../constraints/dfu_fe/func.sdc]

# Bounded like the top's resets, so its first register is taken off
unset_input_delay -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]

# Deliberately left with neither an input delay nor a bound
unset_input_delay -clock clk [get_ports filled_error]
