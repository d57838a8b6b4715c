#!/usr/bin/env python3
# ============================================================================
# fit_rc.py
# Per-layer wire factors fitted to extraction
# ============================================================================

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import numpy as np

# ---------------------------------------------------------------- limits
# A factor outside these bounds points at a broken input, not at the kit.
FACTOR_MIN = 0.33
FACTOR_MAX = 3.0
NET_SHARE_MIN = 95.0
LINEARITY_MAX_PCT = 1.0
CLOCK_NETS_MIN = 20
# Pull of each factor towards 1, relative to its own data, for layers
# that carry little wire. A layer under SHARE_MIN of the estimate keeps 1,
# or, in the paths method, takes the factor fitted over all nets.
RIDGE = 0.02
SHARE_MIN = 0.01

# Columns of the per-net values. The layer group sets the layer values,
# which the global-route estimate applies to every net; the clock group is
# fitted apart for the clock wire value.
KINDS = {"capacitance": 0, "resistance": 1}
GROUPS = ("layer", "clock")
LABELS = {"layer": "Layers", "clock": "Clock"}


def fail(rule, message):
    print(f"{'FAIL':<4} {rule:<16} {message}")
    print("FAIL fit_rc")
    sys.exit(1)


def digest(path):
    """First 12 hex digits of a file's SHA-256."""
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    if not path.exists():
        fail("inputs", f"no {path}")
    names = {}
    nets = {}
    c_scale = r_scale = None
    current = None
    section = None
    with path.open() as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                if c_scale is None or r_scale is None:
                    fail("inputs", f"no *C_UNIT or *R_UNIT ahead of the nets of {path}")
                fields = line.split()
                current = [float(fields[2]) * c_scale, 0.0]
                nets[fields[1]] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                current = None
            elif current is not None:
                if section == "res":
                    fields = line.split()
                    if len(fields) == 4:
                        current[1] += float(fields[3]) * r_scale
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
    if not nets:
        fail("inputs", f"no net in {path}")
    return {names.get(key, key): value for key, value in nets.items()}


def read_lengths(path):
    """Wire length by layer (um) and via count of each net of a length report."""
    if not path.exists():
        fail("inputs", f"no {path}")
    nets = {}
    with path.open() as stream:
        layers = [name[:-3] for name in stream.readline().split()[5:]]
        for line in stream:
            fields = line.split()
            if len(fields) == len(layers) + 5:
                lengths = dict(zip(layers, map(float, fields[5:])))
                lengths["vias"] = float(fields[4])
                nets[fields[1].replace("\\", "")] = lengths
    return nets


def ridge_fit(columns, target):
    """Factors f that bring columns @ f near target, each pulled towards 1."""
    gram = columns.T @ columns
    pull = RIDGE * np.diag(np.diag(gram))
    return np.linalg.solve(gram + pull, columns.T @ target + pull @ np.ones(columns.shape[1]))


