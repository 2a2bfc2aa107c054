# Supply grid and held net comparison

import collections
import os
import sys

import odb

PLATFORM_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM_DIR, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(PLATFORM_DIR, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
]
SHOWN = 5

# Raw opcode of a patch in a wire's data, which follows with its four offsets
RAW_OPCODE_MASK = 0x1F
RAW_RECT = 14

Decoder = odb.dbWireDecoder

level = os.environ["LEVEL"]
eco_nets_path = os.environ.get("ECO_NETS", "")


def fail(message):
    print(f"FAIL supply_grid {level}: {message}")
    if eco_nets_path:
        print(f"FAIL held_nets {level}: not compared, since a layout could not be read")
    sys.exit(1)


# Read one layout into a database of its own
def read_layout(layout, macro_lefs):
    for path in [layout] + CELL_LEFS + macro_lefs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty input {path}")
    database = odb.dbDatabase.create()
    for lef in CELL_LEFS + macro_lefs:
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), layout)
    if chip is None:
        fail(f"could not read {layout}")
    return chip.getBlock()


def special_shapes(net, microns):
    shapes = []
    for special_wire in net.getSWires():
        for box in special_wire.getWires():
            corners = tuple(value / microns for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes.append((net.getName(), "via", via.getName(), x / microns, y / microns) + corners)
            else:
                shapes.append((net.getName(), "wire", box.getTechLayer().getName()) + corners)
    return shapes


# List every special wire and via of the supply nets
def supply_shapes(block):
    microns = block.getDbUnitsPerMicron()
    shapes = collections.Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            shapes.update(special_shapes(net, microns))
    return shapes


def describe(shape):
    if shape[1] == "via":
        net, _, name, x, y = shape[:5]
        return f"{net} via {name} at ({x:.3f}, {y:.3f})"
    net, _, layer, x_low, y_low, x_high, y_high = shape
    return f"{net} {layer} ({x_low:.3f}, {y_low:.3f}) ({x_high:.3f}, {y_high:.3f})"


def compare_supply(base_block, pilot_block):
    base = supply_shapes(base_block)
    pilot = supply_shapes(pilot_block)
    base_count = sum(base.values())
    pilot_count = sum(pilot.values())
    print(f"supply grid {level}: {base_count} shapes in {os.environ['BASE_LAYOUT']}, {pilot_count} in {os.environ['PILOT_LAYOUT']}")
    if base_count == 0 or pilot_count == 0:
        print(f"FAIL supply_grid {level}: no supply shapes found (base {base_count}, pilot {pilot_count})")
        return False

    # Compare shape by shape
    only_base = sorted((base - pilot).elements())
    only_pilot = sorted((pilot - base).elements())
    differences = len(only_base) + len(only_pilot)
    nets = sorted({shape[0] for shape in base} | {shape[0] for shape in pilot})
    if differences == 0:
        print(f"PASS supply_grid {level}: {base_count} shapes compared on {', '.join(nets)}, 0 differences")
        return True
    listed = [f"only in base: {describe(shape)}" for shape in only_base[:SHOWN]]
    listed += [f"only in pilot: {describe(shape)}" for shape in only_pilot[:SHOWN]]
    for line in listed:
        print(f"  {line}")
    print(f"FAIL supply_grid {level}: {base_count} shapes compared on {', '.join(nets)}, {differences} differences "
          f"({len(only_base)} only in base, {len(only_pilot)} only in pilot)")
    return False


# Patch offsets in the order that the decoder meets them
# The decoder's own getRect takes integer references, which the Python
# binding cannot pass, so the offsets are read from the wire's raw data.
def raw_patches(wire):
    patches = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE_MASK == RAW_RECT:
            patches.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return iter(patches)


# Every segment, via and patch of a net's routing, in database units
# A segment holds its layer, width, non-default rule and both ends with their
# extensions (-1 for the default), the ends sorted so that its direction does
# not count.
def wire_shapes(wire):
    decoder = Decoder()
    decoder.begin(wire)
    shapes = []
    patches = None
    layer = rule = last = None
    kind = "wire"
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in (Decoder.POINT, Decoder.POINT_EXT):
            if opcode == Decoder.POINT:
                x, y = decoder.getPoint()
                point = (x, y, -1)
            else:
                point = tuple(decoder.getPoint_ext())
            if last is not None:
                if rule:
                    width, rule_name = rule.getWidth(), rule.getNonDefaultRule().getName()
                else:
                    width, rule_name = layer.getWidth(), ""
                shapes.append((kind, layer.getName(), width, rule_name) + min(last, point) + max(last, point))
            last = point
        elif opcode in (Decoder.TECH_VIA, Decoder.VIA):
            via = decoder.getTechVia() if opcode == Decoder.TECH_VIA else decoder.getVia()
            shapes.append(("via", via.getName(), last[0], last[1]))
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if bottom.getName() == layer.getName() else bottom
            if rule:
                rule = rule.getNonDefaultRule().getLayerRule(layer)
            last = (last[0], last[1], -1)
        elif opcode == Decoder.RECT:
            if patches is None:
                patches = raw_patches(wire)
            x_low, y_low, x_high, y_high = next(patches)
            shapes.append(("patch", layer.getName(), last[0] + x_low, last[1] + y_low, last[0] + x_high, last[1] + y_high))
        elif opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer()
            rule = last = None
            kind = "virtual" if opcode == Decoder.VWIRE else "wire"
        elif opcode == Decoder.RULE:
            rule = decoder.getRule()
    return shapes


# Pins and routing of every net, by name without escapes
# The supply nets' special wiring belongs to the grid comparison.
def net_contents(block):
    microns = block.getDbUnitsPerMicron()
    contents = {}
    for net in block.getNets():
        pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
        pins += [f"PIN {bterm.getName()}" for bterm in net.getBTerms()]
        wire = net.getWire()
        shapes = wire_shapes(wire) if wire is not None else []
        if net.getSigType() not in ("POWER", "GROUND"):
            shapes += [("special",) + shape[1:] for shape in special_shapes(net, microns)]
        contents[net.getName().replace("\\", "")] = (net.getName(), sorted(pins), sorted(shapes))
    return contents


def describe_routing(shape, microns):
    def um(value):
        return f"{value / microns:.3f}"

    if shape[0] == "via":
        return f"via {shape[1]} at ({um(shape[2])}, {um(shape[3])})"
    if shape[0] == "patch":
        return f"patch {shape[1]} ({um(shape[2])}, {um(shape[3])}) ({um(shape[4])}, {um(shape[5])})"
    if shape[0] == "special":
        return " ".join(str(value) for value in shape)
    kind, layer, width, rule_name, x_start, y_start, start_extension, x_end, y_end, end_extension = shape

    def end(x, y, extension):
        return f"({um(x)}, {um(y)}{'' if extension < 0 else ', ext ' + um(extension)})"

    rule_text = f" rule {rule_name}" if rule_name else ""
    return f"{kind} {layer} {end(x_start, y_start, start_extension)} {end(x_end, y_end, end_extension)} width {um(width)}{rule_text}"


# Metal of a via on one layer, placed at its point
def via_metal(block, name, x, y, layer_name):
    via = block.getDataBase().getTech().findVia(name) or block.findVia(name)
    if via is None:
        return []
    rects = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == layer_name:
            rects.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return rects


def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


# Every net outside the ECO's list keeps its pins and its wires
def compare_held_nets(base_block, pilot_block):
    if not os.path.isfile(eco_nets_path) or os.path.getsize(eco_nets_path) == 0:
        print(f"FAIL held_nets {level}: missing or empty ECO net list {eco_nets_path}")
        return False
    listed = {line.strip().replace("\\", "") for line in open(eco_nets_path) if line.strip()}
    if not listed:
        print(f"FAIL held_nets {level}: no net named in {eco_nets_path}")
        return False

    print(f"held nets {level}: reading the routing of both layouts")
    base = net_contents(base_block)
    pilot = net_contents(pilot_block)
    microns = base_block.getDbUnitsPerMicron()
    passed = True

    # Check the ECO's list
    unknown = sorted(name for name in listed if name not in base and name not in pilot)
    if unknown:
        for name in unknown[:SHOWN]:
            print(f"  listed but in neither layout: {name}")
        print(f"FAIL held_nets {level}: {len(unknown)} of the {len(listed)} nets in {eco_nets_path} are in neither layout")
        passed = False

    # Nets that the ECO left without a load
    # The ECO's change record names them. Each is gone from the pilot with its
    # wires, or stays for the wire that it keeps above the ECO's layers. Such a
    # net must be in the ECO's list, and keep nothing but pins and shapes that
    # it had in the base. A patch within the landing of one of the net's base
    # vias on its layer is metal of that via, which the ECO cut and wrote back
    # in part.
    changes_path = os.path.join(os.path.dirname(eco_nets_path), "eco_changes.txt")
    opened = set()
    if os.path.isfile(changes_path):
        opened = {line.split(None, 1)[1].strip().replace("\\", "") for line in open(changes_path)
                  if line.startswith("opened ")}
    kept_open = sorted(name for name in opened if name in pilot)
    unlisted = [name for name in kept_open if name not in listed]
    if unlisted:
        print(f"FAIL held_nets {level}: {len(unlisted)} nets recorded as opened are still in the pilot "
              f"but not in {eco_nets_path}: {', '.join(unlisted[:SHOWN])}")
        passed = False
    for key in kept_open:
        name, pilot_pins, pilot_shapes = pilot[key]
        base_pins, base_shapes = (base[key][1], base[key][2]) if key in base else ([], [])
        new_pins = sorted((collections.Counter(pilot_pins) - collections.Counter(base_pins)).elements())
        new_shapes = sorted((collections.Counter(pilot_shapes) - collections.Counter(base_shapes)).elements())
        base_vias = [shape for shape in base_shapes if shape[0] == "via"]
        new_shapes = [shape for shape in new_shapes
                      if shape[0] != "patch" or not any(inside(shape[2:6], rect)
                                                        for via in base_vias
                                                        for rect in via_metal(base_block, via[1], via[2], via[3], shape[1]))]
        if new_pins or new_shapes:
            lines = [f"pin not in base: {pin}" for pin in new_pins]
            lines += [f"not in base: {describe_routing(shape, microns)}" for shape in new_shapes]
            for line in lines[:SHOWN]:
                print(f"  net {name}: {line}")
            print(f"FAIL held_nets {level}: net {name}, recorded as opened, has {len(new_pins)} pins and "
                  f"{len(new_shapes)} shapes that it did not have in the base")
            passed = False
    opened_gone = sorted(name for name in opened if name in base and name not in pilot)
    print(f"held nets {level}: {len(opened_gone)} nets opened by the ECO gone from the pilot, "
          f"{len(kept_open)} kept for their old wire alone")

    # Compare net by net
    held = sorted((base.keys() | pilot.keys()) - listed - opened)
    differing = []
    shape_count = pin_count = shape_differences = pin_differences = 0
    for key in held:
        if key not in pilot or key not in base:
            name = (base.get(key) or pilot.get(key))[0]
            differing.append(name)
            if len(differing) <= SHOWN:
                print(f"  net {name}: only in {'base' if key in base else 'pilot'}")
            continue
        name, base_pins, base_shapes = base[key]
        _, pilot_pins, pilot_shapes = pilot[key]
        shape_count += len(base_shapes)
        pin_count += len(base_pins)
        if base_pins == pilot_pins and base_shapes == pilot_shapes:
            continue
        differing.append(name)
        lines = []
        for side, first, second in (("base", base_pins, pilot_pins), ("pilot", pilot_pins, base_pins)):
            extra = sorted((collections.Counter(first) - collections.Counter(second)).elements())
            pin_differences += len(extra)
            lines += [f"pin only in {side}: {pin}" for pin in extra]
        for side, first, second in (("base", base_shapes, pilot_shapes), ("pilot", pilot_shapes, base_shapes)):
            extra = sorted((collections.Counter(first) - collections.Counter(second)).elements())
            shape_differences += len(extra)
            lines += [f"only in {side}: {describe_routing(shape, microns)}" for shape in extra]
        if len(differing) <= SHOWN:
            for line in lines[:SHOWN]:
                print(f"  net {name}: {line}")

    # Count the ECO's own changes by layer
    # A via counts on its cut layer, a wire or patch on its metal, so that
    # the table names the masks that the ECO changes.
    changed = collections.Counter()
    for key in listed | opened:
        before = collections.Counter(base[key][2]) if key in base else collections.Counter()
        after = collections.Counter(pilot[key][2]) if key in pilot else collections.Counter()
        for side, extra in (("removed", before - after), ("added", after - before)):
            for shape, count in extra.items():
                if shape[0] == "via":
                    name = shape[1]
                    via = pilot_block.getTech().findVia(name) or base_block.getTech().findVia(name)
                    via = via or pilot_block.findVia(name) or base_block.findVia(name)
                    layer = via.getTechLayerCut().getName() if via is not None and hasattr(via, "getTechLayerCut") \
                        else (via.getBottomLayer().getName() + "-" + via.getTopLayer().getName() if via is not None else name)
                else:
                    layer = shape[1]
                changed[(layer, side)] += count
    for layer in sorted({layer for layer, _ in changed}):
        print(f"eco layer {level}: {layer} {changed[(layer, 'added')]} shapes added, {changed[(layer, 'removed')]} removed")

    summary = f"{len(held)} nets outside the ECO's {len(listed)} compared ({shape_count} shapes, {pin_count} pins)"
    if not differing:
        print(f"{'PASS held_nets' if passed else 'held nets'} {level}: {summary}, 0 differences")
        return passed
    names = ", ".join(differing[:SHOWN]) + (", ..." if len(differing) > SHOWN else "")
    print(f"FAIL held_nets {level}: {summary}, {len(differing)} with differences "
          f"({shape_differences} shapes, {pin_differences} pins): {names}")
    return False


base_block = read_layout(os.environ["BASE_LAYOUT"], os.environ.get("BASE_LEFS", "").split())
pilot_block = read_layout(os.environ["PILOT_LAYOUT"], os.environ.get("PILOT_LEFS", "").split())
passed = compare_supply(base_block, pilot_block)
if eco_nets_path:
    passed = compare_held_nets(base_block, pilot_block) and passed
sys.exit(0 if passed else 1)
