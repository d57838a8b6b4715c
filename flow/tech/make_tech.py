#!/usr/bin/env python3
# ============================================================================
# make_tech.py
# ASAP7 technology set-up narrowed from the installed kit
# ============================================================================

import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------- kit
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIB_DIR = PLATFORM / "lib" / "NLDM"
LEF_DIR = PLATFORM / "lef"

THRESHOLDS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
FAMILIES = {
    "AO": "211120",
    "OA": "211120",
    "SIMPLE": "211120",
    "INVBUF": "220122",
    "SEQ": "220123",
}
CORNERS = {
    "ss": {"kit": "SS", "role": "slow", "voltage": 0.63, "temperature": 100},
    "ff": {"kit": "FF", "role": "fast", "voltage": 0.77, "temperature": 0},
    "tt": {"kit": "TT", "role": "typical", "voltage": 0.70, "temperature": 25},
}
MACROS = ["fakeregfile_128x64"]

TECH_LEF = LEF_DIR / "asap7_tech_1x_201209.lef"
SITE = "asap7sc7p5t"

# ---------------------------------------------------------------- cell rules
# Sequential cells of the SLVT flavour, and flops without a scan twin
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
NO_SCAN_TWIN = re.compile(r"^(DFFHQx4|DFFLQx4|DFFASRHQNx1)_")

# Sub-unit drive strengths crowd pin access; the platform bars them as well.
# The hold buffers (HB) among them are freed by hold repair alone, which
# takes its cells from the hold-buffer list.
CROWDED = re.compile(r"(x1p|xp)\d*_ASAP7")
# The full adder's own V1 stands 18 nm from a router via on its pins, which
# breaks the kit's corner spacing of V1 (V1.S.2) in every flavour.
PIN_CLASH = re.compile(r"^FAx1_ASAP7")
HOLD_BUFFER = re.compile(r"^(HB[1-4]xp67|BUFx2)_ASAP7_75t_(L|R)$")

# The kit has clock inverters (CKINVDC) but no dedicated clock buffer, so the
# strong buffers stand in as clock buffers.
CLOCK_CELL = re.compile(
    r"^(CKINVDCx(5p33|6p67|8|9p33|10|11|12|14|16|20)|BUFx(4|4f|6f|8|10|12|12f|16f|24))_ASAP7_75t_(L|R)$")

# Synthesis maps no scan flops or latches: scan flops are swapped in after
# the floorplan. Clock gates come in by instance only, as gating is off.
SYNTH_ONLY = re.compile(r"^(SDF|DHL|DLL)")

TAP_CELL = "TAPCELL_ASAP7_75t_R"
TIE_HIGH = ("TIEHIx1_ASAP7_75t_R", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_R", "L")
FILL_CELLS = ["DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1",
              "FILLER", "FILLERxp5"]

# ---------------------------------------------------------------- tracks
# Platform track grid; M7 keeps two of every three tracks (offsets 0.016 and
# 0.080 on a 0.192 pitch), the third (0.144) belongs to the chip.
TRACKS = [
    ("M1", 0.009, 0.036, 0.009, 0.036),
    ("M2", 0.009, 0.036, None, None),
    ("M3", 0.009, 0.036, 0.009, 0.036),
    ("M4", 0.009, 0.036, 0.012, 0.048),
    ("M5", 0.012, 0.048, 0.012, 0.048),
    ("M6", 0.012, 0.048, 0.016, 0.064),
    ("M8", 0.116, 0.080, 0.116, 0.080),
    ("M9", 0.116, 0.080, 0.116, 0.080),
    ("Pad", 0.116, 0.080, 0.116, 0.080),
]
M2_Y_OFFSETS = ["0.045", "0.081", "0.117", "0.153", "0.189", "0.225", "0.270"]
M7_PITCH = 0.064
M7_OFFSET = 0.016
M7_KEPT = [0, 1]
M7_GROUP = 3

# ---------------------------------------------------------------- wire values
# Per-layer values of the platform's correlation (setRC.tcl), in kohm and fF
# per um. M8 and M9 have none there; they come from the extraction rules.
LAYER_RC = {
    "M1": (7.04175e-02, 1e-10),
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}
VIA_R = {
    "V1": 1.72e-02, "V2": 1.72e-02, "V3": 1.72e-02, "V4": 1.18e-02,
    "V5": 1.18e-02, "V6": 8.20e-03, "V7": 8.20e-03, "V8": 6.30e-03,
}
SIGNAL_RC = (3.23151e-02, 1.73323e-01)


def lib_source(family, threshold, corner):
    name = f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_{FAMILIES[family]}.lib"
    for candidate in (LIB_DIR / name, LIB_DIR / (name + ".gz")):
        if candidate.exists():
            return candidate
    sys.exit(f"make_tech: {name} is not in {LIB_DIR}")


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def cell_names(text):
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)


