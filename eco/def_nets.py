#!/usr/bin/env python3
# ============================================================================
# def_nets.py
# Holds routed nets as special wiring, and splices routes back
# ============================================================================
"""layers: lists the nets whose wiring has a shape on one of --layers.

hold: writes a copy of a DEF in which every routed net that is not to be
routed again becomes a special net whose wires are rectangles and vias, so
that the router can neither move nor rip it.

splice: writes the DEF of the ECO, which is the connected DEF with the
routes of the changed nets taken from the routed copy.
"""

import argparse
import re
import sys


# ============================================================================
# LEF: layer widths and via layers
# ============================================================================

SPACINGS = {}                     # least spacing of each routing layer, um

def read_lef(paths):
    widths, via_layers, metals = {}, {}, []
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            name, body = match.group(1), match.group(2)
            if re.search(r"TYPE\s+ROUTING", body):
                metals.append(name)
                width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, flags=re.M)
                widths[name] = float(width.group(1))
                spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, flags=re.M)
                SPACINGS[name] = float(spacing.group(1)) if spacing else 0.0
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            via_layers[match.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)", match.group(2), flags=re.M)
    return widths, via_layers, metals


# ============================================================================
# DEF sections
# ============================================================================

def split_def(text):
    """Text before NETS, the net entries, and the text after END NETS."""
    start = re.search(r"^NETS\s+\d+\s*;\s*$", text, flags=re.M)
    end = re.search(r"^END NETS\s*$", text, flags=re.M)
    body = text[start.end():end.start()]
    entries = [entry.strip() + " ;" for entry in re.split(r";\s*\n(?=\s*-\s)", body.strip().rstrip(";")) if entry.strip()]
    return text[:start.start()], entries, text[end.end():]


def entry_name(entry):
    return entry.split()[1]


def def_vias(text, metals):
    layers = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, flags=re.S | re.M)
    if section:
        for line in section.group(1).split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", line, flags=re.S)
            if not found:
                continue
            named = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", found.group(2))
            if named:
                layers[found.group(1)] = [named.group(1), named.group(2), named.group(3)]
            else:
                layers[found.group(1)] = re.findall(r"\+\s*RECT\s+(\S+)", found.group(2))
    return layers


def ndr_widths(text):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, flags=re.S | re.M)
    if section:
        for rule in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), flags=re.S):
            rules[rule.group(1)] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                                    re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)\s+SPACING\s+(\d+)", rule.group(2))}
    return rules


# ============================================================================
# Regular wiring to rectangles and vias
# ============================================================================

TOKENS = re.compile(r"\(|\)|[^\s()]+")


