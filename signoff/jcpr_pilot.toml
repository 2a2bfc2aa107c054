# Top jcpr, pilot revision: the base's top around the ECO partition
include = "signoff/jcpr.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/flow-eco/jcpr/synth/jcpr.v"
def = "build/flow-eco/jcpr/final.def"
gds = "build/flow-eco/jcpr/final.gds"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/jcpr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jcpr.shift.sdc"]

# Scan ports outside shift
# The specification budgets the scan ports in shift only. In func they carry no
# data, and keep half a core period so that no path is left untimed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Data ports in shift
# The specification budgets the data ports in func only. In shift they hold
# half of the 100 MHz period, as the APB and scan ports do.
[[timing.port]]
name = ["eq_sym*", "eq_valid", "eq_strobe", "eq_phase*", "dm_sym*", "dm_valid", "dm_strobe", "dm_slip*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Window history memories, with the project's own model
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Memories inside the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# The hardened partition after the ECO, four copies
[[macro]]
name = "jcpr_part"
lef = "build/flow-eco/jcpr_part/views/jcpr_part.lef"
gds = "build/flow-eco/jcpr_part/final.gds"
lib = { slow = "build/flow-eco/jcpr_part/views/jcpr_part_slow.lib", fast = "build/flow-eco/jcpr_part/views/jcpr_part_fast.lib", typical = "build/flow-eco/jcpr_part/views/jcpr_part_typical.lib" }
report = "build/signoff-runs/jcpr_part_pilot.full/report.json"

# APB bits that the register map ignores
[[allow]]
what = "unread_input"
names = [
  "paddr[0]", "paddr[1]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]",
  "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]",
  "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]",
  "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]",
]
reason = "the register map decodes word addresses only, and its widest field is 7 bits, so byte address bits and the upper write data bits are ignored"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.reset_first", "u_core_reset.u_sync.reset_second"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.reset_first", "u_apb_reset_sync.reset_second"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers and holds the resets inactive while the chains shift"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req*", "u_regfile.ack*", "u_regfile.up_count*"]
reason = "the request, its acknowledge and the core status each cross through a two-flop synchronizer"

# APB words held during the handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.address*", "u_apb_slave.write_data*", "u_apb_slave.write$*"]
reason = "address, write data and direction are held from the request until the acknowledge; the core takes them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data*", "u_regfile.error*"]
reason = "read data and error are held from the acknowledge until the request drops; the APB side takes them only once the synchronized acknowledge is high"

