# Top jcpr: implementation settings
include = "signoff/jcpr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/jcpr/synth/jcpr.v"
def = "build/flow/jcpr/final.def"
gds = "build/flow/jcpr/final.gds"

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

# The hardened partition, four copies
[[macro]]
name = "jcpr_part"
lef = "build/flow/jcpr_part/views/jcpr_part.lef"
gds = "build/flow/jcpr_part/final.gds"
lib = { slow = "build/flow/jcpr_part/views/jcpr_part_slow.lib", fast = "build/flow/jcpr_part/views/jcpr_part_fast.lib", typical = "build/flow/jcpr_part/views/jcpr_part_typical.lib" }

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# APB request into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["presetn", "rst_n"]
reason = "asynchronous reset inputs, each released through its own reset synchronizer"
