# ============================================================================
# slvt_share.py
# SLVT share of the cells at each level
# ============================================================================

import argparse
import re
import sys

from tech_vars import Unreadable, make_variables

SHARE_MAX_PCT = 25.0
SLVT_SUFFIX   = "_SL"


# ============================================================================
# Reading
# ============================================================================

def lef_classes(paths):
    """Class of every macro in the LEF files, such as CORE or CORE SPACER."""
    classes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as source:
                for line in source:
                    words = line.split()
                    if words[:1] == ["MACRO"] and len(words) > 1:
                        macro = words[1]
                    elif words[:1] == ["CLASS"] and macro:
                        classes[macro] = " ".join(word for word in words[1:] if word != ";")
                    elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                        macro = None
        except OSError as error:
            raise Unreadable("LEF %s: %s" % (path, error))
    return classes


def sequential_cells(paths):
    """Kind (flop, latch or clock gate) of every sequential cell in the Liberty files."""
    kinds = {}
    cell = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    for path in paths:
        name = None
        try:
            with open(path) as source:
                for line in source:
                    match = cell.match(line)
                    if match:
                        name = match.group(1)
                    elif name and re.match(r"^\s*clock_gating_integrated_cell\b", line):
                        kinds[name] = "clock gate"
                    elif name and re.match(r"^\s*(ff|ff_bank)\s*\(", line):
                        kinds.setdefault(name, "flop")
                    elif name and re.match(r"^\s*(latch|latch_bank)\s*\(", line):
                        kinds.setdefault(name, "latch")
        except OSError as error:
            raise Unreadable("Liberty %s: %s" % (path, error))
    return kinds


def def_components(path):
    """(instance, master) of every component in a DEF."""
    found = []
    inside = False
    try:
        with open(path) as source:
            for line in source:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return found
                elif inside:
                    match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                    if match:
                        found.append((match.group(1), match.group(2)))
    except OSError as error:
        raise Unreadable("DEF %s: %s" % (path, error))
    raise Unreadable("DEF %s has no complete COMPONENTS section" % path)


# ============================================================================
# Counting
# ============================================================================

def count_level(components, classes, kinds):
    counts = {"cells": 0, "slvt": 0, "physical": 0, "macros": 0, "sequential": [], "unknown": set()}
    for instance, master in components:
        kind = classes.get(master)
        if kind is None:
            counts["unknown"].add(master)
            continue
        if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
            counts["macros"] += 1
            continue
        if kind in ("CORE WELLTAP", "CORE SPACER"):
            counts["physical"] += 1
            continue
        counts["cells"] += 1
        if master.endswith(SLVT_SUFFIX):
            counts["slvt"] += 1
            if master in kinds:
                counts["sequential"].append((instance, master, kinds[master]))
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level's cells")
    parser.add_argument("--tech", required=True, help="the technology's make variables (tech.mk)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF, such as a partition's abstract")
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LEVEL=DEF")
    args = parser.parse_args()

    failed = False
    rows = []
    try:
        variables = make_variables(args.tech, ("TECH_LEF_FILES", "TECH_LIB_SS"), nonempty=True)
        classes = lef_classes(variables["TECH_LEF_FILES"] + variables.get("TECH_MACRO_LEF", []) + args.lef)
        kinds = sequential_cells(variables["TECH_LIB_SS"])
    except Unreadable as error:
        print("%-4s %-24s %s" % ("FAIL", "read", error))
        print("FAIL SLVT share")
        return 1

    levels = []
    unread = []
    for entry in args.defs:
        level, _, path = entry.partition("=")
        try:
            if not path:
                raise Unreadable("--def wants LEVEL=DEF, not %s" % entry)
            levels.append((level, path, count_level(def_components(path), classes, kinds)))
        except Unreadable as error:
            unread.append(("read_" + level, str(error)))

    # ---------------------------------------------------------------- table
    print("%-10s %8s %8s %8s %8s %8s %8s %8s" % ("Level", "Cells", "SLVT", "Share", "Flops", "Latches",
                                                 "Gates", "Fill+tap"))
    for level, path, counts in levels:
        share = 100.0 * counts["slvt"] / counts["cells"] if counts["cells"] else 0.0
        by_kind = {kind: sum(1 for item in counts["sequential"] if item[2] == kind)
                   for kind in ("flop", "latch", "clock gate")}
        print("%-10s %8d %8d %7.1f%% %8d %8d %8d %8d" % (level, counts["cells"], counts["slvt"], share,
                                                        by_kind["flop"], by_kind["latch"],
                                                        by_kind["clock gate"], counts["physical"]))
        rows.append((level, path, counts, share))
    print("Flops, latches and gates count SLVT cells only. Fill, decap and taps are no cells here.")
    print()

    # ---------------------------------------------------------------- rules
    for rule, detail in unread:
        print("%-4s %-24s %s" % ("FAIL", rule, detail))
        failed = True
    for level, path, counts, share in rows:
        unknown = sorted(counts["unknown"])
        ok = counts["cells"] > 0 and not unknown and share <= SHARE_MAX_PCT
        detail = "%.1f%% of %d cells in %s, at most %.0f%%" % (share, counts["cells"], path, SHARE_MAX_PCT)
        if unknown:
            detail += "; masters in no LEF: %s" % " ".join(unknown[:5])
        print("%-4s %-24s %s" % ("PASS" if ok else "FAIL", "slvt_share_" + level, detail))
        failed |= not ok

        sequential = counts["sequential"]
        print("%-4s %-24s %d SLVT flops, latches or clock gates" % ("FAIL" if sequential else "PASS",
                                                                     "slvt_sequential_" + level, len(sequential)))
        for instance, master, kind in sequential[:10]:
            print("       %s %s (%s)" % (instance, master, kind))
        if len(sequential) > 10:
            print("       ... %d more" % (len(sequential) - 10))
        failed |= bool(sequential)

    print()
    print("FAIL SLVT share" if failed else "PASS SLVT share")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
