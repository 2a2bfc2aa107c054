#!/usr/bin/env python3
"""Copy of a flat netlist without the spare flip-flops that an ECO left unused.

A spare scan flip-flop that the ECO did not take keeps its place in a scan
chain: its data input is tied, and its output reaches, through buffers,
inverters and hold cells alone, only the scan inputs (SI) of other scan
flip-flops or the scan_out bus. With scan_en held at 0, as in the functional
mode and in the proof, every scan flip-flop loads D and reads nothing at SI,
so such a flip-flop cannot change a register or an output: it is unread.

This script checks that claim net by net for every flip-flop whose instance
name still matches the spare pattern, and fails if any of them reaches a pin
other than SI or the scan_out bus. It then writes a copy in which each of
those flip-flops is removed and its output net is driven by a tie-low cell,
so that the proof compares a design whose registers pair one to one.
"""
import argparse
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def parse(text):
    """Statements of the module body: (start, end, cell, name, pins) for each instance."""
    body_start = text.index(");", text.index("module")) + 2
    body_end = text.rindex("endmodule")
    instances = []
    pos = body_start
    for stmt_match in re.finditer(r"[^;]*;", text[body_start:body_end]):
        stmt = stmt_match.group(0)
        start = body_start + stmt_match.start()
        end = body_start + stmt_match.end()
        m = INSTANCE.match(stmt[:-1])
        if m and m.group(1) not in ("input", "output", "wire", "inout", "assign"):
            pins = {p: n for p, n in PIN.findall(m.group(3))}
            instances.append((start, end, m.group(1), m.group(2).strip(), pins))
        pos = end
    return instances


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--pattern", default=r"^spare_c\d+_SDFH\w*_\d+$",
                    help="instance names of spare flip-flops that no register took")
    ap.add_argument("--expect", type=int, help="number of flip-flops that must be dropped")
    args = ap.parse_args()

    text = open(args.netlist).read()
    instances = parse(text)
    if not instances:
        sys.exit(f"{args.netlist}: no instances read")
    loads = {}
    for inst in instances:
        _, _, cell, name, pins = inst
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads.setdefault(net, []).append((cell, name, pin, inst))
    pattern = re.compile(args.pattern)
    spares = [i for i in instances if pattern.match(i[3])]
    failures = []
    for _, _, cell, name, pins in spares:
        if not SCAN_FLOP.match(cell):
            failures.append(f"{name}: cell {cell} is not a scan flip-flop")
            continue
        out = pins.get("QN") or pins.get("Q")
        if not out:
            failures.append(f"{name}: no output net")
            continue
        frontier, seen, ends = [out], set(), []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"^scan_out(\[\d+\])?$", net):
                ends.append("scan_out")
            for lcell, lname, lpin, linst in loads.get(net, []):
                if PASS_THROUGH.match(lcell):
                    frontier.append(linst[4].get("Y"))
                elif SCAN_FLOP.match(lcell) and lpin == "SI":
                    ends.append(f"{lname}/SI")
                else:
                    failures.append(f"{name}: output reaches {lname}/{lpin} ({lcell})")
        if not ends:
            failures.append(f"{name}: output reaches no scan input")
    if failures:
        print("\n".join(failures))
        sys.exit(f"{len(failures)} spare flip-flops cannot be dropped: a functional pin reads them")
    if args.expect is not None and len(spares) != args.expect:
        sys.exit(f"{len(spares)} unused spare flip-flops found, {args.expect} expected")

    pieces, last = [], 0
    for k, (start, end, cell, name, pins) in enumerate(sorted(spares)):
        out = pins.get("QN") or pins.get("Q")
        pieces.append(text[last:start])
        pieces.append(f"\n TIELOx1_ASAP7_75t_R unused_spare_tie_{k} (.L({out}));")
        last = end
    pieces.append(text[last:])
    open(args.out, "w").write("".join(pieces))
    print(f"drop_unused_spares: {len(spares)} unused spare flip-flops dropped, each reaching only scan inputs")


if __name__ == "__main__":
    main()
