# Top jcpr, 1.125 GHz grade: limits from the specification.
kind = "block"
kit = "asap7"

# planned size 9,000 cells of its own; ceiling at twice that
cells = 18000

[limits]
# the block's 3% static drop, 1.8% here and 1.2% in each partition
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_64x64 = 2.5

[timing]
# crossings between clk and pclk, and the asynchronous resets
max_delay_ns = 0.888

# core clock, 1.125 GHz (36 GS/s divided by 32), period rounded down
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# west edge, equalizer: 612 ps of 941 ps, scaled to the period and rounded up
[[timing.port]]
name = ["eq_sym*", "eq_valid", "eq_strobe"]
modes = ["func"]
input_ns = [0.0, 0.578]

[[timing.port]]
name = ["eq_phase*"]
modes = ["func"]
output_ns = [0.0, 0.578]

# east edge, demapper: 425 ps of 941 ps, scaled to the period and rounded up
[[timing.port]]
name = ["dm_sym*", "dm_valid", "dm_strobe", "dm_slip*"]
modes = ["func"]
output_ns = [0.0, 0.402]

# north edge, APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# north edge, scan
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drive and load of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput of the workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 32

# same outline as the 1.0625 GHz grade
[[goal]]
figure = "die_area_um2"
max = 65300
