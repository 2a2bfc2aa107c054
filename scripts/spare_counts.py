#!/usr/bin/env python3
"""Count the spare cells that a mapped ECO takes, by type, class and cluster."""

import argparse
import math
import re
import sys

from eco_match import read_netlist


# Read the spare classes of the ECO settings
def read_classes(path):
    with open(path) as source:
        text = source.read()
    block = re.search(r"set\s+spare_classes\s+\{(.*?)\n\}", text, re.S)
    if not block:
        raise SystemExit(f"spare_counts: no spare_classes in {path}")
    classes = {}
    for name, types in re.findall(r"^\s*(\w+)\s+\{([^}]*)\}", block.group(1), re.M):
        for cell_type in types.split():
            classes[cell_type] = name
    return classes, re.findall(r"^\s*(\w+)\s+\{", block.group(1), re.M)


# Read the centre of each cluster's registers from a DEF
def cluster_centres(path, register_cluster):
    points = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1).replace("\\", "") in register_cluster:
                cluster = register_cluster[match.group(1).replace("\\", "")]
                points.setdefault(cluster, []).append((int(match.group(2)), int(match.group(3))))
    return {cluster: (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
            for cluster, spots in points.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="mapped ECO logic")
    parser.add_argument("--boundary", required=True, help="base connection of each port")
    parser.add_argument("--settings", required=True, help="ECO settings with spare_classes")
    parser.add_argument("--def", dest="def_file", required=True, help="base layout, for the clusters' places")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    classes, class_order = read_classes(arguments.settings)
    with open(arguments.settings) as source:
        found = re.search(r"^set\s+spare_cluster_pattern\s+\{([^}]*)\}", source.read(), re.M)
    if not found:
        raise SystemExit(f"spare_counts: no spare_cluster_pattern in {arguments.settings}")
    register_pattern = found.group(1)
    _, instances, aliases = read_netlist(arguments.netlist)

    # Cluster of each output port and its register
    port_cluster = {}
    register_cluster = {}
    with open(arguments.boundary) as source:
        for line in source:
            words = line.split(None, 3)
            if words and words[0] == "output":
                register = words[3].rsplit(None, 1)[0].strip("{}")
                found = re.match(register_pattern, register)
                if not found:
                    raise SystemExit(f"spare_counts: register {register} names no cluster")
                port_cluster[words[1]] = int(found.group(1))
                register_cluster[register] = int(found.group(1))
    alias_of = {right: left for left, right in aliases}

    # Walk forward from each cell to the registers that its output reaches
    # A flop's data input counts as shared logic, since the new flops serve
    # every subcarrier.
    readers = {}
    outputs = {}
    masters = {}
    for master, name, connections in instances:
        masters[name] = master
        for pin, net in connections.items():
            if pin in ("Y", "QN"):
                outputs[name] = net
            elif pin not in ("SE", "SI", "CLK"):
                readers.setdefault(net, []).append(name)
    reach = {}

    def reached(name):
        if masters[name].startswith("SDFH"):
            return {"shared"}
        if name in reach:
            return reach[name]
        reach[name] = set()
        net = outputs[name]
        found = {port_cluster[port] for port in (net, alias_of.get(net)) if port in port_cluster}
        for reader in readers.get(net, []):
            found |= {"shared"} if masters[reader].startswith("SDFH") else reached(reader)
        reach[name] = found
        return found

    def cluster_of(name):
        found = reached(name)
        return next(iter(found)) if len(found) == 1 and "shared" not in found else None

    centres = cluster_centres(arguments.def_file, register_cluster)
    if sorted(centres) != [0, 1, 2, 3]:
        raise SystemExit(f"spare_counts: registers placed for clusters {sorted(centres)} only")

    # Put the shared logic in the cluster nearest its loads
    loads = {cluster: 0 for cluster in centres}
    for name in masters:
        if cluster_of(name) is not None:
            continue
        for reader in readers.get(outputs[name], []):
            if cluster_of(reader) is not None:
                loads[cluster_of(reader)] += 1

    def load_distance(cluster):
        x, y = centres[cluster]
        return sum(count * (abs(x - centres[other][0]) + abs(y - centres[other][1])) for other, count in loads.items())

    shared = min(centres, key=load_distance)
    print("spare_counts: loads of the shared logic by cluster " + " ".join(f"c{cluster} {count}" for cluster, count in loads.items()))

    # Count by type and cluster
    counts = {}
    for master, name, _ in instances:
        cell_type = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if cell_type not in classes:
            raise SystemExit(f"spare_counts: {name} is a {master}, not a spare type")
        cluster = cluster_of(name)
        cluster = shared if cluster is None else cluster
        counts.setdefault(cell_type, [0, 0, 0, 0])[cluster] += 1

    # Write the tables
    types = [cell_type for cell_type in classes]
    lines = [f"{'type':<10} {'class':<9} {'all':>4} {'c0':>4} {'c1':>4} {'c2':>4} {'c3':>4}"]
    for cell_type in types:
        row = counts.get(cell_type, [0, 0, 0, 0])
        lines.append(f"{cell_type:<10} {classes[cell_type]:<9} {sum(row):>4} " + " ".join(f"{count:>4}" for count in row))
    total = [sum(counts.get(cell_type, [0] * 4)[cluster] for cell_type in types) for cluster in range(4)]
    lines.append(f"{'all':<10} {'':<9} {sum(total):>4} " + " ".join(f"{count:>4}" for count in total))
    lines.append("")
    lines.append(f"{'class':<9} {'all':>4} {'c0':>4} {'c1':>4} {'c2':>4} {'c3':>4} {'pool':>5} {'per_cluster':>12}")
    for name in class_order:
        row = [sum(counts.get(cell_type, [0] * 4)[cluster] for cell_type in types if classes[cell_type] == name)
               for cluster in range(4)]
        pool = 2 * sum(row)
        lines.append(f"{name:<9} {sum(row):>4} " + " ".join(f"{count:>4}" for count in row)
                     + f" {pool:>5} {math.ceil(pool / 4):>12}")
    lines.append("")
    lines.append(f"shared logic and new flops in cluster {shared}; cluster centres (um): "
                 + ", ".join(f"c{cluster} {x / 1000:.1f} {y / 1000:.1f}" for cluster, (x, y) in sorted(centres.items())))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
