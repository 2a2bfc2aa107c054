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
# The top's drop is the specification's share from the bumps to the partitions'
# pins. Each bump pad is fed at two points on each of the four M9 bars under it.
[power]
sources.VDD = [
  ["M9", 12.507, 16.375], ["M9", 16.907, 16.375], ["M9", 21.307, 16.375], ["M9", 25.707, 16.375],
  ["M9", 12.507, 23.675], ["M9", 16.907, 23.675], ["M9", 21.307, 23.675], ["M9", 25.707, 23.675],
  ["M9", 91.707, 16.375], ["M9", 96.107, 16.375], ["M9", 100.507, 16.375], ["M9", 104.907, 16.375],
  ["M9", 91.707, 23.675], ["M9", 96.107, 23.675], ["M9", 100.507, 23.675], ["M9", 104.907, 23.675],
  ["M9", 52.107, 60.025], ["M9", 56.507, 60.025], ["M9", 60.907, 60.025], ["M9", 65.307, 60.025],
  ["M9", 52.107, 67.325], ["M9", 56.507, 67.325], ["M9", 60.907, 67.325], ["M9", 65.307, 67.325],
  ["M9", 131.307, 60.025], ["M9", 135.707, 60.025], ["M9", 140.107, 60.025], ["M9", 144.507, 60.025],
  ["M9", 131.307, 67.325], ["M9", 135.707, 67.325], ["M9", 140.107, 67.325], ["M9", 144.507, 67.325],
  ["M9", 12.507, 103.675], ["M9", 16.907, 103.675], ["M9", 21.307, 103.675], ["M9", 25.707, 103.675],
  ["M9", 12.507, 110.975], ["M9", 16.907, 110.975], ["M9", 21.307, 110.975], ["M9", 25.707, 110.975],
  ["M9", 91.707, 103.675], ["M9", 96.107, 103.675], ["M9", 100.507, 103.675], ["M9", 104.907, 103.675],
  ["M9", 91.707, 110.975], ["M9", 96.107, 110.975], ["M9", 100.507, 110.975], ["M9", 104.907, 110.975],
  ["M9", 52.107, 147.325], ["M9", 56.507, 147.325], ["M9", 60.907, 147.325], ["M9", 65.307, 147.325],
  ["M9", 52.107, 154.625], ["M9", 56.507, 154.625], ["M9", 60.907, 154.625], ["M9", 65.307, 154.625],
  ["M9", 131.307, 147.325], ["M9", 135.707, 147.325], ["M9", 140.107, 147.325], ["M9", 144.507, 147.325],
  ["M9", 131.307, 154.625], ["M9", 135.707, 154.625], ["M9", 140.107, 154.625], ["M9", 144.507, 154.625],
  ["M9", 12.507, 190.975], ["M9", 16.907, 190.975], ["M9", 21.307, 190.975], ["M9", 25.707, 190.975],
  ["M9", 12.507, 198.275], ["M9", 16.907, 198.275], ["M9", 21.307, 198.275], ["M9", 25.707, 198.275],
  ["M9", 91.707, 190.975], ["M9", 96.107, 190.975], ["M9", 100.507, 190.975], ["M9", 104.907, 190.975],
  ["M9", 91.707, 198.275], ["M9", 96.107, 198.275], ["M9", 100.507, 198.275], ["M9", 104.907, 198.275],
  ["M9", 52.107, 234.625], ["M9", 56.507, 234.625], ["M9", 60.907, 234.625], ["M9", 65.307, 234.625],
  ["M9", 52.107, 241.925], ["M9", 56.507, 241.925], ["M9", 60.907, 241.925], ["M9", 65.307, 241.925],
  ["M9", 131.307, 234.625], ["M9", 135.707, 234.625], ["M9", 140.107, 234.625], ["M9", 144.507, 234.625],
  ["M9", 131.307, 241.925], ["M9", 135.707, 241.925], ["M9", 140.107, 241.925], ["M9", 144.507, 241.925],
  ["M9", 12.507, 278.275], ["M9", 16.907, 278.275], ["M9", 21.307, 278.275], ["M9", 25.707, 278.275],
  ["M9", 12.507, 285.575], ["M9", 16.907, 285.575], ["M9", 21.307, 285.575], ["M9", 25.707, 285.575],
  ["M9", 91.707, 278.275], ["M9", 96.107, 278.275], ["M9", 100.507, 278.275], ["M9", 104.907, 278.275],
  ["M9", 91.707, 285.575], ["M9", 96.107, 285.575], ["M9", 100.507, 285.575], ["M9", 104.907, 285.575],
  ["M9", 52.107, 321.925], ["M9", 56.507, 321.925], ["M9", 60.907, 321.925], ["M9", 65.307, 321.925],
  ["M9", 52.107, 329.225], ["M9", 56.507, 329.225], ["M9", 60.907, 329.225], ["M9", 65.307, 329.225],
  ["M9", 131.307, 321.925], ["M9", 135.707, 321.925], ["M9", 140.107, 321.925], ["M9", 144.507, 321.925],
  ["M9", 131.307, 329.225], ["M9", 135.707, 329.225], ["M9", 140.107, 329.225], ["M9", 144.507, 329.225]
]
sources.VSS = [
  ["M9", 52.107, 16.375], ["M9", 56.507, 16.375], ["M9", 60.907, 16.375], ["M9", 65.307, 16.375],
  ["M9", 52.107, 23.675], ["M9", 56.507, 23.675], ["M9", 60.907, 23.675], ["M9", 65.307, 23.675],
  ["M9", 131.307, 16.375], ["M9", 135.707, 16.375], ["M9", 140.107, 16.375], ["M9", 144.507, 16.375],
  ["M9", 131.307, 23.675], ["M9", 135.707, 23.675], ["M9", 140.107, 23.675], ["M9", 144.507, 23.675],
  ["M9", 12.507, 60.025], ["M9", 16.907, 60.025], ["M9", 21.307, 60.025], ["M9", 25.707, 60.025],
  ["M9", 12.507, 67.325], ["M9", 16.907, 67.325], ["M9", 21.307, 67.325], ["M9", 25.707, 67.325],
  ["M9", 91.707, 60.025], ["M9", 96.107, 60.025], ["M9", 100.507, 60.025], ["M9", 104.907, 60.025],
  ["M9", 91.707, 67.325], ["M9", 96.107, 67.325], ["M9", 100.507, 67.325], ["M9", 104.907, 67.325],
  ["M9", 52.107, 103.675], ["M9", 56.507, 103.675], ["M9", 60.907, 103.675], ["M9", 65.307, 103.675],
  ["M9", 52.107, 110.975], ["M9", 56.507, 110.975], ["M9", 60.907, 110.975], ["M9", 65.307, 110.975],
  ["M9", 131.307, 103.675], ["M9", 135.707, 103.675], ["M9", 140.107, 103.675], ["M9", 144.507, 103.675],
  ["M9", 131.307, 110.975], ["M9", 135.707, 110.975], ["M9", 140.107, 110.975], ["M9", 144.507, 110.975],
  ["M9", 12.507, 147.325], ["M9", 16.907, 147.325], ["M9", 21.307, 147.325], ["M9", 25.707, 147.325],
  ["M9", 12.507, 154.625], ["M9", 16.907, 154.625], ["M9", 21.307, 154.625], ["M9", 25.707, 154.625],
  ["M9", 91.707, 147.325], ["M9", 96.107, 147.325], ["M9", 100.507, 147.325], ["M9", 104.907, 147.325],
  ["M9", 91.707, 154.625], ["M9", 96.107, 154.625], ["M9", 100.507, 154.625], ["M9", 104.907, 154.625],
  ["M9", 52.107, 190.975], ["M9", 56.507, 190.975], ["M9", 60.907, 190.975], ["M9", 65.307, 190.975],
  ["M9", 52.107, 198.275], ["M9", 56.507, 198.275], ["M9", 60.907, 198.275], ["M9", 65.307, 198.275],
  ["M9", 131.307, 190.975], ["M9", 135.707, 190.975], ["M9", 140.107, 190.975], ["M9", 144.507, 190.975],
  ["M9", 131.307, 198.275], ["M9", 135.707, 198.275], ["M9", 140.107, 198.275], ["M9", 144.507, 198.275],
  ["M9", 12.507, 234.625], ["M9", 16.907, 234.625], ["M9", 21.307, 234.625], ["M9", 25.707, 234.625],
  ["M9", 12.507, 241.925], ["M9", 16.907, 241.925], ["M9", 21.307, 241.925], ["M9", 25.707, 241.925],
  ["M9", 91.707, 234.625], ["M9", 96.107, 234.625], ["M9", 100.507, 234.625], ["M9", 104.907, 234.625],
  ["M9", 91.707, 241.925], ["M9", 96.107, 241.925], ["M9", 100.507, 241.925], ["M9", 104.907, 241.925],
  ["M9", 52.107, 278.275], ["M9", 56.507, 278.275], ["M9", 60.907, 278.275], ["M9", 65.307, 278.275],
  ["M9", 52.107, 285.575], ["M9", 56.507, 285.575], ["M9", 60.907, 285.575], ["M9", 65.307, 285.575],
  ["M9", 131.307, 278.275], ["M9", 135.707, 278.275], ["M9", 140.107, 278.275], ["M9", 144.507, 278.275],
  ["M9", 131.307, 285.575], ["M9", 135.707, 285.575], ["M9", 140.107, 285.575], ["M9", 144.507, 285.575],
  ["M9", 12.507, 321.925], ["M9", 16.907, 321.925], ["M9", 21.307, 321.925], ["M9", 25.707, 321.925],
  ["M9", 12.507, 329.225], ["M9", 16.907, 329.225], ["M9", 21.307, 329.225], ["M9", 25.707, 329.225],
  ["M9", 91.707, 321.925], ["M9", 96.107, 321.925], ["M9", 100.507, 321.925], ["M9", 104.907, 321.925],
  ["M9", 91.707, 329.225], ["M9", 96.107, 329.225], ["M9", 100.507, 329.225], ["M9", 104.907, 329.225]
]


# Refinement code for the pilot revision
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
