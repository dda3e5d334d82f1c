# Only bounded_in is bounded, so the register must be refused for open_in
create_clock -name clk -period 1000 [get_ports clk]
set_max_delay -ignore_clock_latency 1000 -from [get_ports bounded_in]
set_output_delay -clock clk -max 0 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
