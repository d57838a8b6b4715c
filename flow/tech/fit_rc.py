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
# Pull of each factor towards 1, relative to its own data, for layers
# that carry little wire. A layer under SHARE_MIN of the estimate keeps 1.
RIDGE = 0.02
SHARE_MIN = 0.01
WINDOW_PS = 25.0

# Columns of the per-net values
KINDS = {"capacitance": 0, "resistance": 1}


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
    def __init__(self, name, folder):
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
        clock = set((folder / "grt.clock_nets").read_text().split())
        grt_lengths = read_lengths(folder / "grt_length.txt")
        routed_lengths = read_lengths(folder / "routed_length.txt")

        # ------------------------------------------------------------ nets of both sides
        wired = [net for net, (c, r) in estimate.items() if c > 0]
        self.nets = [net for net in wired if net in extracted and net in routed_lengths]
        self.share = 100.0 * len(self.nets) / max(1, len(wired))
        self.estimate = np.array([estimate[net] for net in self.nets])
        self.extracted = np.array([extracted[net] for net in self.nets])
        self.parts = {key: np.array([part.get(net, (0.0, 0.0)) for net in self.nets]) for key, part in parts.items()}
        self.routed = {key: np.array([routed_lengths[net].get(key, 0.0) for net in self.nets])
                       for key in self.layers + ["vias"]}
        self.grt_length = {key: sum(lengths.get(key, 0.0) for lengths in grt_lengths.values())
                           for key in self.layers + ["vias"]}
        signal = [net for net in self.nets if net not in clock and net in placed]
        self.placed = np.array([placed[net] for net in signal])
        self.placed_extracted = np.array([extracted[net] for net in signal])

        # ------------------------------------------------------------ one layer at a time adds up
        summed = sum(self.parts[key] for key in self.layers + ["vias"])
        self.linearity = max(100.0 * abs(summed[:, i].sum() - self.estimate[:, i].sum()) / self.estimate[:, i].sum()
                             for i in KINDS.values())
        self.endpoints = [line.split("\t") for line in (folder / "endpoints_routed.tsv").read_text().splitlines()]

        # ------------------------------------------------------------ inputs, for the record
        self.sources = {}
        for stage in ("grt", "routed"):
            for path in (folder / f"{stage}.source").read_text().split():
                self.sources[path] = digest(path) if Path(path).exists() else "missing"


def stack(levels, keys, source, index=None):
    """One column per key over the nets of all levels."""
    blocks = []
    for level in levels:
        table = getattr(level, source)
        blocks.append(np.column_stack([
            (table[key] if index is None else table[key][:, index]) if key in table else np.zeros(len(level.nets))
            for key in keys]))
    return np.vstack(blocks)


