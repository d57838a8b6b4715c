#!/usr/bin/env python3
# ============================================================================
# picture.py
# DEF of the ECO's cells and rerouted nets alone, for its picture
# ============================================================================
# The picture of the ECO is drawn from a copy of the routed DEF that keeps
# the macros, every spare cell, the cells on the nets routed again and those
# nets, so that the used spares and their wires stand out on the partition's
# outline. It also writes the window around the changed nets, for a second
# picture drawn closer.

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="design", required=True)
parser.add_argument("--nets", required=True, help="the ECO's rerouted nets, one a line")
parser.add_argument("--spares", required=True, help="the ECO's table of used spares")
parser.add_argument("--spare-prefix", default="spare_")
parser.add_argument("--margin", type=float, default=8.0, help="um around the changed nets")
parser.add_argument("--out", required=True)
parser.add_argument("--area", required=True, help="file for the window: x1 y1 x2 y2 in um")
arguments = parser.parse_args()

nets = {line.strip() for line in open(arguments.nets) if line.strip()}
used = [line.split()[1] for line in open(arguments.spares).read().splitlines()[1:] if line.strip()]
if not nets or not used:
    raise SystemExit("picture: no rerouted nets or no used spares listed")
text = open(arguments.design).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
if not units:
    raise SystemExit(f"picture: no UNITS in {arguments.design}")
scale = float(units.group(1))


def section(name, keep):
    global text
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, flags=re.S | re.M)
    if not match:
        raise SystemExit(f"picture: no {name} section in {arguments.design}")
    items = [item + ";" for item in match.group(1).split(";\n") if item.strip()]
    kept = [item for item in items if keep(item.split()[1].replace("\\", ""))]
    text = text[:match.start()] + f"{name} {len(kept)} ;\n" + "\n".join(kept) + f"\nEND {name}\n" + text[match.end():]
    return kept


def is_macro(name):
    return ".u_macro" in name


routed = section("NETS", lambda name: name in nets)
if len(routed) != len(nets):
    raise SystemExit(f"picture: {len(routed)} of {len(nets)} rerouted nets found in {arguments.design}")
nets_text = "\n".join(routed)
on_nets = {name.replace("\\", "") for name in re.findall(r"\( (\S+) \S+ \)", nets_text)} - {"PIN"}
missing = [name for name in used if name not in on_nets]
if missing:
    raise SystemExit(f"picture: used spares not on the rerouted nets: {' '.join(missing)}")
components = section("COMPONENTS", lambda name: name.startswith(arguments.spare_prefix) or is_macro(name)
                     or name in on_nets)
text = re.sub(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", "", text, flags=re.S | re.M)
# Supply pins run along the straps across the whole block: left out
match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS\n", text, flags=re.S | re.M)
if not match:
    raise SystemExit(f"picture: no PINS section in {arguments.design}")
pins = [item + ";" for item in match.group(1).split(";\n") if item.strip()]
pins = [item for item in pins if not re.search(r"\+ USE (POWER|GROUND)", item)]
text = text[:match.start()] + f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n" + text[match.end():]
open(arguments.out, "w").write(text)

# The window: every routed point of the changed nets, and the margin
points = [(float(x), float(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)(?: \S+)? \)", nets_text)]
if not points:
    raise SystemExit("picture: the rerouted nets have no routed points")
xs = [x / scale for x, _ in points]
ys = [y / scale for _, y in points]
area = (min(xs) - arguments.margin, min(ys) - arguments.margin, max(xs) + arguments.margin, max(ys) + arguments.margin)
open(arguments.area, "w").write(" ".join(f"{value:.2f}" for value in area) + "\n")
print(f"picture: {len(components)} cells and {len(routed)} nets kept in {arguments.out}, "
      f"window {' '.join(f'{value:.1f}' for value in area)} um")
