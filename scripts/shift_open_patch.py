# Patch shift on an opened net

import re
import sys

source, target, changes, shift_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
opened = {line.split(None, 1)[1].strip() for line in open(changes) if line.startswith("opened ")}
lines = open(source).read().split("\n")

units = next((int(found.group(1)) for line in lines if (found := re.match(r"UNITS DISTANCE MICRONS (\d+)", line))), None)
if units is None:
    sys.exit(f"shift patch: no UNITS line in {source}")
shift = round(shift_um * units)

# Move the first patch of the first opened net that has one
patch = re.compile(r"^(.*\) RECT \( )(-?\d+) (-?\d+) (-?\d+) (-?\d+)( \).*)$")
in_nets = False
net = None
for index, line in enumerate(lines):
    if line.startswith("NETS"):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and line.lstrip().startswith("- "):
        net = line.split()[1]
    elif in_nets and net in opened and (found := patch.match(line)):
        head, x_low, y_low, x_high, y_high, tail = found.groups()
        lines[index] = f"{head}{int(x_low) + shift} {y_low} {int(x_high) + shift} {y_high}{tail}"
        open(target, "w").write("\n".join(lines))
        print(f"shift patch: {net} by {shift_um} um")
        sys.exit(0)
sys.exit(f"shift patch: no opened net with a patch in {source}")