def wiring_shapes(entry, widths, via_layers, metals, dbu, rules):
    """Rectangles (layer, x0, y0, x1, y1) and vias (name, x, y) of a net's
    regular wiring. A segment extends half its width past each end unless
    the point gives its own extension."""
    head = entry.split("+ ROUTED", 1)
    if len(head) == 1:
        head = re.split(r"\+ (?:FIXED|COVER)\b", entry, maxsplit=1)
        if len(head) == 1:
            return [], []
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
    rule_widths = rules.get(rule.group(1), {}) if rule else {}
    wiring = re.split(r"\s\+\s*(?=[A-Z])", " " + head[1])[0].rstrip(" ;")
    tokens = TOKENS.findall(wiring)
    rects, vias = [], []
    index = 0
    layer, width, last = None, None, None

    def point():
        nonlocal index
        assert tokens[index] == "("
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        index += 1
        return values

    while index < len(tokens):
        token = tokens[index]
        if token == "NEW" or index == 0:
            if token == "NEW":
                index += 1
            layer = tokens[index]
            index += 1
            taper = False
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if tokens[index] == "TAPER":
                    taper = True
                    index += 1
                else:
                    index += 2
            width = (rule_widths[layer][0] if layer in rule_widths and not taper else None) or round(widths[layer] * dbu)
            last = None
            continue
        if token == "(":
            values = point()
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            if last is not None:
                x0, y0, e0 = last
                if x0 == x:
                    low, high = sorted(((y0, e0), (y, extension)))
                    rects.append((layer, x - width // 2, low[0] - low[1], x + width // 2, high[0] + high[1]))
                elif y0 == y:
                    low, high = sorted(((x0, e0), (x, extension)))
                    rects.append((layer, low[0] - low[1], y - width // 2, high[0] + high[1], y + width // 2))
                else:
                    raise SystemExit(f"def_nets: diagonal segment in {entry_name(entry)}")
            last = (x, y, extension)
            continue
        if token == "RECT":
            index += 1
            dx0, dy0, dx1, dy1 = (int(value) for value in point())
            rects.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            continue
        if token == "VIRTUAL":
            index += 1
            values = point()
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y, width // 2)
            continue
        if token == "MASK":
            index += 2
            continue
        if token in via_layers:
            vias.append((token, last[0], last[1]))
            routing = [name for name in via_layers[token] if name in metals]
            others = [name for name in routing if name != layer]
            if len(others) != 1:
                raise SystemExit(f"def_nets: via {token} of {entry_name(entry)} does not leave {layer}")
            layer = others[0]
            width = (rule_widths[layer][0] if layer in rule_widths and not taper else None) or round(widths[layer] * dbu)
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            continue
        raise SystemExit(f"def_nets: unparsed token {token} in {entry_name(entry)}")
    return rects, vias


def special_entry(entry, widths, via_layers, metals, dbu, rules):
    rects, vias = wiring_shapes(entry, widths, via_layers, metals, dbu, rules)
    # Special wiring keeps only the layer's own spacing, so a net with a
    # wider non-default spacing is held by rectangles grown by the difference.
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
    if rule and rule.group(1) in rules:
        grown = []
        for layer, x0, y0, x1, y1 in rects:
            extra = max(0, rules[rule.group(1)].get(layer, (0, 0))[1] - round(SPACINGS.get(layer, 0.0) * dbu))
            grown.append((layer, x0 - extra, y0 - extra, x1 + extra, y1 + extra))
        rects = grown
    connections = re.split(r"\s\+\s*(?=[A-Z])", entry)[0].rstrip(" ;")
    use = re.search(r"\+\s*USE\s+(\S+)", entry)
    lines = [connections]
    if use:
        lines.append(f"      + USE {use.group(1)}")
    for layer, x0, y0, x1, y1 in rects:
        lines.append(f"      + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
    # The reader takes no VIA statement in special wiring, so each via stands
    # on a path of one point.
    paths = []
    for name, x, y in vias:
        layer = [layer for layer in via_layers[name] if layer in metals][0]
        paths.append(f"{layer} {round(widths[layer] * dbu)} ( {x} {y} ) {name}")
    if paths:
        lines.append("      + ROUTED " + "\n        NEW ".join(paths))
    return "\n".join(lines) + " ;", len(rects) + len(vias)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("layers", "hold", "splice"))
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--nets", help="file of the nets routed again, one a line (hold, splice)")
    parser.add_argument("--lef", nargs="+", help="technology LEF (layers, hold)")
    parser.add_argument("--layers", nargs="+", help="held layers (layers)")
    parser.add_argument("--routed", help="routed copy (splice)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    before, entries, after = split_def(text)

    if arguments.mode == "layers":
        widths, via_layers, metals = read_lef(arguments.lef)
        via_layers.update(def_vias(text, metals))
        dbu = int(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
        rules = ndr_widths(text)
        held = set(arguments.layers)
        found = []
        for entry in entries:
            rects, vias = wiring_shapes(entry, widths, via_layers, metals, dbu, rules)
            if any(rect[0] in held for rect in rects) or any(held & set(via_layers[via[0]]) for via in vias):
                found.append(entry_name(entry))
        open(arguments.out, "w").write("".join(name + "\n" for name in found))
        print(f"def_nets: {len(found)} of {len(entries)} nets have wiring on {', '.join(arguments.layers)}")
        return

    changed = {line.strip() for line in open(arguments.nets) if line.strip()}
    names = {entry_name(entry) for entry in entries}
    missing = sorted(changed - names)
    if missing:
        raise SystemExit(f"def_nets: changed nets not in the DEF: {', '.join(missing)}")

    if arguments.mode == "hold":
        widths, via_layers, metals = read_lef(arguments.lef)
        via_layers.update(def_vias(text, metals))
        dbu = int(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
        rules = ndr_widths(text)
        kept, held, shapes = [], [], 0
        for entry in entries:
            if entry_name(entry) in changed:
                kept.append(entry)
                continue
            special, count = special_entry(entry, widths, via_layers, metals, dbu, rules)
            held.append(special)
            shapes += count
        special_start = re.search(r"^SPECIALNETS\s+(\d+)\s*;\s*$", before, flags=re.M)
        special_end = re.search(r"^END SPECIALNETS\s*$", before, flags=re.M)
        total = int(special_start.group(1)) + len(held)
        out = (before[:special_start.start()] + f"SPECIALNETS {total} ;\n"
               + before[special_start.end():special_end.start()].lstrip("\n")
               + "\n".join("    " + entry.lstrip() for entry in held) + "\n"
               + before[special_end.start():]
               + f"NETS {len(kept)} ;\n" + "\n".join("    " + entry for entry in kept) + "\nEND NETS" + after)
        open(arguments.out, "w").write(out)
        print(f"def_nets: {len(held)} nets held as special wiring ({shapes} shapes), {len(kept)} left to route")
        return

    _, routed_entries, _ = split_def(open(arguments.routed).read())
    routed = {entry_name(entry): entry for entry in routed_entries}
    spliced = []
    for entry in entries:
        name = entry_name(entry)
        if name in changed:
            if "+ ROUTED" not in routed.get(name, ""):
                raise SystemExit(f"def_nets: {name} has no route in {arguments.routed}")
            entry = routed[name]
        spliced.append(entry)
    count = re.search(r"^NETS\s+\d+\s*;", text, flags=re.M)
    out = before + f"NETS {len(spliced)} ;\n" + "\n".join("    " + entry for entry in spliced) + "\nEND NETS" + after
    open(arguments.out, "w").write(out)
    print(f"def_nets: {len(changed)} routed nets spliced into {len(spliced)}")


if __name__ == "__main__":
    sys.exit(main())
