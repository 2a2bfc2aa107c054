# Net wire shift

import re
import sys

source, target, prefix, shift_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(source).read().split("\n")

units = next((int(found.group(1)) for line in lines if (found := re.match(r"UNITS DISTANCE MICRONS (\d+)", line))), None)
if units is None:
    sys.exit(f"shift wire: no UNITS line in {source}")
shift = round(shift_um * units)

# Find the first plain segment of the first net with the prefix
# A two-point segment with nothing after it is a wire, which leaves the
# net's vias and patches where they are.
segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (\S+) (?:TAPER )?)\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)(\s*;?\s*)$")
in_nets = shifted = False
net = None
for index, line in enumerate(lines):
    if line.startswith("NETS"):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and line.lstrip().startswith("- "):
        net = line.split()[1]
    elif in_nets and net and net.startswith(prefix) and (found := segment.match(line)):
        head, layer, x_start, y_start, x_end, y_end, tail = found.groups()
        x_start, y_start = int(x_start), int(y_start)

        # Move it across its own direction
        if x_end == "*" or int(x_end) == x_start:
            x_start += shift
            x_end = x_end if x_end == "*" else str(int(x_end) + shift)
        else:
            y_start += shift
            y_end = y_end if y_end == "*" else str(int(y_end) + shift)
        lines[index] = f"{head}( {x_start} {y_start} ) ( {x_end} {y_end} ){tail}"
        print(f"shift wire: {net} on {layer}, line {index + 1}")
        print(f"  before: {line.strip()}")
        print(f"  after:  {lines[index].strip()}")
        shifted = True
        break
if not shifted:
    sys.exit(f"shift wire: no plain segment of a net named {prefix}* in {source}")

open(target, "w").write("\n".join(lines))
