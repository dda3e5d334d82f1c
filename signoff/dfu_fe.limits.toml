# Front-end partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 1.5
