#!/usr/bin/env python3
"""Match the nets of a changed netlist to nets of the routed base layout."""

import argparse
import gzip
import fnmatch
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# Read cell functions from Liberty
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth > 0:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        body = text[start:position]
        sequential = re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body) is not None
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            depth = 1
            pin_end = pin_start
            while depth > 0:
                brace = re.compile(r"[{}]").search(body, pin_end)
                depth += 1 if brace.group(0) == "{" else -1
                pin_end = brace.end()
            pin_body = body[pin_start:pin_end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        cells[name] = (sequential, pins)


# Turn a Liberty function into a Python expression
def python_function(function):
    text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    while "'" in text:
        text = re.sub(r"(\w+|\([^()]*\))\s*'", r"(~\1)", text, count=1)
    text = re.sub(r"\b1\b", "MASK", text)
    return compile(text.strip(), function, "eval")



# Turn a Liberty function into an SMT-LIB term
def smt_function(function, operand):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*+^&|()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = sum_term()
            take()
        elif token == "0":
            term = "false"
        elif token == "1":
            term = "true"
        else:
            term = operand(token)
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def product_term():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def xor_term():
        term = product_term()
        while peek() == "^":
            take()
            term = f"(xor {term} {product_term()})"
        return term

    def sum_term():
        terms = [xor_term()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return sum_term()

# Read a flat gate-level netlist
def strip(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    aliases = []
    inputs = []
    body = text.split(");", 1)[1]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        if words[0] in ("wire", "output"):
            continue
        if words[0] == "input":
            declaration = re.match(r"input\s+(\[(\d+):(\d+)\]\s*)?(.+)", statement)
            for name in declaration.group(4).split(","):
                name = strip(name)
                if declaration.group(1):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.append(f"{name}[{bit}]")
                else:
                    inputs.append(name)
            continue
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((strip(left), strip(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            net = strip(net)
            if net:
                connections[pin] = net
        instances.append((match.group(1), strip(match.group(2)), connections))
    return inputs, instances, aliases


# Give every net a signature from random values at the registers and ports
def signatures(inputs, instances, aliases, cells, seed_of):
    value = {"1'b0": 0, "1'b1": MASK}
    drivers = {}
    sources = {}
    for master, name, connections in instances:
        sequential, pins = cells.get(master, (True, {}))
        for pin, net in connections.items():
            if pins.get(pin, ("output", None))[0] != "output" and master in cells:
                continue
            if master not in cells and pin not in ("QN", "Q", "Y", "GCLK") and not pin.startswith(("rd_out", "Q")):
                continue
            if sequential or pins.get(pin, ("", None))[1] is None:
                value[net] = seed_of(f"{name}/{pin}")
                sources[net] = f"{name}/{pin}"
            else:
                drivers[net] = (master, connections, pins[pin][1])
    for name in inputs:
        value[name] = seed_of(name)
        sources[name] = name
    alias_of = dict(aliases)
    compiled = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current in alias_of:
                source = alias_of[current]
                if source in value:
                    value[current] = value[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in drivers:
                value[current] = seed_of("undriven/" + current)
                sources[current] = "undriven/" + current
                stack.pop()
                continue
            master, connections, function = drivers[current]
            missing = [connections[pin] for pin in re.findall(r"[A-Za-z_]\w*", function)
                       if pin in connections and connections[pin] not in value]
            if missing:
                stack.extend(missing)
                continue
            key = (master, function)
            if key not in compiled:
                compiled[key] = python_function(function)
            scope = {"MASK": MASK}
            for pin in re.findall(r"[A-Za-z_]\w*", function):
                scope[pin] = value.get(connections.get(pin, ""), 0)
            value[current] = eval(compiled[key], {}, scope) & MASK
            stack.pop()

    for net in list(drivers) + [left for left, _ in aliases]:
        evaluate(net)
    return value, drivers, sources, alias_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the changed registers")
    parser.add_argument("--out", required=True, help="map of new nets to base nets")
    arguments = parser.parse_args()

    # Read the libraries and both netlists
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    print(f"eco_match: {len(cells)} cells in {len(arguments.liberty)} libraries")
    seeds = {}

    def seed_of(name):
        if name not in seeds:
            seeds[name] = random.Random(name).getrandbits(WIDTH)
        return seeds[name]

    base = read_netlist(arguments.base)
    new = read_netlist(arguments.new)
    for label, netlist in (("base", base), ("new", new)):
        unknown = sorted({master for master, _, _ in netlist[1] if master not in cells})
        print(f"eco_match: {label} netlist, {len(netlist[1])} cells, black boxes: {' '.join(unknown) or 'none'}")

    # Simulate both on the same values
    base_values, base_drivers, base_sources, base_aliases = signatures(*base, cells, seed_of)
    new_values, new_drivers, new_sources, new_aliases = signatures(*new, cells, seed_of)

    # Index the base's nets by signature, preferring a net not driven by a buffer
    def rank(net):
        master = base_drivers[net][0] if net in base_drivers else ""
        return (1 if master.startswith(("BUF", "HB")) else 0, net)

    index = {}
    for net in sorted(base_values, key=rank):
        if net.startswith("1'b") or base_values[net] in (0, MASK):
            continue
        index.setdefault(base_values[net], net)

    # Prove a candidate pair equal with an SMT solver
    def cone_terms(net, prefix, values, drivers, sources, aliases, lines, named):
        stack = [net]
        while stack:
            current = stack[-1]
            while current in aliases and current not in drivers and current not in sources:
                current = aliases[current]
            if current in named:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                named[current] = "false" if current == "1'b0" else "true"
                stack.pop()
                continue
            if current in sources:
                key = "|s:" + sources[current].replace("|", "/") + "|"
                lines.setdefault(key, f"(declare-const {key} Bool)")
                named[current] = key
                stack.pop()
                continue
            master, connections, function = drivers[current]
            inputs = [connections[pin] for pin in re.findall(r"[A-Za-z_]\w*", function) if pin in connections]
            missing = []
            for input_net in inputs:
                resolved = input_net
                while resolved in aliases and resolved not in drivers and resolved not in sources:
                    resolved = aliases[resolved]
                if resolved not in named:
                    missing.append(resolved)
            if missing:
                stack.extend(missing)
                continue

            def operand(pin):
                resolved = connections[pin]
                while resolved in aliases and resolved not in drivers and resolved not in sources:
                    resolved = aliases[resolved]
                return named[resolved]

            name = f"|{prefix}:{current.replace('|', '/')}|"
            lines[name] = f"(define-fun {name} () Bool {smt_function(function, operand)})"
            named[current] = name
            if stack[-1] == current or stack[-1] in aliases:
                stack.pop()
            else:
                stack.pop()
        return named[net if net in named else aliases.get(net, net)]

    def proven(new_net, base_net):
        lines = {}
        new_term = cone_terms(new_net, "n", new_values, new_drivers, new_sources, new_aliases, lines, {})
        base_term = cone_terms(base_net, "b", base_values, base_drivers, base_sources, base_aliases, lines, {})
        script = "\n".join(list(lines.values()) + [f"(assert (not (= {new_term} {base_term})))", "(check-sat)"])
        result = subprocess.run(["z3", "-in", "-T:60"], input=script, capture_output=True, text=True)
        return result.stdout.strip() == "unsat"

    # Walk back from each changed register's data input
    # A net whose candidate is proven equal is taken from the base; any other
    # gate is copied, and the walk goes on through its inputs.
    targets = []
    for master, name, connections in new[1]:
        if cells.get(master, (False, {}))[0] and any(fnmatch.fnmatch(name, pattern) for pattern in arguments.registers):
            targets.append(connections)
    if not targets:
        print(f"eco_match: no register matches {' '.join(arguments.registers)}")
        return 1
    reused = {}
    copied = set()
    rejected = 0
    stack = [connections[pin] for connections in targets for pin in connections if pin not in ("CLK", "QN", "Q", "SI", "SE")]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        while net in new_aliases and net not in new_drivers and net not in new_sources:
            net = new_aliases[net]
        if net not in new_drivers:
            continue
        candidate = index.get(new_values[net])
        if candidate is not None:
            if proven(net, candidate):
                reused[net] = candidate
                continue
            rejected += 1
        master, connections, function = new_drivers[net]
        copied.add(net)
        for pin in re.findall(r"[A-Za-z_]\w*", function):
            if pin in connections:
                stack.append(connections[pin])
    with open(arguments.out, "w") as out:
        for net in sorted(reused):
            out.write(f"{net} {reused[net]}\n")
    print(f"eco_match: {len(targets)} changed registers, {len(reused)} nets taken from the base, "
          f"{len(copied)} gate outputs to copy, {rejected} candidates not proven")
    return 0


if __name__ == "__main__":
    sys.exit(main())