class Level:
    def __init__(self, name, folder, method):
        self.name = name
        self.folder = folder
        for stage in ("grt", "routed"):
            if not (folder / f"{stage}.source").exists():
                fail("inputs", f"no {folder / stage}.source, which fit_rc.tcl writes at FIT_STAGE {stage}")
        self.layers = (folder / "grt.layers").read_text().split()
        estimate = read_spef(folder / "grt.spef")
        extracted = read_spef(folder / "routed.spef")
        placed = read_spef(folder / "placement.spef")
        parts = {key: read_spef(folder / f"grt_{key}.spef") for key in self.layers + ["vias"]}
        grt_lengths = read_lengths(folder / "grt_length.txt")
        routed_lengths = read_lengths(folder / "routed_length.txt")

        # ------------------------------------------------------------ clock nets of both databases
        self.clock = set((folder / "grt.clock_nets").read_text().split())
        routed_clock = set((folder / "routed.clock_nets").read_text().split())
        self.clock_mismatch = len(self.clock ^ routed_clock)

        # ------------------------------------------------------------ nets of both sides
        # The paths method fits the layer values over the data nets of the
        # worst setup paths and the clock nets, which every path crosses.
        wired = [net for net, (c, r) in estimate.items() if c > 0]
        nets = [net for net in wired if net in extracted and net in routed_lengths]
        self.share = 100.0 * len(nets) / max(1, len(wired))
        path_nets = set(name.replace("\\", "") for name in (folder / "grt.path_nets").read_text().split())
        self.path_nets = len(path_nets)
        self.data_nets = len([net for net in nets if net in path_nets and net not in self.clock])
        members = {
            "layer": [net for net in nets if method != "paths" or net in path_nets or net in self.clock],
            "clock": [net for net in nets if net in self.clock],
            "all": nets,
        }
        self.groups = {}
        for group, members in members.items():
            self.groups[group] = {
                "nets": members,
                "estimate": np.array([estimate[net] for net in members]).reshape(-1, 2),
                "extracted": np.array([extracted[net] for net in members]).reshape(-1, 2),
                "parts": {key: np.array([part.get(net, (0.0, 0.0)) for net in members]).reshape(-1, 2)
                          for key, part in parts.items()},
                "routed": {key: np.array([routed_lengths[net].get(key, 0.0) for net in members])
                           for key in self.layers + ["vias"]},
                "global": {key: sum(grt_lengths.get(net, {}).get(key, 0.0) for net in members)
                           for key in self.layers + ["vias"]},
            }
        signal = [net for net in self.groups["layer"]["nets"] if net not in self.clock and net in placed]
        self.placed = np.array([placed[net] for net in signal])
        self.placed_extracted = np.array([extracted[net] for net in signal])

        # ------------------------------------------------------------ one layer at a time adds up
        summed = [sum(part.get(net, (0.0, 0.0))[i] for part in parts.values() for net in nets) for i in KINDS.values()]
        whole = [sum(estimate[net][i] for net in nets) for i in KINDS.values()]
        self.linearity = max(100.0 * abs(part - total) / total for part, total in zip(summed, whole))

        # ------------------------------------------------------------ inputs, for the record
        self.sources = {}
        for stage in ("grt", "routed"):
            for path in (folder / f"{stage}.source").read_text().split():
                self.sources[path] = digest(path) if Path(path).exists() else "missing"


def stack(levels, group, keys, source, index=None):
    """One column per key over the nets of one group of all levels."""
    blocks = []
    for level in levels:
        table = level.groups[group][source]
        size = len(level.groups[group]["nets"])
        blocks.append(np.column_stack([
            (table[key] if index is None else table[key][:, index]) if key in table else np.zeros(size)
            for key in keys]).reshape(size, len(keys)))
    return np.vstack(blocks)


def fit(levels, group, layers, kind, method, fallback=None):
    """Factors on the estimate of each layer (and of the vias for resistance)."""
    index = KINDS[kind]
    keys = layers + (["vias"] if kind == "resistance" else [])
    estimate = stack(levels, group, keys, "parts", index)
    target = np.concatenate([level.groups[group]["extracted"][:, index] for level in levels])
    totals = estimate.sum(axis=0)
    used = [i for i, total in enumerate(totals) if total >= SHARE_MIN * totals.sum()]
    factors = dict.fromkeys(keys, 1.0)
    factors.update(fallback or {})

    if method in ("nets", "paths"):
        # Least squares of each net's extracted value on its layer estimates
        solved = ridge_fit(estimate[:, used], target)
    else:
        # Extracted value per um (or per via) of each layer from the routed
        # wires, then the ratio of extracted to estimated sums by layer
        routed = stack(levels, group, keys, "routed")
        if kind == "capacitance":
            routed = routed[:, :len(layers)]
        per_unit = np.linalg.lstsq(routed, target, rcond=None)[0]
        solved = (per_unit * routed.sum(axis=0))[used] / totals[used]
    for i, value in zip(used, solved):
        factors[keys[i]] = float(value)

    fitted = estimate @ np.array([factors[key] for key in keys])
    error = lambda model: 100.0 * math.sqrt(((model - target) ** 2).sum() / (target ** 2).sum())
    stats = {"nets": int(len(target)), "sum_ratio": float(target.sum() / totals.sum()),
             "error_before_pct": error(estimate.sum(axis=1)), "error_after_pct": error(fitted),
             "sum_ratio_after": float(target.sum() / fitted.sum())}
    stats["fitted"] = [keys[i] for i in used]
    stats["from_all_nets"] = [key for key in (fallback or {}) if key not in stats["fitted"]]
    return factors, dict(zip(keys, totals.tolist())), stats


