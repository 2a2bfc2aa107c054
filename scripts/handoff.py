# Hand-off files and manifest

import datetime
import hashlib
import os
import shutil
import subprocess
import sys


def rows(variable, columns):
    table = []
    for line in os.environ[variable].splitlines():
        if line.strip():
            fields = line.split(None, columns - 1)
            if len(fields) < columns:
                sys.exit(f"handoff: unreadable row in {variable}: {line}")
            table.append(fields)
    if not table:
        sys.exit(f"handoff: {variable} is empty")
    return table


files = rows("HANDOFF_TABLE", 3)
netlists = rows("HANDOFF_NETLIST_TABLE", 4)
command = sys.argv[1]


def usable(path):
    return os.path.isfile(path) and os.path.getsize(path) > 0


# Check every source
# Parasitics must be newer than the DEF of their level, or they belong to an
# older layout.
if command == "check":
    problems = []
    for destination, source, maker in files:
        if not usable(source):
            problems.append(f"handoff: missing or empty {source} (for {destination}), made by: {maker}")
    for folder, _, layout, lefs in netlists:
        for path in [layout] + lefs.split():
            if not usable(path):
                problems.append(f"handoff: missing or empty {path}, needed for the netlists of {folder}")
    layouts = {os.path.dirname(destination): source for destination, source, _ in files if destination.endswith(".def")}
    for destination, source, maker in files:
        layout = layouts.get(os.path.dirname(destination))
        if destination.endswith(".spef") and usable(source) and layout and usable(layout):
            if os.path.getmtime(source) < os.path.getmtime(layout):
                problems.append(f"handoff: {source} is older than {layout}; rerun: {maker}")
    for problem in problems:
        print(problem)
    if problems:
        sys.exit(f"handoff: {len(problems)} inputs missing or out of date")
    print(f"handoff: all {len(files)} files and {len(netlists)} layouts present")

# Copy the listed files
elif command == "copy":
    folder = sys.argv[2]
    for destination, source, _ in files:
        target = os.path.join(folder, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
    print(f"handoff: copied {len(files)} files into {folder}")

# Write the manifest
# Every listed file must be there and not empty, and nothing else may be, apart
# from the logs of the netlist sessions.
elif command == "manifest":
    folder = sys.argv[2]
    entries = [(destination, source) for destination, source, _ in files]
    for netlist_folder, level, layout, _ in netlists:
        entries.append((f"{netlist_folder}/{level}.v", f"written from {layout} without physical-only cells"))
        entries.append((f"{netlist_folder}/{level}.physical.v", f"written from {layout} with physical-only cells and supply pins"))
    expected = {destination for destination, _ in entries}
    found = set()
    for root, directories, names in os.walk(folder):
        directories[:] = [name for name in directories if os.path.join(root, name) != os.path.join(folder, "logs")]
        found |= {os.path.relpath(os.path.join(root, name), folder) for name in names}
    found.discard("MANIFEST.txt")
    problems = [f"handoff: {name} is missing or empty" for name in sorted(expected) if not usable(os.path.join(folder, name))]
    problems += [f"handoff: {name} is not on the list" for name in sorted(found - expected)]
    if problems:
        print("\n".join(problems))
        sys.exit(1)

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.splitlines()
    lines = [
        "Hand-off of jcpr, base and pilot revisions",
        f"commit {commit}",
        f"working tree {'clean' if not changes else f'with {len(changes)} uncommitted changes'}",
    ]
    lines += [f"  {change}" for change in changes]
    lines += [f"written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC", ""]
    lines.append(f"{'sha256':64}  {'bytes':>10}  file  source")
    for destination, source in entries:
        path = os.path.join(folder, destination)
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {os.path.getsize(path):>10}  {destination}  {source}")
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"handoff: {folder}/MANIFEST.txt lists {len(entries)} files, commit {commit[:12]}, "
          f"working tree {'clean' if not changes else 'not clean'}")

else:
    sys.exit(f"handoff: unknown step {command}")