# Supply feed points
# The top's drop is the specification's share from the M9 straps to the
# partitions' pins, so every M9 strap is fed every 40 um along its length.
[power]
sources.VDD = [
  ["M9", 7.68, 20.0], ["M9", 29.28, 20.0], ["M9", 50.88, 20.0],
  ["M9", 72.48, 20.0], ["M9", 94.08, 20.0], ["M9", 115.68, 20.0],
  ["M9", 137.28, 20.0], ["M9", 158.88, 20.0], ["M9", 180.48, 20.0],
  ["M9", 7.68, 60.0], ["M9", 29.28, 60.0], ["M9", 50.88, 60.0],
  ["M9", 72.48, 60.0], ["M9", 94.08, 60.0], ["M9", 115.68, 60.0],
  ["M9", 137.28, 60.0], ["M9", 158.88, 60.0], ["M9", 180.48, 60.0],
  ["M9", 7.68, 100.0], ["M9", 29.28, 100.0], ["M9", 50.88, 100.0],
  ["M9", 72.48, 100.0], ["M9", 94.08, 100.0], ["M9", 115.68, 100.0],
  ["M9", 137.28, 100.0], ["M9", 158.88, 100.0], ["M9", 180.48, 100.0],
  ["M9", 7.68, 140.0], ["M9", 29.28, 140.0], ["M9", 50.88, 140.0],
  ["M9", 72.48, 140.0], ["M9", 94.08, 140.0], ["M9", 115.68, 140.0],
  ["M9", 137.28, 140.0], ["M9", 158.88, 140.0], ["M9", 180.48, 140.0],
  ["M9", 7.68, 180.0], ["M9", 29.28, 180.0], ["M9", 50.88, 180.0],
  ["M9", 72.48, 180.0], ["M9", 94.08, 180.0], ["M9", 115.68, 180.0],
  ["M9", 137.28, 180.0], ["M9", 158.88, 180.0], ["M9", 180.48, 180.0],
  ["M9", 7.68, 220.0], ["M9", 29.28, 220.0], ["M9", 50.88, 220.0],
  ["M9", 72.48, 220.0], ["M9", 94.08, 220.0], ["M9", 115.68, 220.0],
  ["M9", 137.28, 220.0], ["M9", 158.88, 220.0], ["M9", 180.48, 220.0],
  ["M9", 7.68, 260.0], ["M9", 29.28, 260.0], ["M9", 50.88, 260.0],
  ["M9", 72.48, 260.0], ["M9", 94.08, 260.0], ["M9", 115.68, 260.0],
  ["M9", 137.28, 260.0], ["M9", 158.88, 260.0], ["M9", 180.48, 260.0],
  ["M9", 7.68, 300.0], ["M9", 29.28, 300.0], ["M9", 50.88, 300.0],
  ["M9", 72.48, 300.0], ["M9", 94.08, 300.0], ["M9", 115.68, 300.0],
  ["M9", 137.28, 300.0], ["M9", 158.88, 300.0], ["M9", 180.48, 300.0],
  ["M9", 7.68, 340.0], ["M9", 29.28, 340.0], ["M9", 50.88, 340.0],
  ["M9", 72.48, 340.0], ["M9", 94.08, 340.0], ["M9", 115.68, 340.0],
  ["M9", 137.28, 340.0], ["M9", 158.88, 340.0], ["M9", 180.48, 340.0]
]
sources.VSS = [
  ["M9", 5.08, 20.0], ["M9", 26.68, 20.0], ["M9", 48.28, 20.0],
  ["M9", 69.88, 20.0], ["M9", 91.48, 20.0], ["M9", 113.08, 20.0],
  ["M9", 134.68, 20.0], ["M9", 156.28, 20.0], ["M9", 177.88, 20.0],
  ["M9", 5.08, 60.0], ["M9", 26.68, 60.0], ["M9", 48.28, 60.0],
  ["M9", 69.88, 60.0], ["M9", 91.48, 60.0], ["M9", 113.08, 60.0],
  ["M9", 134.68, 60.0], ["M9", 156.28, 60.0], ["M9", 177.88, 60.0],
  ["M9", 5.08, 100.0], ["M9", 26.68, 100.0], ["M9", 48.28, 100.0],
  ["M9", 69.88, 100.0], ["M9", 91.48, 100.0], ["M9", 113.08, 100.0],
  ["M9", 134.68, 100.0], ["M9", 156.28, 100.0], ["M9", 177.88, 100.0],
  ["M9", 5.08, 140.0], ["M9", 26.68, 140.0], ["M9", 48.28, 140.0],
  ["M9", 69.88, 140.0], ["M9", 91.48, 140.0], ["M9", 113.08, 140.0],
  ["M9", 134.68, 140.0], ["M9", 156.28, 140.0], ["M9", 177.88, 140.0],
  ["M9", 5.08, 180.0], ["M9", 26.68, 180.0], ["M9", 48.28, 180.0],
  ["M9", 69.88, 180.0], ["M9", 91.48, 180.0], ["M9", 113.08, 180.0],
  ["M9", 134.68, 180.0], ["M9", 156.28, 180.0], ["M9", 177.88, 180.0],
  ["M9", 5.08, 220.0], ["M9", 26.68, 220.0], ["M9", 48.28, 220.0],
  ["M9", 69.88, 220.0], ["M9", 91.48, 220.0], ["M9", 113.08, 220.0],
  ["M9", 134.68, 220.0], ["M9", 156.28, 220.0], ["M9", 177.88, 220.0],
  ["M9", 5.08, 260.0], ["M9", 26.68, 260.0], ["M9", 48.28, 260.0],
  ["M9", 69.88, 260.0], ["M9", 91.48, 260.0], ["M9", 113.08, 260.0],
  ["M9", 134.68, 260.0], ["M9", 156.28, 260.0], ["M9", 177.88, 260.0],
  ["M9", 5.08, 300.0], ["M9", 26.68, 300.0], ["M9", 48.28, 300.0],
  ["M9", 69.88, 300.0], ["M9", 91.48, 300.0], ["M9", 113.08, 300.0],
  ["M9", 134.68, 300.0], ["M9", 156.28, 300.0], ["M9", 177.88, 300.0],
  ["M9", 5.08, 340.0], ["M9", 26.68, 340.0], ["M9", 48.28, 340.0],
  ["M9", 69.88, 340.0], ["M9", 91.48, 340.0], ["M9", 113.08, 340.0],
  ["M9", 134.68, 340.0], ["M9", 156.28, 340.0], ["M9", 177.88, 340.0]
]

# Phase feedback saturation
[[coverage.exclude]]
module = "jcpr"
text = ["? '1"]
reason = "at N = 5 a metric is at most (4 x 441) >> 3 = 220, so a window sum of 33 words of 16 metrics is at most 116,160, while the 12-bit field saturates only from 131,072 on; only N = 6 reaches this branch"

# The top's layout is the base's
# Only its GDS is merged again, with the ECO partition. Run with -D base=FOLDER
# where the base's top lies in another flow folder.
[vars]
base = "build/flow"

[frozen]
start = "$base/jcpr/hold.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the pilot revision's top is the base top, merged with the pilot partition's GDS; the start is the base top before fill, because the final layout is that top itself, and the netlist is not kept since fill follows the start"

# ECO limits of the pilot revision at the top
# The top's own cells stay as they are. Cells added are not bounded here,
# because the fill of the final stage comes after the start; the partition's
# configuration bounds the ECO's added cells.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 1.0
