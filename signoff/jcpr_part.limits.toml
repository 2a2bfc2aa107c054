# Partition jcpr_part: limits from the specification.
kind = "block"
kit = "asap7"

# planned size 30,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 60000

[limits]
# the block's 3% static drop, shared between the partition and the top
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_32x46 = 2.5

# core clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at 50% utilization of the placed partition (cells, taps and macros
# over the core), with room for about 2.5% more cells
[[goal]]
figure = "die_area_um2"
max = 10500
