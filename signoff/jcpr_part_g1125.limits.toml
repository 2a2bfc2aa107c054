# Partition jcpr_part, 1.125 GHz grade: limits from the specification.
kind = "block"
kit = "asap7"

# planned size 30,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 60000

[limits]
# the block's 3% static drop, 1.2% here and 1.8% in the top, whose load rises most with the clock
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_32x46 = 2.5

# core clock, 1.125 GHz (36 GS/s divided by 32), period rounded down
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# same outline as the 1.0625 GHz grade
[[goal]]
figure = "die_area_um2"
max = 10500
