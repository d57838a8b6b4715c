#!/usr/bin/env python3
# ============================================================================
# picture.py
# DEF of the ECO's cells and rerouted nets alone
# ============================================================================
# The picture of the ECO is drawn from a copy of the routed DEF that keeps
# the macros, the new cells and the nets routed again, so that they stand
# out on the partition's outline.

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="design", required=True)
parser.add_argument("--nets", required=True, help="the ECO's rerouted nets, one a line")
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

nets = {line.strip() for line in open(arguments.nets) if line.strip()}
text = open(arguments.design).read()


def section(name, keep):
    global text
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, flags=re.S | re.M)
    if not match:
        raise SystemExit(f"picture: no {name} section in {arguments.design}")
    items = [item + ";" for item in match.group(1).split(";\n") if item.strip()]
    kept = [item for item in items if keep(item.split()[1])]
    text = text[:match.start()] + f"{name} {len(kept)} ;\n" + "\n".join(kept) + f"\nEND {name}\n" + text[match.end():]
    return len(kept)


def is_macro(name):
    return ".u_macro" in name


# The cells on the rerouted nets stay too, as the DEF's nets name them.
routed = section("NETS", lambda name: name.replace("\\", "") in nets)
nets_text = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, flags=re.S | re.M).group(1)
on_nets = set(re.findall(r"\( (\S+) \S+ \)", nets_text)) - {"PIN"}
components = section("COMPONENTS", lambda name: name.startswith(arguments.prefix) or is_macro(name) or name in on_nets)
text = re.sub(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", "", text, flags=re.S | re.M)
open(arguments.out, "w").write(text)
print(f"picture: {components} cells and {routed} nets kept in {arguments.out}")
