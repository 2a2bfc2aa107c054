#!/usr/bin/env python3
"""Splice a synthesized ECO logic module into the netlist of a routed layout."""

import argparse
import itertools
import re
import sys


def strip(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# Read the port map
# A line names a port bit of the logic, a base register and its pin, and may
# repeat itself over index ranges given as NAME=FIRST:LAST.
def read_map(path):
    entries = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            if len(line) < 3:
                raise SystemExit(f"{path}:{number}: expected PORT REGISTER PIN [RANGES]")
            port, register, pin = line[:3]
            ranges = {}
            for word in line[3:]:
                name, span = word.split("=")
                first, last = span.split(":")
                ranges[name] = range(int(first), int(last) + 1)
            names = list(ranges)
            for values in itertools.product(*(ranges[name] for name in names)):
                scope = dict(zip(names, values))

                def fill(text):
                    return re.sub(r"\{([^}]*)\}", lambda match: str(eval(match.group(1), {}, scope)), text)

                entries.append((fill(port), fill(register), pin))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--logic", required=True, help="synthesized ECO logic")
    parser.add_argument("--map", required=True, help="port map of the ECO logic")
    parser.add_argument("--prefix", default="patch_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Find the base's registers and the nets on their pins
    base_text = open(arguments.base).read()
    head, body = base_text.split(");", 1)
    body, tail = body.rsplit("endmodule", 1)
    statements = body.split(";")
    registers = {}
    for position, statement in enumerate(statements):
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("wire", "input", "output", "assign"):
            continue
        name = strip(match.group(2))
        pins = {pin: strip(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3))}
        registers.setdefault(name.split("$", 1)[0], []).append((position, name, pins))

    # Read the logic's ports and cells
    logic_text = re.sub(r"/\*.*?\*/", "", open(arguments.logic).read(), flags=re.S)
    logic_head, logic_body = logic_text.split(");", 1)
    logic_body = logic_body.rsplit("endmodule", 1)[0]
    directions = {}
    cells = []
    for statement in logic_body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s*)?(.+)", statement)
        if declaration:
            for name in declaration.group(5).split(","):
                name = strip(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        directions[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    directions[name] = declaration.group(1)
            continue
        if not statement or statement.startswith(("wire", "assign")):
            if statement.startswith("assign"):
                raise SystemExit(f"unexpected assignment in the logic: {statement}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        pins = [(pin, strip(net)) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3))]
        cells.append((match.group(1), strip(match.group(2)), pins))

    # Tie every port bit of the logic to a base net
    net_of = {}
    rewired = {}
    for port, register, pin in read_map(arguments.map):
        if port not in directions:
            raise SystemExit(f"the logic has no port {port}")
        found = registers.get(register, [])
        if len(found) != 1:
            raise SystemExit(f"{len(found)} registers of the base are named {register}")
        position, name, pins = found[0]
        if pin not in pins:
            raise SystemExit(f"register {name} has nothing on pin {pin}")
        if directions[port] == "input":
            net_of[port] = pins[pin]
        else:
            net_of[port] = arguments.prefix + port
            rewired[position] = (pin, pins[pin], net_of[port])
    missing = sorted(set(directions) - set(net_of))
    if missing:
        raise SystemExit(f"ports of the logic without a base net: {' '.join(missing)}")

    # Rewire the registers whose data comes from the logic
    for position, (pin, old, new) in rewired.items():
        statement = statements[position]
        pattern = r"(\.%s\s*\(\s*)(%s)(\s*\))" % (pin, re.escape(escape(old).strip()))
        statement, count = re.subn(pattern, lambda match: match.group(1) + escape(new) + match.group(3), statement)
        if count != 1:
            raise SystemExit(f"pin {pin} of a register could not be rewired")
        statements[position] = statement

    # Write the base with the logic's cells behind it
    new_nets = set()
    lines = []
    for master, name, pins in cells:
        connections = []
        for pin, net in pins:
            if net in net_of:
                target = net_of[net]
            elif net.startswith("1'b"):
                target = net
            else:
                target = arguments.prefix + net
            if target.startswith(arguments.prefix):
                new_nets.add(target)
            connections.append(f".{pin}({escape(target)})")
        lines.append(f"  {master} {escape(arguments.prefix + name)} ({', '.join(connections)});")
    with open(arguments.out, "w") as out:
        out.write(head + ");")
        out.write("\n" + "\n".join(f"  wire {escape(net)};" for net in sorted(new_nets)))
        out.write(";".join(statements))
        out.write("\n" + "\n".join(lines) + "\nendmodule" + tail)
    print(f"eco_splice: {len(cells)} cells of the logic, {len(rewired)} register pins rewired, "
          f"{len(net_of) - len(rewired)} inputs taken from the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
