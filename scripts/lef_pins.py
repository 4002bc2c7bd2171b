#!/usr/bin/env python3
"""Compare the size and the pin shapes of a macro in two LEF abstracts."""

import re
import sys


def read(path):
    with open(path) as file:
        text = file.read()
    macros = re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        raise SystemExit(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin_body):
            continue
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found[1]
            found = re.match(r"\s*RECT +([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", line)
            if found:
                shapes.append((layer, *(round(float(value), 4) for value in found.groups())))
        if not shapes:
            raise SystemExit(f"{path}: pin {pin} has no shape")
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[pin] = (direction[1] if direction else None, use[1] if use else None, sorted(shapes))
    if not pins:
        raise SystemExit(f"{path}: no signal pins")
    return name, (size[1], size[2]), pins


def main():
    arguments = sys.argv[1:]
    # With --names, pins may move: their names, directions and uses must
    # stay, and the size.
    names_only = "--names" in arguments
    if names_only:
        arguments.remove("--names")
    if len(arguments) != 2:
        raise SystemExit("usage: lef_pins.py [--names] RELEASED.lef NEW.lef")
    released = read(arguments[0])
    new = read(arguments[1])
    faults = []
    if released[0] != new[0]:
        faults.append(f"macro {new[0]}, released {released[0]}")
    if released[1] != new[1]:
        faults.append(f"size {' x '.join(new[1])}, released {' x '.join(released[1])}")
    for pin in sorted(set(released[2]) | set(new[2])):
        before, after = released[2].get(pin), new[2].get(pin)
        if names_only and before and after:
            before, after = before[:2], after[:2]
        if before != after:
            faults.append(f"pin {pin} differs")
    for fault in faults[:20]:
        print("FAIL " + fault)
    if faults:
        print(f"FAIL {len(faults)} differences from {arguments[0]}")
        return 1
    what = "names, directions and uses" if names_only else "pins"
    print(f"PASS {new[0]}: size and {len(new[2])} signal {what} equal to {arguments[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
