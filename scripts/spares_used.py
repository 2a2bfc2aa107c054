# Spares used by a metal-only ECO

import argparse
import os
import re
import sys

SHOWN = 5
TIE_CELL = re.compile(r"spare_c\d+_tie_\d+$")
CHANGE_COUNTS = ("cells_added", "cells_removed", "cells_moved", "cells_resized")
CHANGE_RECORDS = ("added", "removed", "moved", "resized")

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=int, required=True)
parser.add_argument("base_layout")
parser.add_argument("pilot_layout")
parser.add_argument("spares")
parser.add_argument("changes")
arguments = parser.parse_args()

failures = []


def fail(message, names=()):
    for name in list(names)[:SHOWN]:
        print(f"  {name}")
    print(f"FAIL spares_used: {message}")
    failures.append(message)


def listed_names(path):
    return [line.split()[0] for line in open(path) if line.strip() and not line.lstrip().startswith("#")]


# Cells and the spares' connections of one DEF
# A cell is its master, location and orientation. Only the regular nets'
# connections are kept, for the cells named spare_*.
def read_layout(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return None
    cells = {}
    connections = {}
    declared = None
    section = None
    statement = ""
    net = None
    header = ended = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section, declared = "cells", int(words[1])
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END":
                if len(words) > 1 and words[1] == "DESIGN":
                    ended = True
                section = None
                continue

            # Take each cell statement whole
            if section == "cells":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                found = re.match(r"\s*- (\S+) (\S+)", statement)
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if found:
                    name, master = found.groups()
                    cells[name] = (master,) + (placed.groups() if placed else ("unplaced",))
                statement = ""

            # Take the connections ahead of a net's first option
            elif section == "nets":
                if words[0] == "-":
                    net, header = words[1], True
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif header and words[0] == "(":
                    text = line
                else:
                    header = False
                    continue
                for cut in (" +", ";"):
                    if cut in text:
                        text = text[:text.index(cut)]
                        header = False
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if instance.startswith("spare_"):
                        connections.setdefault(instance, set()).add((pin, net))
    if not ended or declared != len(cells):
        return None
    return cells, connections


layouts = {}
for side, path in (("base", arguments.base_layout), ("pilot", arguments.pilot_layout)):
    print(f"spares: reading {path}")
    layouts[side] = read_layout(path)
    if layouts[side] is None:
        fail(f"could not read the {side} layout {path}")
for side, path in (("spares", arguments.spares), ("changes", arguments.changes)):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty ECO record {path}")
if failures:
    sys.exit(1)

base_cells, base_connections = layouts["base"]
pilot_cells, pilot_connections = layouts["pilot"]
print(f"spares: {len(base_cells)} cells in the base, {len(pilot_cells)} in the pilot")

# Compare the cell lists
added = sorted(pilot_cells.keys() - base_cells.keys())
removed = sorted(base_cells.keys() - pilot_cells.keys())
kept = base_cells.keys() & pilot_cells.keys()
moved = sorted(name for name in kept if base_cells[name][1:] != pilot_cells[name][1:])
resized = sorted(name for name in kept if base_cells[name][0] != pilot_cells[name][0])
if added or removed or moved or resized:
    fail(f"cells differ: {len(added)} added, {len(removed)} removed, {len(moved)} moved, {len(resized)} resized",
         [f"added {name}" for name in added] + [f"removed {name}" for name in removed]
         + [f"moved {name}" for name in moved] + [f"resized {name}" for name in resized])

# Check the ECO's change record
for line in open(arguments.changes):
    words = line.split()
    if len(words) >= 2 and words[0] in CHANGE_COUNTS and words[1] != "0":
        fail(f"{arguments.changes} records {words[0]} {words[1]}")
    elif words and words[0] in CHANGE_RECORDS:
        fail(f"{arguments.changes} records {line.strip()}")

# Spares that the ECO lists and spares that it connected anew
listed = listed_names(arguments.spares)
if not listed:
    fail(f"no spare named in {arguments.spares}")
doubled = sorted({name for name in listed if listed.count(name) > 1})
if doubled:
    fail(f"{len(doubled)} spares listed more than once", doubled)

# A tie cell is no spare that the ECO takes, though its net can be opened once
# every spare input on it is used.
rewired = sorted(name for name in pilot_connections.keys() | base_connections.keys()
                 if pilot_connections.get(name, set()) != base_connections.get(name, set())
                 and not TIE_CELL.match(name))
used = sorted(set(listed) | set(rewired))
print(f"spares: {len(set(listed))} listed in {arguments.spares}, {len(rewired)} connected anew in the pilot")

not_spares = [name for name in used if not name.startswith("spare_")]
if not_spares:
    fail(f"{len(not_spares)} used cells are not spares: {', '.join(not_spares[:SHOWN])}")
absent = [name for name in listed if name not in pilot_cells]
if absent:
    fail(f"{len(absent)} listed spares are not in the pilot layout", absent)
unlisted = [name for name in rewired if name not in listed]
if unlisted:
    fail(f"{len(unlisted)} spares connected anew are not listed", unlisted)

# A used port buffer keeps its own pins and only gains loads
idle = sorted(name for name in set(listed) if name in pilot_cells and name not in rewired)
if idle:
    print(f"spares: {len(idle)} listed spares keep their own connections: {', '.join(idle[:SHOWN])}")
if len(used) > arguments.limit:
    fail(f"{len(used)} spares used, more than {arguments.limit}")

for line in open(arguments.changes):
    words = line.split()
    if len(words) == 2 and words[0] in ("spares_used", "spares_used_all") and words[1] != str(len(used)):
        fail(f"{arguments.changes} records {words[1]} spares used, against {len(used)}")

if failures:
    sys.exit(1)
print(f"PASS spares_used: {len(used)} spares used (at most {arguments.limit}), all named spare_*, "
      f"{len(base_cells)} cells kept (0 added, removed, moved or resized)")
