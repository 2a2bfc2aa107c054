# Partition jcpr_part, 1.0625 GHz grade, pilot revision: metal-only pilot ECO on the grade's base partition
include = "signoff/jcpr_part.limits.toml"
design = "build/eco/src/designs/jcpr_part.json"

# The synthesized netlist is the ECO's own: the base's synthesis with the
# mapped pilot logic spliced in on its spares (scripts/spare_synth_netlist.py),
# from which the layout is made. The revision's normal synthesis builds the
# four multipliers of subcarrier 1 otherwise than the base did, and the
# equivalence left 27 of their product bits undecided against the base's
# gates, also at three times the patience; the rtl check proves the layout
# against the revision's RTL.
[files]
synth = "build/flow-pilot/jcpr_part/eco_synth.v"
def = "build/flow-pilot/jcpr_part/final.def"
gds = "build/flow-pilot/jcpr_part/final.gds"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/jcpr_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jcpr_part.shift.sdc"]

# Port budgets of the partition, as in the base revision
[[timing.port]]
name = ["sym_in*", "valid_in", "strobe_in", "est_in*", "align_delay*", "threshold*", "part_index*", "rst_n", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["metric_out*", "sym_out*", "valid_out", "strobe_out", "slip_out*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.47]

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
reason = "scan chains are stitched after the first global placement; the pilot tracker's flops are spare flops, already in the chains"

# The ECO keeps the base's cells, places, pins, outline, clock tree and upper layers
# It is a metal-only change on the spare cells of the grade's final base
# partition, fill included: connections and the wires of the ECO's nets change,
# on M1 to M3 and their vias. Run with -D base=FOLDER where the ECO was made on
# another base's flow folder.
[vars]
base = "build/flow"

[frozen]
start = "$base/jcpr_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6"]
reason = "the pilot revision is a metal-only ECO on the base's spare cells, so every cell, fill included, keeps its place, and the ECO's nets are routed on M3 and below"

# ECO limits of the pilot revision
# The spares used are counted by the project's own check (make check-spares-used,
# at most 150), since sign-off has no figure for them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
