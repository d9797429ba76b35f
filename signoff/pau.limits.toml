# Chudleigh-PAU sign-off limits, from the specification
# Both revisions (signoff/pau.toml and signoff/pau_final.toml) include this file.

kind = "block"
kit = "asap7"
cells = 94000                       # twice the base estimate of 47,000 cells

[limits]
ir_drop_pct = 3                     # static drop on each rail

[power]
macro_mw = { fakeram_256x64 = 3.0 } # each SRAM taken at 3 mW

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

# Clocks: the first entry that matches binds

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111                   # 900 MHz core clock
uncertainty_ns = [0.008, 0.030]     # hold, setup

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0                    # 100 MHz APB clock, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0                    # 100 MHz scan shift
uncertainty_ns = [0.008, 0.030]

# Ports in functional mode: min at most the first value, max at least the second

[[timing.port]]
name = ["req_valid", "req_vertex", "req_parent"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["out_valid", "out_vertex", "out_parent"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Every other port and mode, scan shift included: half the period of the port's clock

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput and latency, from the testbench

[[goal]]
figure = "bench_updates_per_cycle"
min = 5.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline frozen with the RTL and pins: die of 268.974 x 148.230 um

[[goal]]
figure = "die_area_um2"
max = 39870.1
