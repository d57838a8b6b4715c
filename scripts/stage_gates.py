# ============================================================================
# stage_gates.py
# Stage gates of each level against sign-off's setup slack
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

STAGES = ("synth", "place", "cts", "grt")
KEYS   = ("stage", "wns_ps", "margin_ps", "result")


class Unreadable(Exception):
    pass


def read_gate(path, stage):
    if not os.path.exists(path):
        raise Unreadable("missing %s" % path)
    values = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in KEYS or words[0] in values:
                raise Unreadable("%s line %d unread: %s" % (path, number, line.strip()))
            values[words[0]] = words[1]
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise Unreadable("%s lacks %s" % (path, ", ".join(missing)))
    if values["stage"] != stage:
        raise Unreadable("%s names stage %s" % (path, values["stage"]))
    if values["result"] not in ("PASS", "FAIL"):
        raise Unreadable("%s has result %s" % (path, values["result"]))
    try:
        return float(values["wns_ps"]), float(values["margin_ps"]), values["result"]
    except ValueError:
        raise Unreadable("%s: wns_ps or margin_ps is no number" % path)


def signoff_wns(path):
    """Setup slack of func mode at SS, in ps, with the figure it came from."""
    if not os.path.exists(path):
        raise Unreadable("missing %s" % path)
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise Unreadable("%s: %s" % (path, error))

    # The gates belong to the layout at hand, so sign-off must have judged it.
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if not layouts:
        raise Unreadable("%s names no DEF among its inputs" % path)
    for layout in layouts:
        if not os.path.exists(layout):
            raise Unreadable("%s judged %s, which is gone" % (path, layout))
        with open(layout, "rb") as source:
            if hashlib.sha256(source.read()).hexdigest() != report["inputs"][layout]:
                raise Unreadable("%s judged an earlier %s" % (path, layout))

    figures = report.get("figures", {})
    for key, value in figures.items():
        if re.fullmatch(r"setup_slack_func_ss_ns", key, re.I) and isinstance(value, (int, float)):
            return 1000.0 * value, key
    # A run with one mode and corner names no mode or corner.
    if isinstance(figures.get("setup_slack_ns"), (int, float)):
        return 1000.0 * figures["setup_slack_ns"], "setup_slack_ns"
    found = sorted(key for key in figures if key.startswith("setup_slack"))
    raise Unreadable("%s has no setup slack of func at SS (setup figures: %s)" % (path, ", ".join(found) or "none"))


def main():
    parser = argparse.ArgumentParser(description="Stage gates against sign-off's setup slack")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORTS", "REPORT_JSON"),
                        help="level, folder of its gate_STAGE.txt files and sign-off's report.json")
    args = parser.parse_args()

    rows = []
    verdicts = []
    for name, reports, report_json in args.level:
        try:
            reference, figure = signoff_wns(report_json)
        except Unreadable as error:
            verdicts.append((False, "signoff_" + name, str(error)))
            reference, figure = None, None
        else:
            verdicts.append((True, "signoff_" + name, "setup WNS %.1f ps (%s)" % (reference, figure)))

        for stage in STAGES:
            path = os.path.join(reports, "gate_%s.txt" % stage)
            rule = "gate_%s_%s" % (name, stage)
            try:
                wns, margin, result = read_gate(path, stage)
            except Unreadable as error:
                rows.append((name, stage, None, None, "-", None))
                verdicts.append((False, rule, str(error)))
                continue
            shift = None if reference is None else max(0.0, wns - reference)
            rows.append((name, stage, wns, margin, result, shift))
            if shift is None:
                verdicts.append((False, rule, "result %s, and no sign-off slack to measure the shift against" % result))
                continue
            ok = result == "PASS" and margin >= shift
            verdicts.append((ok, rule, "result %s, margin %.1f ps against a shift of %.1f ps (%.1f to %.1f)"
                             % (result, margin, shift, wns, reference)))

    # ---------------------------------------------------------------- table
    def number(value):
        return "-" if value is None else "%.1f" % value

    print("%-10s %-6s %10s %10s %7s %10s" % ("Level", "Stage", "WNS, ps", "Margin, ps", "Result", "Shift, ps"))
    for name, stage, wns, margin, result, shift in rows:
        print("%-10s %-6s %10s %10s %7s %10s" % (name, stage, number(wns), number(margin), result, number(shift)))
    print()

    # ---------------------------------------------------------------- verdict
    for ok, rule, detail in verdicts:
        print("%-4s %-24s %s" % ("PASS" if ok else "FAIL", rule, detail))
    print()
    failed = not all(ok for ok, _, _ in verdicts)
    print("FAIL stage gates" if failed else "PASS stage gates")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
