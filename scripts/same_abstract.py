#!/usr/bin/env python3
# Abstract comparison, pins in any order

import re
import sys

PIN = re.compile(r"  PIN (\S+)\n.*?\n  END \1\n", re.S)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL same_abstract: cannot read {path}: {error}")
    pins = {match.group(1): match.group(0) for match in PIN.finditer(text)}
    if not pins:
        sys.exit(f"FAIL same_abstract: no pin in {path}")
    return pins, PIN.sub("", text)


# Compare pins by name and the rest as text
first, second = sys.argv[1:3]
first_pins, first_rest = read(first)
second_pins, second_rest = read(second)
differing = sorted(name for name in first_pins.keys() | second_pins.keys()
                   if first_pins.get(name) != second_pins.get(name))
if differing or first_rest != second_rest:
    what = f"{len(differing)} pins differ ({', '.join(differing[:5])})" if differing else "obstructions or outline differ"
    sys.exit(f"FAIL same_abstract: {second} against {first}: {what}")
print(f"PASS same_abstract: {second} equals {first}, {len(first_pins)} pins")
