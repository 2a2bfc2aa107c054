# Partition jcpr_part, 1.125 GHz grade, base revision: the base sources laid out at 888 ps
include = "signoff/jcpr_part_g1125.limits.toml"
design = "build/grade/src/designs/jcpr_part.json"

[files]
synth = "build/flow-g1125/jcpr_part/synth/jcpr_part.v"
def = "build/flow-g1125/jcpr_part/final.def"
gds = "build/flow-g1125/jcpr_part/final.gds"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/jcpr_part_g1125.func.sdc"]

# Shift runs at 100 MHz in both grades, so its constraints are the same
[[mode]]
name = "shift"
sdc = ["constraints/jcpr_part.shift.sdc"]

# Port budgets of the partition
# Each port is registered in the partition and in the top, so the wire between
# the two registers has one period, split from placed timing; see the floorplan document.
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
reason = "scan chains are stitched after the first global placement"

# Pins kept for the pilot revision
[[allow]]
what = "unread_input"
names = ["part_index"]
reason = "the pilot revision reads the partition number; the ECO freezes pins, so the pins exist from the first netlist"

# Refinement code for the pilot revision
[[coverage.exclude]]
module = "jcpr_refine"
text = ["qe <= (quadrant_error[0] == quadrant_error[1])", "assign quarter_error = ref_check ? qe + qc - ep5 : qe;", "if (quarter_error != 2'd0) begin"]
reason = "in this revision the slip reference is the decision of the derotated point itself, turned by a quarter in polarization Y, so the two quadrant errors never agree, ref_check is always 0 and the quarter error is never 1, 2 or 3; only the pilot revision's known pilot points reach these branches, which the forced-reference test (make bench-forced-ref) drives in the RTL"