def rules_layer(rules, metal):
    """Resistance and capacitance per um of one metal from the extraction rules."""
    resistance = None
    block = re.search(rf"^Metal {metal} RESOVER 0\n.*?^END DIST", rules, re.M | re.S)
    if block:
        rows = [line.split() for line in block.group(0).splitlines()[2:-1]]
        resistance = float(rows[-1][3])
    block = re.search(rf"^Metal {metal} OVER 0\n.*?^END DIST", rules, re.M | re.S)
    rows = [[float(x) for x in line.split()] for line in block.group(0).splitlines()[2:-1]]
    near = rows[1]
    capacitance = (2 * near[1] + 2 * near[2]) * 1000.0
    return resistance, capacitance


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--fit", help="per-layer factors from a correlation run (JSON)")
    args = parser.parse_args()
    out = Path(args.out).resolve()

    # ------------------------------------------------------------ Liberty
    manifest = {"kit": str(PLATFORM), "corners": {}, "sources": {}}
    all_cells = {}
    for corner, info in CORNERS.items():
        files = []
        for family in FAMILIES:
            for vt, tag in THRESHOLDS.items():
                source = lib_source(family, vt, info["kit"])
                text = read_text(source)
                target = out / "lib" / corner / source.name.replace(".gz", "")
                write(target, text)
                files.append(str(target))
                manifest["sources"][str(target)] = hashlib.sha256(text.encode()).hexdigest()
                for cell in cell_names(text):
                    all_cells[cell] = family
        manifest["corners"][corner] = {**info, "libs": files}

    macro_libs = []
    for macro in MACROS:
        source = LIB_DIR / f"{macro}.lib"
        target = out / "lib" / "macro" / source.name
        write(target, source.read_text())
        macro_libs.append(str(target))

    # ------------------------------------------------------------ cell lists
    cells = sorted(all_cells)
    dont_use = []
    for cell in cells:
        family = all_cells[cell]
        if cell.endswith("_SL") and family == "SEQ" and SEQUENTIAL.match(cell):
            dont_use.append(cell)
        elif NO_SCAN_TWIN.match(cell):
            dont_use.append(cell)
        elif CROWDED.search(cell):
            dont_use.append(cell)
        elif PIN_CLASH.match(cell):
            dont_use.append(cell)
    synth_dont_use = sorted(set(dont_use) | {c for c in cells if SYNTH_ONLY.match(c)})
    clock_cells = [c for c in cells if CLOCK_CELL.match(c)]
    hold_buffers = [c for c in cells if HOLD_BUFFER.match(c)]
    # Rows take the implant of their cells, so every flavour needs its fillers.
    fill_cells = [f"{name}_ASAP7_75t_{tag}" for name in FILL_CELLS for tag in ("R", "L", "SL")]

    lists = {
        "dont_use": dont_use,
        "dont_use_synth": synth_dont_use,
        "clock_cells": clock_cells,
        "hold_buffers": hold_buffers,
        "fill_cells": fill_cells,
    }
    for name, values in lists.items():
        write(out / "cells" / f"{name}.txt", "\n".join(values) + "\n")

    # ------------------------------------------------------------ tracks
    lines = []
    for layer, xo, xp, yo, yp in TRACKS:
        if layer == "M2":
            for offset in M2_Y_OFFSETS:
                lines.append(f"make_tracks M2 -x_offset {xo} -x_pitch {xp} -y_offset {offset} -y_pitch 0.270")
            continue
        lines.append(f"make_tracks {layer} -x_offset {xo} -x_pitch {xp} -y_offset {yo} -y_pitch {yp}")
    group = M7_PITCH * M7_GROUP
    for kept in M7_KEPT:
        offset = M7_OFFSET + kept * M7_PITCH
        lines.append(f"make_tracks M7 -x_offset {offset:.3f} -x_pitch {group:.3f} -y_offset 0.016 -y_pitch 0.064")
    header = ("# M7: two tracks of every three; the chip routes on x = 0.144 + 0.192 k\n")
    write(out / "tracks.tcl", header + "\n".join(lines) + "\n")

    # ------------------------------------------------------------ wire values
    rules = (PLATFORM / "rcx_patterns.rules").read_text()
    layer_rc = dict(LAYER_RC)
    ratios = []
    for metal in range(2, 8):
        resistance, capacitance = rules_layer(rules, metal)
        ratios.append(layer_rc[f"M{metal}"][1] / capacitance)
    capacitance_ratio = sum(ratios) / len(ratios)
    for metal in (8, 9):
        resistance, capacitance = rules_layer(rules, metal)
        layer_rc[f"M{metal}"] = (resistance, capacitance * capacitance_ratio)

    fit = {}
    if args.fit:
        fit = json.loads(Path(args.fit).read_text())
    lines = []
    for layer, (resistance, capacitance) in layer_rc.items():
        factors = fit.get("layers", {}).get(layer, {})
        resistance *= factors.get("resistance", 1.0)
        capacitance *= factors.get("capacitance", 1.0)
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")
    via_factor = fit.get("vias", {}).get("resistance", 1.0)
    for via, resistance in VIA_R.items():
        lines.append(f"set_layer_rc -via {via} -resistance {resistance * via_factor:.3e}")
    signal = fit.get("signal", {})
    lines.append("")
    lines.append(f"set_wire_rc -signal -resistance {SIGNAL_RC[0] * signal.get('resistance', 1.0):.5e}"
                 f" -capacitance {SIGNAL_RC[1] * signal.get('capacitance', 1.0):.5e}")

    # Clock wires take their own fit, weighted by the share of routed clock
    # wire on each layer. Global-route estimates price every net by the
    # layer values above, clock nets included.
    clock = fit.get("clock", {})
    shares = clock.get("length_shares", {})
    if shares:
        clock_rc = [0.0, 0.0]
        for layer, share in shares.items():
            factors = clock.get("layers", {}).get(layer, {})
            clock_rc[0] += share * LAYER_RC[layer][0] * factors.get("resistance", 1.0)
            clock_rc[1] += share * LAYER_RC[layer][1] * factors.get("capacitance", 1.0)
        lines.append(f"set_wire_rc -clock -resistance {clock_rc[0]:.5e} -capacitance {clock_rc[1]:.5e}")
    else:
        lines.append("set_wire_rc -clock -layer M5")
    note = "# no correlation fit yet: platform values\n" if not fit else f"# fitted: {fit.get('source', args.fit)}\n"
    write(out / "rc.tcl", note + "\n".join(lines) + "\n")

    # ------------------------------------------------------------ variables
    lefs = [str(TECH_LEF)] + [str(LEF_DIR / f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in THRESHOLDS.values()]
    macro_lefs = [str(LEF_DIR / f"{macro}.lef") for macro in MACROS]
    gds = [str(PLATFORM / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in THRESHOLDS.values()]

    tcl = [
        f"set tech(dir)           {out}",
        f"set tech(site)          {SITE}",
        f"set tech(lef)           [list {' '.join(lefs)}]",
        f"set tech(macro_lef)     [list {' '.join(macro_lefs)}]",
        f"set tech(macro_lib)     [list {' '.join(macro_libs)}]",
        f"set tech(gds)           [list {' '.join(gds)}]",
        f"set tech(rcx_rules)     {PLATFORM / 'rcx_patterns.rules'}",
        f"set tech(tracks)        {out / 'tracks.tcl'}",
        f"set tech(rc)            {out / 'rc.tcl'}",
        f"set tech(tap_cell)      {TAP_CELL}",
        f"set tech(tie_high)      [list {' '.join(TIE_HIGH)}]",
        f"set tech(tie_low)       [list {' '.join(TIE_LOW)}]",
        f"set tech(m7_group)      {group:.3f}",
        f"set tech(m7_kept)       [list {' '.join(f'{M7_OFFSET + k * M7_PITCH:.3f}' for k in M7_KEPT)}]",
    ]
    for corner in CORNERS:
        tcl.append(f"set tech(lib,{corner})        [list {' '.join(manifest['corners'][corner]['libs'])}]")
    for name in lists:
        tcl.append(f"set tech({name}) [split [string trim [read [open {out / 'cells' / (name + '.txt')}]]] \\n]")
    write(out / "tech.tcl", "\n".join(tcl) + "\n")

    mk = [
        f"TECH_LEF_FILES   = {' '.join(lefs)}",
        f"TECH_MACRO_LEF   = {' '.join(macro_lefs)}",
        f"TECH_MACRO_LIB   = {' '.join(macro_libs)}",
    ]
    for corner in CORNERS:
        mk.append(f"TECH_LIB_{corner.upper()}      = {' '.join(manifest['corners'][corner]['libs'])}")
    write(out / "tech.mk", "\n".join(mk) + "\n")

    manifest["lists"] = {name: len(values) for name, values in lists.items()}
    manifest["capacitance_ratio_setrc_to_rules"] = round(capacitance_ratio, 4)
    manifest["rc_fit"] = args.fit or None
    write(out / "manifest.json", json.dumps(manifest, indent=2) + "\n")
    print(f"make_tech: {len(cells)} cells, " + ", ".join(f"{k} {len(v)}" for k, v in lists.items()))


if __name__ == "__main__":
    main()
