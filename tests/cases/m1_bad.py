#!/usr/bin/env python3
# Deliberate test fault for scripts/check_m1.py, never for the design.
# It copies M1_ECO to M1_BAD with one M1 wire stub added to the first
# routed signal net, running 72 nm up from one of its V1 landings. The
# break that the check must print for the stub goes to the .shape file
# beside M1_BAD.

import os
import re
import sys

source = os.environ.get("M1_ECO", "")
target = os.environ.get("M1_BAD", "")
if not source or not target:
    sys.exit("m1_bad: set M1_ECO and M1_BAD")

# Find a landing that is not the net's last statement
landing = re.compile(r"^(\s+)NEW M1 \( (\d+) (\d+) \) VIA12\s*$")
section = None
added = None
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(source) as old, open(target, "w") as new:
    for line in old:
        new.write(line)
        if line.startswith("NETS "):
            section = "NETS"
        elif line.startswith("    - ") and section == "NETS" and added is None:
            net = line.split()[1]
        match = landing.match(line) if section == "NETS" and added is None else None
        if match:
            indent, x, y = match.group(1), int(match.group(2)), int(match.group(3))
            new.write(f"{indent}NEW M1 ( {x} {y} ) ( * {y + 72} )\n")
            added = (net, x, y)
if added is None:
    sys.exit(f"m1_bad: {source} holds no V1 landing to extend")

# Stub of 18 nm width, extended by half its width at both ends
net, x, y = added
shape = f"only in eco: M1 wire, net {net}, box ( {x - 9} {y - 9} ) ( {x + 9} {y + 81} )"
with open(os.path.splitext(target)[0] + ".shape", "w") as file:
    file.write(shape + "\n")
print(f"m1_bad: added an M1 stub to net {net} at ( {x} {y} ), wrote {target}")
print(f"m1_bad: expected break: {shape}")
