#!/usr/bin/env python3
"""Write a copy of OpenRCX extraction rules with the resistance of some metals scaled.

The kit's rules hold one wire width per metal (0.032 um on M6 and M7), so OpenRCX extracts a
wire of a wider rule, such as the cluster clock trunk's 0.544 um, at minimum-width resistance.
This copy scales the resistance column of every table of the named metals by a factor
(minimum width over the rule's width), for an extraction of the wide nets alone. Capacitance
is left as the rules give it. The output is generated into the build folder, not committed.
"""

import argparse
import re
import sys

METAL_HEADER = re.compile(r"^Metal (\d+) ")
# A table row: four numbers, the last of which is the resistance per unit length
ROW = re.compile(r"^(\S+ \S+ \S+ )(\S+)\s*$")


def scale(lines, metals, factor):
    """Return the lines with the last column of each table row of the metals scaled, and the count."""
    current = None
    scaled = 0
    out = []
    for line in lines:
        header = METAL_HEADER.match(line)
        if header:
            current = int(header.group(1))
        elif line.startswith("Metal") or line.startswith("LayerCount") or line.startswith("END"):
            current = None
        row = ROW.match(line)
        if current in metals and row and re.match(r"^[0-9.eE+-]+$", row.group(2)) and line[0].isdigit():
            line = f"{row.group(1)}{float(row.group(2)) * factor:.6g}\n"
            scaled += 1
        out.append(line)
    return out, scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rules")
    parser.add_argument("output")
    parser.add_argument("--metals", type=int, nargs="+", required=True)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()
    with open(args.rules) as handle:
        lines = handle.readlines()
    out, scaled = scale(lines, set(args.metals), args.factor)
    if scaled == 0:
        sys.exit(f"scale_rules: no table row of metals {args.metals} in {args.rules}")
    with open(args.output, "w") as handle:
        # No header line: the rules' own first line is their title, and a comment may not parse
        handle.writelines(out)
    print(f"scale_rules: {scaled} rows of metals {args.metals} scaled by {args.factor:.6g}")


if __name__ == "__main__":
    main()
