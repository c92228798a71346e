# Meadowlark-SYNC: the specification's sign-off limits for the flat block.
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # M1 to M7 carry signals
top_supply_layer = "M9"        # M8 and M9 are fed from the top

[power]
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.5

# Clocks: setup at SS with 5% OCV, hold at SS and FF.
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_smp"
modes = ["func", "capture"]
period_ns = 1.1364
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "pclk"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["smp_tvalid", "smp_tdata"]
modes = ["func", "capture"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = ["res_tvalid", "res_tdata", "res_tlast"]
modes = ["func", "capture"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func", "capture"]
output_ns = [0.0, 4.0]

# Throughput and latency, from the bench's FIGURE lines.
[[goal]]
figure = "bench_samples_per_cycle"   # samples into the correlators per clk_smp cycle, all four chain-channels
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"  # worst clk_core cycles from the last STF sample to timing and offset, over the runs that print it
max = 160

# Frozen outline: 428.5 by 110.1 um, from the 52% starting utilization at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 47182
