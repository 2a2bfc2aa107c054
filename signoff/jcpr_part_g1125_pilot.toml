# Partition jcpr_part, 1.125 GHz grade, pilot revision: pilot ECO on the grade's base partition
include = "signoff/jcpr_part_g1125.limits.toml"
design = "build/grade/pilot-src/designs/jcpr_part.json"

[files]
synth = "build/flow-g1125-pilot/jcpr_part/synth/jcpr_part.v"
def = "build/flow-g1125-pilot/jcpr_part/final.def"
gds = "build/flow-g1125-pilot/jcpr_part/final.gds"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/jcpr_part_g1125.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jcpr_part.shift.sdc"]

# Port budgets of the partition, as in the base revision
[[timing.port]]
name = ["sym_in*", "valid_in", "strobe_in", "est_in*", "align_delay*", "threshold*", "part_index*", "rst_n", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["metric_out*", "sym_out*", "valid_out", "strobe_out", "slip_out*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.49]

# Shift at 100 MHz, half the period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drive and load as at the top's pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Memories with the project's own models, since the kit's have other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# The top's history memory, which the top's bench around the partition needs
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the ECO puts the pilot tracker's flops into an existing chain"

# The ECO keeps the base's pins, outline, macros and clock tree
# It starts from the grade's routed base partition before fill. Run with
# -D base=FOLDER where the ECO was made on another base's flow folder.
[vars]
base = "build/flow-g1125"

[frozen]
start = "$base/jcpr_part/hold.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_pilot.*", "hold3914"]
reason = "the pilot tracker's new flops hang on existing clock leaf nets, and the base's hold cell in front of a slip reference register drives nothing once the multiplexer takes its place, so the ECO removes it (listed by flow/lib/eco.tcl in reports/eco_changes.txt)"

# ECO limits of the pilot revision
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 1.0
