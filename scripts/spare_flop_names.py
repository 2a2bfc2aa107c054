#!/usr/bin/env python3
"""Name the spare flops of an ECO netlist after the registers they hold."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the ECO layout")
    parser.add_argument("--boundary", required=True, help="boundary of the ECO logic, with its new flops")
    parser.add_argument("--spares", required=True, help="spares that the ECO used, with their roles")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Register name of each new flop, as synthesis wrote it
    registers = {}
    with open(arguments.boundary) as source:
        for line in source:
            if line.startswith("flop "):
                name = line.split(None, 1)[1].strip().strip("{}")
                registers[re.sub(r"\$_\w+$", "", name)] = name

    # Rename the spare that holds each register
    with open(arguments.netlist) as source:
        text = source.read()
    renamed = 0
    with open(arguments.spares) as source:
        for line in source:
            words = line.split()
            if len(words) < 4 or words[2] != "flop":
                continue
            register = registers.get(re.sub(r"\$_\w+$", "", words[3]))
            if register is None:
                print(f"spare_flop_names: {words[3]} is no new flop of the boundary")
                return 1
            text, count = re.subn(r"(\w+_ASAP7_75t_\w+\s+)" + re.escape(words[0]) + r"(\s*\()",
                                  lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
            if count != 1:
                print(f"spare_flop_names: spare {words[0]} found {count} times in {arguments.netlist}")
                return 1
            renamed += 1
    if renamed != len(registers):
        print(f"spare_flop_names: {renamed} spares hold the {len(registers)} new flops")
        return 1
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"spare_flop_names: {renamed} spare flops named after their registers in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
