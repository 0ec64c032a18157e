#!/usr/bin/env python3
"""Rewrite a DEF's regular wiring as one statement per wire segment, via and patch.

OpenROAD writes a routed net as paths of several points, e.g.
``+ ROUTED M1 ( 57807 13617 ) VIA12 ( 57285 * ) VIA23 ( * 13383 ) VIA23 ( 57000 * ) ( 56997 * 0 )``.
The database reads each segment with its own end extensions (half the width unless a point
gives one). KLayout's DEF reader, reading wires as joined paths, makes one path of the points
57285, 57000 and 56997 and keeps only the path's end extensions, so the 6 nm that the segment
57285-57000 reaches past 57000 to the west were missing from the tile's GDS (run tile-017,
LVS). Segment by segment it joins short-edged pieces itself and lost five M2 wires (run
tile-013). With one segment per statement both readings give the database's rectangles.

The rewrite keeps every point, extension, via, patch (RECT) and TAPER / TAPERRULE / STYLE of
a statement; after a via the layer becomes the via's other routing layer, from the DEF's VIAS
section or the LEF's VIA definitions. A construct it does not know (MASK, an unknown via, a
via that does not touch the current layer) stops it. Special nets are left as they are.

Usage: def_split_wires.py IN.def OUT.def LEF [LEF ...]
"""

import re
import sys

ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SKIPPED_BLOCKS = ("MACRO", "SITE", "VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING")
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


class CheckError(Exception):
    pass


def lef_layers_and_vias(lef_paths):
    """Routing layer names, and each LEF via's layers."""
    routing = set()
    vias = {}
    for path in lef_paths:
        with open(path) as lef:
            block, name, via_layers, layer_type = None, None, None, None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if block is None and words[0] in SKIPPED_BLOCKS:
                    # Blocks whose LAYER lines are no layer definitions: skipped to their END
                    block = "skip"
                    name = words[0] if words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING") else words[1]
                elif block is None and words[0] == "LAYER" and len(words) >= 2:
                    block, name, layer_type = "layer", words[1], None
                elif block is None and words[0] == "VIA" and len(words) >= 2:
                    block, name, via_layers = "via", words[1], []
                elif block == "layer" and words[0] == "TYPE":
                    layer_type = words[1].rstrip(";")
                elif block == "via" and words[0] == "LAYER":
                    via_layers.append(words[1].rstrip(";"))
                elif block and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    if block == "layer" and layer_type == "ROUTING":
                        routing.add(name)
                    elif block == "via":
                        vias[name] = via_layers
                    block = None
    if not routing:
        raise CheckError("the LEFs give no routing layer")
    return routing, vias


