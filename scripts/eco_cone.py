#!/usr/bin/env python3
"""Cut the new logic of a changed netlist out as a module of its own."""

import argparse
import fnmatch
import re
import sys

from eco_match import read_liberty, read_netlist


# Port name of a boundary net
def port_name(text):
    text = re.sub(r"\$_\w+$", "", text)
    return re.sub(r"\W+", "_", text).strip("_")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


# Turn a Liberty function into a Verilog expression of the pins' nets
def verilog_function(function, net_of):
    text = function
    while "'" in text:
        text = re.sub(r"(\w+|\([^()]*\))\s*'", r"(!\1)", text, count=1)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    constants = {"0": "1'b0", "1": "1'b1"}
    return re.sub(r"\b[A-Za-z_]\w*\b|\b[01]\b",
                  lambda match: constants.get(match.group(0)) or net_of(match.group(0)), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="ECO settings that name the changed registers")
    parser.add_argument("--module", required=True, help="name of the module that is written")
    parser.add_argument("--out", required=True, help="Verilog of the new logic")
    parser.add_argument("--boundary", required=True, help="base connection of each port")
    parser.add_argument("--logic", help="the same module with the gates as expressions, for a new mapping")
    arguments = parser.parse_args()

    # Read the changed registers' patterns, the libraries and both netlists
    with open(arguments.settings) as source:
        found = re.search(r"^set\s+eco_registers\s+\{([^}]*)\}", source.read(), re.M)
    if not found:
        print(f"eco_cone: no eco_registers in {arguments.settings}")
        return 1
    patterns = found.group(1).split()
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    _, base_instances, _ = read_netlist(arguments.base)
    new_inputs, new_instances, _ = read_netlist(arguments.new)
    base_names = {name for _, name, _ in base_instances}
    ports = set(new_inputs)
    print(f"eco_cone: {len(new_instances)} cells in the new netlist, {len(base_instances)} in the base")

    def pin_direction(master, pin):
        return cells[master][1].get(pin, ("", None))[0]

    # Registers and macros hold state; a cell without Liberty is a macro
    def holds_state(master):
        return master not in cells or cells[master][0]

    drivers = {}
    instances = {}
    for master, name, connections in new_instances:
        instances[name] = (master, connections)
        if master not in cells:
            continue
        for pin, net in connections.items():
            if pin_direction(master, pin) == "output":
                drivers[net] = (name, pin)

    # Find the changed registers
    targets = [name for master, name, _ in new_instances
               if master in cells and cells[master][0]
               and any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
    if not targets:
        print(f"eco_cone: no register matches {' '.join(patterns)}")
        return 1
    new_flops = [name for name in targets if name not in base_names]
    print(f"eco_cone: {len(targets)} changed registers, {len(new_flops)} of them new")

    # Walk back from each changed register's data input
    # A register output of the base or a port is a boundary; any other driver
    # is copied with its fan-in.
    boundary = {}
    copied = []
    seen = set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net not in drivers:
            if net not in ports:
                raise SystemExit(f"eco_cone: net {net} has neither a driver nor a port")
            boundary[net] = ("port", net, "")
            return
        cell, pin = drivers[net]
        master = instances[cell][0]
        if holds_state(master):
            if cell in new_flops:
                return
            if cell not in base_names:
                raise SystemExit(f"eco_cone: register {cell} is in neither the base nor the new flops")
            boundary[net] = ("register", cell, pin)
            return
        copied.append(cell)
        for input_pin, input_net in instances[cell][1].items():
            if pin_direction(master, input_pin) == "input":
                visit(input_net)

    outputs = {}
    for cell in targets:
        net = instances[cell][1]["D"]
        visit(net)
        if cell not in new_flops:
            outputs[net] = cell
    for cell in new_flops:
        clock = instances[cell][1]["CLK"]
        if clock not in ports:
            print(f"eco_cone: new register {cell} is clocked by {clock}, which is not a port")
            return 1
        boundary[clock] = ("port", clock, "")
    print(f"eco_cone: {len(copied)} gates copied, {len(boundary)} boundary nets, {len(outputs)} changed data inputs")

    # Name the ports
    names = {}
    lines = []
    for net in sorted(boundary):
        kind, owner, pin = boundary[net]
        name = port_name(owner) + (f"_{pin}" if pin else "")
        if name in names.values():
            print(f"eco_cone: two boundary nets take the port name {name}")
            return 1
        names[net] = name
        lines.append(f"input {name} {kind} {{{owner}}} {pin}".rstrip())
    output_names = {}
    for net in sorted(outputs, key=lambda net: outputs[net]):
        name = port_name(outputs[net]) + "_D"
        output_names[net] = name
        lines.append(f"output {name} register {{{outputs[net]}}} D")
    for cell in new_flops:
        lines.append(f"flop {{{cell}}}")
    with open(arguments.boundary, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Write the module
    # Every port net keeps the port's name inside, and an output that the
    # logic reads too is driven from its inner net.
    def inner(net):
        return names.get(net, verilog_name(net))

    used_nets = set()
    body = []
    for cell in copied + new_flops:
        master, connections = instances[cell]
        pins = []
        for pin, net in connections.items():
            if pin_direction(master, pin) == "output" and net not in seen and net not in outputs:
                continue
            pins.append(f".{pin}({inner(net)})")
            used_nets.add(net)
        body.append(f"  {master} {verilog_name(cell)} ({', '.join(pins)});")
    wires = sorted(net for net in used_nets if net not in names)
    with open(arguments.out, "w") as out:
        port_list = list(names.values()) + list(output_names.values())
        out.write(f"module {arguments.module} ({', '.join(port_list)});\n")
        for net in sorted(names, key=names.get):
            out.write(f"  input {names[net]};\n")
        for net in sorted(output_names, key=output_names.get):
            out.write(f"  output {output_names[net]};\n")
        for net in wires:
            out.write(f"  wire {verilog_name(net)};\n")
        for net in sorted(output_names, key=output_names.get):
            out.write(f"  assign {output_names[net]} = {verilog_name(net)};\n")
        out.write("\n".join(body) + "\nendmodule\n")
    print(f"eco_cone: wrote {arguments.out} and {arguments.boundary}")

    # Write the gates as expressions
    # Each flop keeps its register's name without the cell's tag, and its
    # inverted output is an expression, so that a new mapping keeps polarity.
    if arguments.logic:
        expressions = []
        registers = []
        for cell in copied:
            master, connections = instances[cell]
            for pin, (direction, function) in cells[master][1].items():
                if direction != "output" or pin not in connections or connections[pin] not in seen:
                    continue
                if function is None:
                    raise SystemExit(f"eco_cone: {master}/{pin} has no function")
                text = verilog_function(function, lambda input_pin: inner(connections[input_pin]))
                expressions.append(f"  assign {inner(connections[pin])} = {text};")
        for cell in new_flops:
            master, connections = instances[cell]
            if set(connections) != {"CLK", "D", "QN"}:
                raise SystemExit(f"eco_cone: new register {cell} ({master}) is not a plain flop with QN")
            register = verilog_name(re.sub(r"\$_\w+$", "", cell))
            registers.append(f"  reg {register};")
            expressions.append(f"  always @(posedge {inner(connections['CLK'])}) {register} <= {inner(connections['D'])};")
            expressions.append(f"  assign {inner(connections['QN'])} = ~{register};")
        with open(arguments.logic, "w") as out:
            port_list = list(names.values()) + list(output_names.values())
            out.write(f"module {arguments.module} ({', '.join(port_list)});\n")
            for net in sorted(names, key=names.get):
                out.write(f"  input {names[net]};\n")
            for net in sorted(output_names, key=output_names.get):
                out.write(f"  output {output_names[net]};\n")
            for net in wires:
                out.write(f"  wire {verilog_name(net)};\n")
            out.write("\n".join(registers) + "\n")
            for net in sorted(output_names, key=output_names.get):
                out.write(f"  assign {output_names[net]} = {verilog_name(net)};\n")
            out.write("\n".join(expressions) + "\nendmodule\n")
        print(f"eco_cone: wrote {arguments.logic}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
