# Supply grid comparison

import collections
import os
import sys

import odb

PLATFORM_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM_DIR, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(PLATFORM_DIR, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
]
SHOWN = 5

level = os.environ["LEVEL"]


def fail(message):
    print(f"FAIL supply_grid {level}: {message}")
    sys.exit(1)


# Read one layout into a database of its own
def supply_shapes(layout, macro_lefs):
    for path in [layout] + CELL_LEFS + macro_lefs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty input {path}")
    database = odb.dbDatabase.create()
    for lef in CELL_LEFS + macro_lefs:
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), layout)
    if chip is None:
        fail(f"could not read {layout}")
    block = chip.getBlock()
    microns = block.getDbUnitsPerMicron()

    # List every special wire and via of the supply nets
    shapes = collections.Counter()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for special_wire in net.getSWires():
            for box in special_wire.getWires():
                corners = tuple(value / microns for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    shapes[(net.getName(), "via", via.getName(), x / microns, y / microns) + corners] += 1
                else:
                    shapes[(net.getName(), "wire", box.getTechLayer().getName()) + corners] += 1
    return shapes


def describe(shape):
    if shape[1] == "via":
        net, _, name, x, y = shape[:5]
        return f"{net} via {name} at ({x:.3f}, {y:.3f})"
    net, _, layer, x_low, y_low, x_high, y_high = shape
    return f"{net} {layer} ({x_low:.3f}, {y_low:.3f}) ({x_high:.3f}, {y_high:.3f})"


base = supply_shapes(os.environ["BASE_LAYOUT"], os.environ.get("BASE_LEFS", "").split())
pilot = supply_shapes(os.environ["PILOT_LAYOUT"], os.environ.get("PILOT_LEFS", "").split())
base_count = sum(base.values())
pilot_count = sum(pilot.values())
print(f"supply grid {level}: {base_count} shapes in {os.environ['BASE_LAYOUT']}, {pilot_count} in {os.environ['PILOT_LAYOUT']}")
if base_count == 0 or pilot_count == 0:
    fail(f"no supply shapes found (base {base_count}, pilot {pilot_count})")

# Compare shape by shape
only_base = sorted((base - pilot).elements())
only_pilot = sorted((pilot - base).elements())
differences = len(only_base) + len(only_pilot)
nets = sorted({shape[0] for shape in base} | {shape[0] for shape in pilot})
if differences == 0:
    print(f"PASS supply_grid {level}: {base_count} shapes compared on {', '.join(nets)}, 0 differences")
    sys.exit(0)
listed = [f"only in base: {describe(shape)}" for shape in only_base[:SHOWN]]
listed += [f"only in pilot: {describe(shape)}" for shape in only_pilot[:SHOWN]]
for line in listed:
    print(f"  {line}")
fail(f"{base_count} shapes compared on {', '.join(nets)}, {differences} differences "
     f"({len(only_base)} only in base, {len(only_pilot)} only in pilot)")