def applied_error(levels, group, layers, kind, factors):
    """Error of one group's nets under another group's factors."""
    index = KINDS[kind]
    keys = layers + (["vias"] if kind == "resistance" else [])
    estimate = stack(levels, group, keys, "parts", index)
    target = np.concatenate([level.groups[group]["extracted"][:, index] for level in levels])
    model = estimate @ np.array([factors[key] for key in keys])
    return 100.0 * math.sqrt(((model - target) ** 2).sum() / (target ** 2).sum()), float(target.sum() / model.sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "FOLDER"), required=True,
                        help="a level and the folder that fit_rc.tcl wrote for it")
    parser.add_argument("--method", choices=["paths", "nets", "layers"], default="paths",
                        help="least squares over the nets of the worst setup paths or over all nets, "
                             "or ratio of sums by layer")
    parser.add_argument("--layouts", required=True, help="layouts named in the output")
    parser.add_argument("--parasitics", default="own extraction", help="extraction named in the output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = [Level(name, Path(folder), args.method) for name, folder in args.level]
    layers = []
    for level in levels:
        layers += [layer for layer in level.layers if layer not in layers]

    # ------------------------------------------------------------ input checks
    for level in levels:
        if level.share < NET_SHARE_MIN:
            fail("net_share", f"{level.name}: {level.share:.1f}% of the estimated nets have extracted parasitics, "
                              f"at least {NET_SHARE_MIN:.0f}%")
        if level.linearity > LINEARITY_MAX_PCT:
            fail("layer_sum", f"{level.name}: the estimates of single layers add up to within {level.linearity:.2f}% "
                              f"of the whole, at most {LINEARITY_MAX_PCT}%")
        if level.clock_mismatch:
            fail("clock_nets", f"{level.name}: {level.clock_mismatch} clock nets are in one database only")
        if len(level.groups["clock"]["nets"]) < CLOCK_NETS_MIN:
            fail("clock_nets", f"{level.name}: {len(level.groups['clock']['nets'])} clock nets with parasitics, "
                               f"at least {CLOCK_NETS_MIN}")
        if not level.data_nets:
            fail("paths", f"{level.name}: no data net of the {level.path_nets} nets of the worst paths "
                          f"has parasitics on both sides")

    # ------------------------------------------------------------ fits
    factors = {}
    sums = {}
    stats = {}
    fallback = {kind: None for kind in KINDS}
    if args.method == "paths":
        for kind in KINDS:
            all_factors, _, all_stats = fit(levels, "all", layers, kind, "nets")
            fallback[kind] = {key: all_factors[key] for key in all_stats["fitted"]}
    for group in GROUPS:
        for kind in KINDS:
            factors[group, kind], sums[group, kind], stats[group, kind] = fit(
                levels, group, layers, kind, args.method, fallback[kind] if group == "layer" else None)
    per_level = {(level.name, group, kind): fit([level], group, layers, kind, args.method)[2]
                 for level in levels for group in GROUPS for kind in KINDS}

    # Clock nets under the layer values, which is how the global-route
    # estimate prices them
    clock_applied = {kind: applied_error(levels, "clock", layers, kind, factors["layer", kind]) for kind in KINDS}

    # Placement estimate of the signal nets
    placed = np.vstack([level.placed for level in levels])
    placed_extracted = np.vstack([level.placed_extracted for level in levels])
    signal = {kind: float(placed_extracted[:, i].sum() / placed[:, i].sum()) for kind, i in KINDS.items()}

    # Share of the routed clock wire on each layer, which weights the clock
    # factors into one clock wire value
    clock_length = {key: sum(level.groups["clock"]["routed"].get(key, np.zeros(0)).sum() for level in levels)
                    for key in layers}
    total_length = sum(clock_length.values())
    clock_shares = {key: value / total_length for key, value in clock_length.items() if value > 0}

    # ------------------------------------------------------------ table
    nets = {group: sum(len(level.groups[group]["nets"]) for level in levels) for group in GROUPS}
    print(f"fit_rc: {' and '.join(level.name for level in levels)} against {args.parasitics}, {args.method} method;")
    print(f"{nets['layer']} nets for the layer values, {nets['clock']} of them clock nets fitted apart")
    for group in GROUPS:
        print()
        print(f"{LABELS[group]:<8}{'Est. C, pF':>11}{'C factor':>10}{'Est. R, kohm':>14}"
              f"{'R factor':>10}{'Global':>10}{'Routed':>10}")
        fitted = stats[group, "capacitance"]["fitted"] + stats[group, "resistance"]["fitted"]
        for key in layers + ["vias"]:
            if key not in fitted:
                continue
            global_length = sum(level.groups[group]["global"].get(key, 0.0) for level in levels)
            routed_length = sum(level.groups[group]["routed"].get(key, np.zeros(0)).sum() for level in levels)
            marks = {kind: "*" if key in stats[group, kind]["from_all_nets"] else " " for kind in KINDS}
            c_sums = sums[group, "capacitance"]
            c_text = (f"{c_sums[key] / 1e3:11.2f}{factors[group, 'capacitance'][key]:9.3f}{marks['capacitance']}"
                      if key in c_sums else f"{'':21}")
            print(f"{key:<8}{c_text}{sums[group, 'resistance'][key] / 1e3:14.1f}"
                  f"{factors[group, 'resistance'][key]:9.3f}{marks['resistance']}{global_length:10.0f}{routed_length:10.0f}")
    print(f"{'placed':<8}{'':11}{signal['capacitance']:9.3f}{'':15}{signal['resistance']:9.3f}")
    print("(wire length in um, vias as a count; placed: signal nets at placement;")
    print(" *: under 1% of the estimate, so fitted over all nets)")

    print()
    print(f"{'Level':<10}{'Nets':<8}{'Extr./est. C':>13}{'C error, %':>18}{'Extr./est. R':>14}{'R error, %':>18}")
    print(f"{'':<18}{'':13}{'before':>9}{'after':>9}{'':14}{'before':>9}{'after':>9}")
    rows = [(level.name, group, per_level[level.name, group, "capacitance"], per_level[level.name, group, "resistance"])
            for level in levels for group in GROUPS]
    rows += [("together", group, stats[group, "capacitance"], stats[group, "resistance"]) for group in GROUPS]
    for name, group, c_level, r_level in rows:
        print(f"{name:<10}{group:<8}{c_level['sum_ratio']:13.3f}{c_level['error_before_pct']:9.1f}"
              f"{c_level['error_after_pct']:9.1f}{r_level['sum_ratio']:14.3f}{r_level['error_before_pct']:9.1f}"
              f"{r_level['error_after_pct']:9.1f}")
    print(f"{'together':<10}{'clock':<8}{clock_applied['capacitance'][1]:13.3f}{'':9}{clock_applied['capacitance'][0]:9.1f}"
          f"{clock_applied['resistance'][1]:14.3f}{'':9}{clock_applied['resistance'][0]:9.1f}  under the layer values")

    # ------------------------------------------------------------ bounds
    bounded = [(f"{LABELS[group].lower()} {kind[0].upper()} {key}", value)
               for (group, kind), table in factors.items() for key, value in table.items()]
    bounded += [(f"placed {kind}", value) for kind, value in signal.items()]
    outside = [f"{name} {value:.3f}" for name, value in bounded if not FACTOR_MIN <= value <= FACTOR_MAX]
    if outside:
        fail("factor_bounds", f"outside {FACTOR_MIN} to {FACTOR_MAX}: {', '.join(outside)}")

    # ------------------------------------------------------------ output
    names = " and ".join(level.name for level in levels)

    def layer_table(group):
        fitted = stats[group, "capacitance"]["fitted"] + stats[group, "resistance"]["fitted"]
        return {key: {"resistance": round(factors[group, "resistance"][key], 4),
                      "capacitance": round(factors[group, "capacitance"][key], 4)}
                for key in layers if key in fitted}

    def fit_record(group):
        return {kind: {key: value if isinstance(value, list) else round(value, 4)
                       for key, value in stats[group, kind].items() if key != "fitted"}
                for kind in KINDS}

    result = {
        "generated": f"by flow/tech/fit_rc.tcl and fit_rc.py from {args.layouts}; do not edit",
        "source": f"fit_rc.py, {names} against {args.parasitics}, {args.method} method",
        "layers": layer_table("layer"),
        "vias": {"resistance": round(factors["layer", "resistance"]["vias"], 4)},
        "signal": {kind: round(value, 4) for kind, value in signal.items()},
        "clock": {
            "layers": layer_table("clock"),
            "vias": {"resistance": round(factors["clock", "resistance"]["vias"], 4)},
            "length_shares": {key: round(value, 4) for key, value in clock_shares.items()},
        },
        "fit": {
            "method": args.method,
            "layers": fit_record("layer"),
            "clock": fit_record("clock"),
            "clock_under_layer_values": {kind: {"error_pct": round(value[0], 4), "sum_ratio": round(value[1], 4)}
                                         for kind, value in clock_applied.items()},
            "levels": {level.name: {"path_nets": level.path_nets,
                                    "layer_nets": len(level.groups["layer"]["nets"]),
                                    "clock_nets": len(level.groups["clock"]["nets"]),
                                    "inputs": level.sources}
                       for level in levels},
        },
    }
    Path(args.out).write_text(json.dumps(result, indent=2) + "\n")
    print()
    print(f"PASS fit_rc: {args.out} written")


if __name__ == "__main__":
    main()
