#!/usr/bin/env python3
import re
import sys


def tcl_list(text, name):
    match = re.search(rf"^set {name} \[list (.*)\]$", text, re.M)
    if match is None:
        sys.exit(f"ERROR: no list {name} in the edits")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: frozen_except.py EDITS_TCL BRANCH_REPORT OUT_TOML")
    edits = open(sys.argv[1]).read()
    removed = [unescape(name) for name in re.findall(r"\{([^{}]+)\}", tcl_list(edits, "eco_remove"))]
    flops = [unescape(name) for name in re.findall(r"\[list \{([^{}]+)\} sky130", tcl_list(edits, "eco_flops"))]
    branches = re.findall(r"^CLK: \d+ flops on (eco11_branch_net_\d+), a copy of", open(sys.argv[2]).read(), re.M)
    buffers = [name.replace("_net_", "_") for name in branches]
    if not removed or not flops:
        sys.exit("ERROR: the edits remove or add no cell")

    groups = [
        ("cells of the CSR's old fan-in cones, removed", removed),
        ("new flops on the clock tree", flops),
        ("copies of leaf clock buffers that drive the new flops", buffers),
    ]
    with open(sys.argv[3], "w") as out:
        out.write("# Written by eco/frozen_except.py from the ECO stage's edits; do not edit.\n")
        out.write("[frozen]\n")
        out.write("except = [\n")
        for title, names in groups:
            out.write(f"  # {title} ({len(names)})\n")
            for name in sorted(names):
                out.write(f'  "{name}",\n')
        out.write("]\n")
    print(", ".join(f"{len(names)} {title}" for title, names in groups))


if __name__ == "__main__":
    main()
