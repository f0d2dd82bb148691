# Iloilo-SPMV partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "bench_macs_per_kcycle"
min = 3875

# Outline at RTL freeze: the frozen netlist at the starting utilization,
# within the channel limit of the 150 x 100 um pitch
[[goal]]
figure = "die_area_um2"
max = 12150