def fit(levels, layers, kind, method):
    """Factors on the estimate of each layer (and of the vias for resistance)."""
    index = KINDS[kind]
    keys = layers + (["vias"] if kind == "resistance" else [])
    estimate = stack(levels, keys, "parts", index)
    target = np.concatenate([level.extracted[:, index] for level in levels])
    totals = estimate.sum(axis=0)
    used = [i for i, total in enumerate(totals) if total >= SHARE_MIN * totals.sum()]
    factors = dict.fromkeys(keys, 1.0)

    if method == "nets":
        # Least squares of each net's extracted value on its layer estimates
        solved = ridge_fit(estimate[:, used], target)
    else:
        # Extracted value per um (or per via) of each layer from the routed
        # wires, then the ratio of extracted to estimated sums by layer
        routed = stack(levels, keys, "routed")
        if kind == "capacitance":
            routed = routed[:, :len(layers)]
        per_unit = np.linalg.lstsq(routed, target, rcond=None)[0]
        solved = (per_unit * routed.sum(axis=0))[used] / totals[used]
    for i, value in zip(used, solved):
        factors[keys[i]] = float(value)

    fitted = estimate @ np.array([factors[key] for key in keys])
    error = lambda model: 100.0 * math.sqrt(((model - target) ** 2).sum() / (target ** 2).sum())
    stats = {"sum_ratio": float(target.sum() / totals.sum()), "error_before_pct": error(estimate.sum(axis=1)),
             "error_after_pct": error(fitted), "sum_ratio_after": float(target.sum() / fitted.sum())}
    stats["fitted"] = [keys[i] for i in used]
    return factors, dict(zip(keys, totals.tolist())), stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "FOLDER"), required=True,
                        help="a level and the folder that fit_rc.tcl wrote for it")
    parser.add_argument("--method", choices=["nets", "layers"], default="nets",
                        help="least squares over nets, or ratio of sums by layer")
    parser.add_argument("--layouts", required=True, help="layouts named in the output")
    parser.add_argument("--parasitics", default="own extraction", help="extraction named in the output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = [Level(name, Path(folder)) for name, folder in args.level]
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
        if not level.endpoints:
            fail("endpoints", f"{level.name}: none in {level.folder / 'endpoints_routed.tsv'}")

    # ------------------------------------------------------------ fits
    c_factors, c_sums, c_stats = fit(levels, layers, "capacitance", args.method)
    r_factors, r_sums, r_stats = fit(levels, layers, "resistance", args.method)
    per_level = {level.name: (fit([level], layers, "capacitance", args.method)[2],
                              fit([level], layers, "resistance", args.method)[2]) for level in levels}

    placed = np.vstack([level.placed for level in levels])
    placed_extracted = np.vstack([level.placed_extracted for level in levels])
    signal = {kind: float(placed_extracted[:, i].sum() / placed[:, i].sum()) for kind, i in KINDS.items()}

    # ------------------------------------------------------------ table
    print(f"fit_rc: {' and '.join(level.name for level in levels)} against {args.parasitics}, "
          f"{sum(len(level.nets) for level in levels)} nets, {args.method} method")
    print()
    print(f"{'Layer':<8}{'Est. C, pF':>11}{'C factor':>10}{'Est. R, kohm':>14}{'R factor':>10}"
          f"{'Global':>10}{'Routed':>10}")
    for key in layers + ["vias"]:
        if key not in c_stats["fitted"] + r_stats["fitted"]:
            continue
        global_length = sum(level.grt_length.get(key, 0.0) for level in levels)
        routed_length = sum(level.routed[key].sum() for level in levels if key in level.routed)
        c_text = f"{c_sums[key] / 1e3:11.2f}{c_factors[key]:10.3f}" if key in c_sums else f"{'':21}"
        print(f"{key:<8}{c_text}{r_sums[key] / 1e3:14.1f}{r_factors[key]:10.3f}"
              f"{global_length:10.0f}{routed_length:10.0f}")
    print(f"{'signal':<8}{'':11}{signal['capacitance']:10.3f}{'':14}{signal['resistance']:10.3f}")
    print("(wire length in um, vias as a count)")
    print()
    print(f"{'Level':<10}{'Extr./est. C':>13}{'C error, %':>18}{'Extr./est. R':>14}{'R error, %':>18}")
    print(f"{'':<10}{'':13}{'before':>9}{'after':>9}{'':14}{'before':>9}{'after':>9}")
    for name, (c_level, r_level) in list(per_level.items()) + [("together", (c_stats, r_stats))]:
        print(f"{name:<10}{c_level['sum_ratio']:13.3f}{c_level['error_before_pct']:9.1f}{c_level['error_after_pct']:9.1f}"
              f"{r_level['sum_ratio']:14.3f}{r_level['error_before_pct']:9.1f}{r_level['error_after_pct']:9.1f}")

    # ------------------------------------------------------------ endpoints
    # Slack at global route with the values that fit_rc.tcl ran with; a
    # changed path is one that the routed repair altered.
    print()
    print(f"{'Level':<10}{'Endpoints':>10}{'Changed':>9}{f'Within {WINDOW_PS:.0f} ps':>14}{'Unchanged only':>16}")
    endpoints = {}
    for level in levels:
        rows = [(float(grt), float(routed), changed == "1") for _, grt, routed, changed in level.endpoints]
        within = [abs(routed - grt) <= WINDOW_PS for grt, routed, _ in rows]
        kept = [w for w, row in zip(within, rows) if not row[2]]
        changed = sum(row[2] for row in rows)
        endpoints[level.name] = {"endpoints": len(rows), "changed_paths": changed}
        print(f"{level.name:<10}{len(rows):10d}{changed:9d}{100.0 * sum(within) / len(rows):13.1f}%"
              f"{100.0 * sum(kept) / max(1, len(kept)):15.1f}%")

    # ------------------------------------------------------------ bounds
    factors = [(f"C {key}", value) for key, value in c_factors.items()] + \
              [(f"R {key}", value) for key, value in r_factors.items()] + \
              [(f"signal {kind}", value) for kind, value in signal.items()]
    outside = [f"{name} {value:.3f}" for name, value in factors if not FACTOR_MIN <= value <= FACTOR_MAX]
    if outside:
        fail("factor_bounds", f"outside {FACTOR_MIN} to {FACTOR_MAX}: {', '.join(outside)}")

    # ------------------------------------------------------------ output
    names = " and ".join(level.name for level in levels)
    result = {
        "generated": f"by flow/tech/fit_rc.tcl and fit_rc.py from {args.layouts}; do not edit",
        "source": f"fit_rc.py, {names} against {args.parasitics}, {args.method} method",
        "layers": {key: {"resistance": round(r_factors[key], 4), "capacitance": round(c_factors[key], 4)}
                   for key in layers if key in c_stats["fitted"] + r_stats["fitted"]},
        "vias": {"resistance": round(r_factors["vias"], 4)},
        "signal": {kind: round(value, 4) for kind, value in signal.items()},
        "fit": {
            "method": args.method,
            "capacitance": {key: round(value, 4) for key, value in c_stats.items() if key != "fitted"},
            "resistance": {key: round(value, 4) for key, value in r_stats.items() if key != "fitted"},
            "levels": {level.name: {"nets": len(level.nets), **endpoints[level.name], "inputs": level.sources}
                       for level in levels},
        },
    }
    Path(args.out).write_text(json.dumps(result, indent=2) + "\n")
    print()
    print(f"PASS fit_rc: {args.out} written")


if __name__ == "__main__":
    main()
