#!/usr/bin/env python3
"""Copy of a netlist with one gate of the ECO's mapped logic turned into another type.

The gate is the spare cell named, or else the first spare cell of type FROM,
whose output drives a net of the mapped logic (its name starts with the
ECO's prefix). With --base-logic, the gate is the instance named, or the
first gate of type FROM that reads the register named by --reads (directly
or through one inverter or buffer), in any logic of the netlist. It becomes
type TO,
which must have the same pins, so that the copy differs from the original in
one function and in nothing else.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--from-cell", default="NAND2x1_ASAP7_75t_R")
    parser.add_argument("--to-cell", default="NOR2x1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="pilot__")
    parser.add_argument("--instance", help="the spare cell to change; the first of type FROM if not given")
    parser.add_argument("--base-logic", action="store_true",
                        help="change the instance named, which need not be a spare cell of the mapped logic")
    parser.add_argument("--reads", help="with --base-logic, the register whose output the gate reads, by its RTL name")
    args = parser.parse_args()
    if args.base_logic and not (args.instance or args.reads):
        sys.exit("--base-logic needs --instance or --reads")

    text = open(args.netlist).read()

    # Find the gate that reads the register
    if args.base_logic and args.reads:
        args.instance = reader_of(text, args.reads, args.from_cell)
        print(f"swap_mapped_gate: {args.instance} is the first {args.from_cell} that reads {args.reads}")
    name = re.escape(args.instance) if args.base_logic else r"spare_c\d+_\w+"
    instance = re.compile(r"^ " + re.escape(args.from_cell) + r" (" + name + r") \(([^;]*)\);", re.M)
    for match in instance.finditer(text):
        output = re.search(r"\.Y\(([^()]*)\)", match.group(2))
        if args.instance and match.group(1) != args.instance:
            continue
        if output and (args.base_logic or output.group(1).startswith(args.prefix)):
            start = match.start() + 1
            changed = text[:start] + args.to_cell + text[start + len(args.from_cell):]
            open(args.out, "w").write(changed)
            print(f"swap_mapped_gate: {match.group(1)} ({output.group(1)}) turned from {args.from_cell} into {args.to_cell}")
            return
    sys.exit(f"no {args.from_cell} of the mapped logic in {args.netlist}")


def reader_of(text, register, cell):
    cells = {}
    for match in re.finditer(r"^ (\S+) (\S+)\s+\(([^;]*)\);", text, re.M):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    registers = [name for name in cells if name == register or name.startswith(register + "$")]
    if len(registers) != 1:
        sys.exit(f"{len(registers)} registers named {register} in the netlist")
    outputs = {"Q", "QN", "Y", "CON", "SN"}
    register_pins = cells[registers[0]][1]
    nets = {register_pins[pin] for pin in ("Q", "QN") if pin in register_pins}
    for master, pins in cells.values():
        if master.startswith(("INV", "BUF")) and pins.get("A") in nets:
            nets.add(pins["Y"])
    for name, (master, pins) in cells.items():
        if master == cell and any(net in nets for pin, net in pins.items() if pin not in outputs):
            return name
    sys.exit(f"no {cell} reads {register}")


if __name__ == "__main__":
    main()
