# Supply strap shift

import re
import sys

source, target, net, shift_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(source).read().split("\n")

units = next((int(found.group(1)) for line in lines if (found := re.match(r"UNITS DISTANCE MICRONS (\d+)", line))), None)
if units is None:
    sys.exit(f"shift strap: no UNITS line in {source}")
shift = round(shift_um * units)

# Find the net's first straight stripe
# A two-point segment is a wire, and a point with a via name is a via.
segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (\S+) \d+ \+ SHAPE STRIPE )\( (\d+) (\d+) \) \( (\S+) (\S+) \)(.*)$")
in_specials = in_net = shifted = False
for index, line in enumerate(lines):
    if line.startswith("SPECIALNETS"):
        in_specials = True
    elif line.startswith("END SPECIALNETS"):
        break
    elif in_specials and line.lstrip().startswith("- "):
        in_net = line.split()[1] == net
    elif in_net and (found := segment.match(line)):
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
        print(f"shift strap: {net} on {layer}, line {index + 1}")
        print(f"  before: {line.strip()}")
        print(f"  after:  {lines[index].strip()}")
        shifted = True
        break
if not shifted:
    sys.exit(f"shift strap: no straight stripe of {net} in {source}")

open(target, "w").write("\n".join(lines))
