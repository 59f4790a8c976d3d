#!/usr/bin/env python3
"""Supply pins of an abstract"""

import re
import sys


def main():
    if len(sys.argv) < 3:
        print("supply pins: cannot run: usage: check_supply_pins.py LEF LAYER...")
        print("FAIL supply pins")
        return 1
    path, layers = sys.argv[1], sys.argv[2:]
    try:
        text = open(path).read()
    except OSError as error:
        print(f"supply pins: cannot run: {error}")
        print("FAIL supply pins")
        return 1

    # collect the layers of every supply pin's shapes
    found = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"^\s*USE (\S+)", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            found[name] = (use.group(1), set(re.findall(r"^\s*LAYER (\S+)", body, re.M)))
    failures = []
    for use in ("POWER", "GROUND"):
        if use not in [kind for kind, _ in found.values()]:
            failures.append(f"no {use.lower()} pin")
    for name, (use, pin_layers) in sorted(found.items()):
        print(f"supply pins: {name} ({use.lower()}) on {' '.join(sorted(pin_layers))}")
        for layer in layers:
            if layer not in pin_layers:
                failures.append(f"{name} has no pin on {layer}")
    if not re.search(r"^\s*OBS\s*$", text, re.M):
        failures.append("no blockages")
    if failures:
        print(f"FAIL supply pins: {', '.join(failures)}")
        return 1
    print(f"PASS supply pins: every supply pin on {' '.join(layers)}, with blockages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
