#!/usr/bin/env python3
"""Replace some nets' parasitics in a SPEF by those of a second SPEF of the same database.

Both files must come from one database, so that their name maps agree; the script checks that
they are identical and that every named net is found in both. Writes the base SPEF with the
named nets' *D_NET sections taken from the second.
"""

import argparse
import sys


def sections(path):
    """Return the header up to the first *D_NET, the list of (net index, text) sections and the name map."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\n*D_NET ")
    if start < 0:
        sys.exit(f"splice_spef: {path} has no *D_NET")
    header = text[:start + 1]
    body = text[start + 1:]
    parts = body.split("\n*D_NET ")
    nets = []
    for index, part in enumerate(parts):
        section = part if index == 0 else "*D_NET " + part
        key = section.split(None, 2)[1]
        nets.append((key, section))
    names = {}
    in_map = False
    for line in header.splitlines():
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map and line.startswith("*") and " " in line and line[1].isdigit():
            index, name = line.split(None, 1)
            names[name.strip()] = index
        elif in_map and line.startswith("*") and not line[1:2].isdigit():
            in_map = False
    return header, nets, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("output")
    parser.add_argument("--nets", nargs="+", required=True)
    args = parser.parse_args()
    base_header, base_nets, names = sections(args.base)
    other_header, other_nets, other_names = sections(args.other)
    if names != other_names:
        sys.exit("splice_spef: the two SPEFs' name maps differ; they are not of one database")
    other_by_key = {key: text for key, text in other_nets}
    wanted = {}
    for net in args.nets:
        if net not in names:
            sys.exit(f"splice_spef: net {net} is not in the name map")
        wanted[names[net]] = net
    replaced = 0
    with open(args.output, "w") as handle:
        handle.write(base_header)
        for key, text in base_nets:
            if key in wanted:
                if key not in other_by_key:
                    sys.exit(f"splice_spef: {args.other} has no *D_NET for {wanted[key]}")
                text = other_by_key[key]
                replaced += 1
            handle.write(text if text.endswith("\n") else text + "\n")
    if replaced != len(wanted):
        sys.exit(f"splice_spef: replaced {replaced} of {len(wanted)} nets; some have no *D_NET in {args.base}")
    print(f"splice_spef: {replaced} nets taken from {args.other}")


if __name__ == "__main__":
    main()
