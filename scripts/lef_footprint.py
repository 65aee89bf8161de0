#!/usr/bin/env python3
"""Compares the footprint of one macro in two LEF files: origin, size,
and every pin's direction, use and port shapes. Antenna figures and
obstructions may differ. Exits 1 on any difference, and on a file that
holds no such macro or no pin."""

import re
import sys


def footprint(path, macro):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL footprint: no macro {macro} in {path}")
    body = match.group(1)
    result = {}
    for key in ("ORIGIN", "SIZE", "CLASS", "SYMMETRY"):
        line = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        result[key] = line.group(1) if line else None
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
        name, text = pin.groups()
        shapes = []
        layer = None
        for port in re.finditer(r"PORT\n(.*?)END\n", text, re.S):
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\S+) ;", text)
        use = re.search(r"USE (\S+) ;", text)
        pins[name] = (direction and direction.group(1), use and use.group(1), tuple(sorted(shapes)))
    if not pins:
        sys.exit(f"FAIL footprint: no pins of {macro} in {path}")
    result["pins"] = pins
    return result


def main():
    reference, candidate, macro = sys.argv[1:4]
    first = footprint(reference, macro)
    second = footprint(candidate, macro)
    faults = []
    for key in ("ORIGIN", "SIZE", "CLASS", "SYMMETRY"):
        if first[key] != second[key]:
            faults.append(f"{key} {first[key]} against {second[key]}")
    for name in sorted(set(first["pins"]) | set(second["pins"])):
        if name not in second["pins"]:
            faults.append(f"pin {name} missing")
        elif name not in first["pins"]:
            faults.append(f"pin {name} added")
        elif first["pins"][name] != second["pins"][name]:
            faults.append(f"pin {name} differs")
    if faults:
        print(f"FAIL footprint: {candidate} differs from {reference} in {len(faults)} items: " + "; ".join(faults[:10]))
        sys.exit(1)
    print(f"PASS footprint: {macro} has the size {first['SIZE']} and the {len(first['pins'])} pins of {reference}")


if __name__ == "__main__":
    main()