def def_vias(lines):
    """Each DEF via's layers, from its RECT or LAYERS statements."""
    vias = {}
    text = "".join(lines)
    section = re.search(r"^VIAS \d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layers = re.findall(r"\+\s*RECT\s+(\S+)", entry) + re.findall(r"\+\s*POLYGON\s+(\S+)", entry)
        rule_layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if rule_layers:
            layers += list(rule_layers.groups())
        vias[name.group(1)] = layers
    return vias


def other_layer(via, layer, vias, routing):
    if via not in vias:
        raise CheckError(f"via {via} is defined neither in the DEF nor in the LEFs")
    metals = sorted({name for name in vias[via] if name in routing})
    if layer not in metals or len(metals) != 2:
        raise CheckError(f"via {via} (layers {metals}) does not continue a wire on {layer}")
    return metals[0] if metals[1] == layer else metals[1]


def point_text(x, y, ext):
    return f"( {x} {y} )" if ext is None else f"( {x} {y} {ext} )"


def split_statement(tokens, vias, routing):
    """One routing statement (layer first) as a list of single-piece statement texts."""
    position = 0
    layer = tokens[position]
    position += 1
    header = []
    while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
        if tokens[position] == "TAPER":
            header.append("TAPER")
            position += 1
        else:
            header += tokens[position:position + 2]
            position += 2
    header_text = (" " + " ".join(header)) if header else ""
    pieces = []
    last = None  # (x, y, ext)
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                raise CheckError(f"point with {len(values)} values: {' '.join(tokens)}")
            if last is None and "*" in values[:2]:
                raise CheckError(f"first point repeats a coordinate: {' '.join(tokens)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            if last is not None and (x, y) != (last[0], last[1]):
                if x != last[0] and y != last[1]:
                    raise CheckError(f"diagonal segment: {' '.join(tokens)}")
                pieces.append(f"{layer}{header_text} {point_text(*last)} {point_text(x, y, ext)}")
            last = (x, y, ext)
            position = close + 1
        elif token == "RECT":
            close = tokens.index(")", position)
            deltas = tokens[position + 2:close]
            if last is None or len(deltas) != 4:
                raise CheckError(f"patch without a point or with {len(deltas)} values: {' '.join(tokens)}")
            pieces.append(f"{layer}{header_text} {point_text(last[0], last[1], None)} RECT ( {' '.join(deltas)} )")
            position = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", position)
            values = tokens[position + 2:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y, None)
            position = close + 1
        elif token == "MASK":
            raise CheckError(f"MASK is not handled: {' '.join(tokens)}")
        else:
            if last is None:
                raise CheckError(f"via {token} before any point: {' '.join(tokens)}")
            orient = ""
            if position + 1 < len(tokens) and tokens[position + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = " " + tokens[position + 1]
                position += 1
            pieces.append(f"{layer}{header_text} {point_text(last[0], last[1], None)} {token}{orient}")
            layer = other_layer(token, layer, vias, routing)
            position += 1
    return pieces


def split_net(text, vias, routing):
    """A net's text (from '-' to ';') with its regular wiring split; returns (text, pieces)."""
    tokens = TOKEN.findall(text)
    if not tokens or tokens[-1] != ";":
        raise CheckError(f"net without an ending ';': {text[:80]}")
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in ROUTING_KEYWORDS:
            start = index
            break
    if start is None:
        return text, 0
    keyword = tokens[start + 1]
    end = start + 2
    while end < len(tokens) - 1 and tokens[end] != "+":
        end += 1
    statements = []
    current = []
    for token in tokens[start + 2:end]:
        if token == "NEW":
            statements.append(current)
            current = []
        else:
            current.append(token)
    statements.append(current)
    pieces = []
    for statement in statements:
        if statement:
            pieces += split_statement(statement, vias, routing)
    if not pieces:
        raise CheckError(f"routing without any piece: {text[:80]}")
    before = " ".join(tokens[:start])
    after = " ".join(tokens[end:-1])
    lines = [f"    {before}\n", f"      + {keyword} {pieces[0]}\n"]
    lines += [f"      NEW {piece}\n" for piece in pieces[1:]]
    if after:
        lines.append(f"      {after}\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return "".join(lines), len(pieces)


def main(argv):
    if len(argv) < 4:
        raise CheckError("usage: def_split_wires.py IN.def OUT.def LEF [LEF ...]")
    in_path, out_path, lef_paths = argv[1], argv[2], argv[3:]
    routing, vias = lef_layers_and_vias(lef_paths)
    with open(in_path) as source:
        lines = source.readlines()
    vias.update(def_vias(lines))
    output = []
    in_nets = False
    net = []
    nets = 0
    pieces = 0
    for line in lines:
        if re.match(r"^NETS \d+\s*;", line):
            in_nets = True
            output.append(line)
            continue
        if in_nets and line.startswith("END NETS"):
            if net:
                raise CheckError("a net of the NETS section has no ending ';'")
            in_nets = False
            output.append(line)
            continue
        if not in_nets:
            output.append(line)
            continue
        net.append(line)
        # A net ends at a ';' outside a comment; names hold no ';'
        if line.rstrip().endswith(";"):
            text, count = split_net("".join(net), vias, routing)
            output.append(text)
            nets += 1
            pieces += count
            net = []
    if in_nets:
        raise CheckError("the NETS section has no END NETS")
    if nets == 0:
        raise CheckError("no NETS section")
    with open(out_path, "w") as target:
        target.writelines(output)
    print(f"def_split_wires: {nets} nets, {pieces} pieces, one statement each")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (CheckError, OSError, ValueError) as error:
        print(f"def_split_wires: cannot run: {error}", file=sys.stderr)
        sys.exit(1)
