#!/usr/bin/env python3
"""Netlist of a metal-only ECO before layout: the base's synthesis with the
mapped ECO logic spliced in.

The base's synthesized netlist keeps every gate; the mapped logic's cells are
added under the names of the spares that the ECO gave them, its inputs read
the base's register outputs and ports named by the boundary, and its outputs
take the place of the data inputs of the registers that they feed. This is
the netlist that the layout of the ECO is made from, gate for gate, as the
base's layout is made from the base's synthesis.
"""

import argparse
import re
import sys


def strip(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def escape(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name) or re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name) or name.startswith("1'b"):
        return name
    return f"\\{name} "


PIN = r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)"


def fail(message):
    print(f"spare_synth_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--logic", required=True, help="the ECO logic mapped onto spare types")
    parser.add_argument("--boundary", required=True, help="the logic's ports and the base's registers and ports")
    parser.add_argument("--spares", required=True, help="the ECO's record of spares and the cells they hold")
    parser.add_argument("--prefix", default="pilot_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Registers of the base and the nets on their pins
    base_text = open(arguments.base).read()
    head, body = base_text.split(");", 1)
    body, tail = body.rsplit("endmodule", 1)
    statements = body.split(";")
    registers = {}
    for position, statement in enumerate(statements):
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("wire", "input", "output", "assign"):
            continue
        pins = {pin: strip(net) for pin, net in re.findall(PIN, match.group(3))}
        registers[strip(match.group(2))] = (position, pins)
    ports = set()
    for declaration in re.finditer(r"\b(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in declaration.group(5).split(","):
            name = strip(name)
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)

    # Ports and cells of the logic
    logic_text = re.sub(r"/\*.*?\*/", "", open(arguments.logic).read(), flags=re.S)
    logic_body = logic_text.split(");", 1)[1].rsplit("endmodule", 1)[0]
    directions = {}
    cells = []
    for statement in logic_body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output)\s+(\[\d+:\d+\]\s*)?(.+)", statement)
        if declaration:
            if declaration.group(2):
                fail(f"bus port in the logic: {statement}")
            for name in declaration.group(3).split(","):
                directions[strip(name)] = declaration.group(1)
            continue
        if not statement or statement.startswith("wire"):
            continue
        if statement.startswith("assign"):
            fail(f"unexpected assignment in the logic: {statement}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"cannot read a statement of the logic: {statement[:80]}")
        cells.append((match.group(1), strip(match.group(2)), re.findall(PIN, match.group(3))))

    # The spare that holds each cell
    spare_of = {}
    for line in open(arguments.spares):
        words = line.split(None, 3)
        if len(words) == 4 and words[2] in ("gate", "flop"):
            spare_of[strip(words[3])] = words[0]
    unplaced = [name for _, name, _ in cells if name not in spare_of]
    if unplaced:
        fail(f"{len(unplaced)} cells of the logic hold no spare: {' '.join(unplaced[:5])}")

    # Tie each port of the logic to the base
    net_of = {}
    rewired = {}
    for line in open(arguments.boundary):
        if line.startswith("flop "):
            # The new registers of the reference, which the logic holds itself
            continue
        match = re.match(r"^(input|output)\s+(\S+)\s+(register|port)\s+\{([^}]*)\}(?:\s+(\S+))?\s*$", line)
        if not match:
            if line.strip():
                fail(f"cannot read the boundary line: {line.strip()}")
            continue
        direction, port, kind, owner, pin = match.groups()
        if directions.get(port) != direction:
            fail(f"the logic has no {direction} {port}")
        if kind == "port":
            if owner not in ports:
                fail(f"the base has no port {owner}")
            net_of[port] = owner
            continue
        if owner not in registers:
            fail(f"the base has no register {owner}")
        position, pins = registers[owner]
        if not pins.get(pin):
            fail(f"register {owner} has nothing on pin {pin}")
        if direction == "input":
            net_of[port] = pins[pin]
        else:
            net_of[port] = arguments.prefix + port
            rewired[position] = (pin, pins[pin], net_of[port])
    missing = sorted(set(directions) - set(net_of))
    if missing:
        fail(f"ports of the logic without a base net: {' '.join(missing)}")

    # Feed the registers from the logic
    for position, (pin, old, new) in rewired.items():
        statement = statements[position]
        pattern = r"(\.%s\s*\(\s*)(%s)(\s*\))" % (pin, re.escape(escape(old).strip()))
        statement, count = re.subn(pattern, lambda match: match.group(1) + escape(new) + match.group(3), statement)
        if count != 1:
            fail(f"pin {pin} of a register could not be rewired")
        statements[position] = statement

    # Write the base with the logic's cells behind it
    new_nets = {net for net in net_of.values() if net.startswith(arguments.prefix)}
    lines = []
    for master, name, pins in cells:
        connections = []
        for pin, net in pins:
            net = strip(net)
            if net in net_of:
                target = net_of[net]
            elif net.startswith("1'b") or net == "":
                target = net
            else:
                target = arguments.prefix + net
                new_nets.add(target)
            connections.append(f".{pin}({escape(target)})")
        lines.append(f"  {master} {escape(spare_of[name])} ({', '.join(connections)});")
    with open(arguments.out, "w") as out:
        out.write("// Generated by scripts/spare_synth_netlist.py: the base's synthesis with the ECO logic spliced in\n")
        out.write(head + ");")
        out.write("\n" + "\n".join(f"  wire {escape(net)};" for net in sorted(new_nets)))
        out.write(";".join(statements))
        out.write("\n" + "\n".join(lines) + "\nendmodule" + tail)
    print(f"spare_synth_netlist: {len(cells)} cells of the logic on their spares, {len(rewired)} register pins "
          f"rewired, {len(net_of) - len(rewired)} inputs taken from the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
