#!/usr/bin/env python3
# ============================================================================
# hold_cells.py
# Hold cells of a layout by stage and endpoint class
# ============================================================================

import argparse
import collections
import re
import sys

# The repair names each cell that it inserts for hold hold<N>.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUFx|HB\d)")
REGISTER_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE_MASTER = re.compile(r"^ICG")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

CLASSES = [
    ("input", "registers behind input ports"),
    ("partition_data", "block input pins, data"),
    ("partition_scan", "block scan_in pins"),
    ("partition_out", "block outputs into registers"),
    ("register", "register to register"),
    ("scan", "scan inputs (SI)"),
    ("gate", "clock-gate enables"),
    ("output", "output ports"),
    ("other", "other ends"),
]
CLASS_NAMES = dict(CLASSES)


def fail(message):
    print(f"FAIL hold_cells {message}")
    sys.exit(1)


# ---------------------------------------------------------------- LEF pin directions
def read_directions(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions, blocks


# ---------------------------------------------------------------- DEF
def read_def(path, with_nets):
    masters = {}
    nets = {}
    section = None
    current = None
    collecting = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS ") and with_nets:
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                masters[words[1]] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    collecting = True
                    stripped = stripped[2 + len(current) + 1:]
                if collecting and current is not None:
                    head = stripped.split("+", 1)[0].split(";", 1)[0]
                    nets[current].extend(PAIR.findall(head))
                    if "+" in stripped or ";" in stripped:
                        collecting = False
    if not masters:
        fail(f"no components read from {path}")
    return masters, nets


# ---------------------------------------------------------------- tracing
class Layout:
    def __init__(self, masters, nets, directions, blocks):
        self.masters = masters
        self.directions = directions
        self.blocks = blocks
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    # A top input port drives its net, an output port loads it.
                    if self.is_output_port(net, pins):
                        self.loads[net].append((inst, pin))
                    else:
                        self.driver[net] = (inst, pin)
                    continue
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))

    def is_output_port(self, net, pins):
        # A port whose net has a cell output on it is an output port.
        return any(inst != "PIN" and self.direction(inst, pin) == "OUTPUT" for inst, pin in pins)

    def direction(self, inst, pin):
        master = self.masters.get(inst)
        return self.directions.get((master, pin), "")

    def is_buffer(self, inst):
        return inst != "PIN" and BUFFER_MASTER.match(self.masters.get(inst, "")) is not None

    def ends(self, inst):
        """Endpoints reached from a cell's output through buffers."""
        found = []
        stack = [inst]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            net = self.net_of.get((cell, "Y"))
            for load in self.loads.get(net, []):
                if self.is_buffer(load[0]):
                    stack.append(load[0])
                else:
                    found.append(load)
        return found

    def source(self, inst, pin):
        """The first driver behind a pin that is not a buffer."""
        for _ in range(64):
            driver = self.driver.get(self.net_of.get((inst, pin)))
            if driver is None:
                return None
            if not self.is_buffer(driver[0]):
                return driver
            inst, pin = driver[0], "A"
        return None

    def end_class(self, end):
        inst, pin = end
        if inst == "PIN":
            return "output"
        master = self.masters.get(inst, "")
        if master in self.blocks:
            return "partition_scan" if pin.startswith("scan_in") else "partition_data"
        if GATE_MASTER.match(master):
            return "gate"
        if not REGISTER_MASTER.match(master):
            return "other"
        if pin == "SI":
            return "scan"
        driver = self.source(inst, pin)
        if driver is None:
            return "other"
        if driver[0] == "PIN":
            return "input"
        if self.masters.get(driver[0], "") in self.blocks:
            return "partition_out"
        return "register"


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Hold cells by stage and endpoint class")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="earlier stages in flow order; a cell counts at the first that holds it")
    parser.add_argument("--final", required=True, metavar="NAME=DEF")
    parser.add_argument("--max", type=int, default=None, help="most hold cells allowed in the final layout")
    parser.add_argument("--level", default="")
    parser.add_argument("--list", default=None, help="write each hold cell with its stage, class and ends")
    arguments = parser.parse_args()

    directions, blocks = read_directions(arguments.lef)
    if not directions:
        fail("no pin directions in the LEF files")
    final_name, final_path = arguments.final.split("=", 1)
    masters, nets = read_def(final_path, with_nets=True)
    if not nets:
        fail(f"no nets read from {final_path}")
    layout = Layout(masters, nets, directions, blocks)

    stages = []
    for entry in arguments.stage:
        name, path = entry.split("=", 1)
        stage_masters, _ = read_def(path, with_nets=False)
        stages.append((name, set(stage_masters)))
    stage_names = [name for name, _ in stages] + [final_name]

    cells = sorted(name for name in masters if HOLD_NAME.match(name))
    table = collections.Counter()
    unread = 0
    rows = []
    for cell in cells:
        stage = next((name for name, present in stages if cell in present), final_name)
        ends = layout.ends(cell)
        if not ends:
            unread += 1
        classes = sorted({layout.end_class(end) for end in ends},
                         key=lambda key: [name for name, _ in CLASSES].index(key))
        kind = classes[0] if classes else "other"
        table[(stage, kind)] += 1
        rows.append((cell, masters[cell], stage, kind, " ".join(f"{inst}/{pin}" for inst, pin in ends)))

    if arguments.list:
        with open(arguments.list, "w") as stream:
            stream.write("cell\tmaster\tstage\tclass\tends\n")
            for row in rows:
                stream.write("\t".join(row) + "\n")

    # ---------------------------------------------------------------- table
    width = max(len(text) for _, text in CLASSES)
    header = f"{'Class':<{width}}" + "".join(f"{name:>10}" for name in stage_names) + f"{'Total':>10}"
    print(f"hold cells of {arguments.level or final_path}, by the stage that inserted them")
    print(header)
    for key, text in CLASSES:
        counts = [table[(name, key)] for name in stage_names]
        if sum(counts):
            print(f"{text:<{width}}" + "".join(f"{count:>10}" for count in counts) + f"{sum(counts):>10}")
    totals = [sum(table[(name, key)] for key, _ in CLASSES) for name in stage_names]
    print(f"{'Total':<{width}}" + "".join(f"{count:>10}" for count in totals) + f"{sum(totals):>10}")

    if unread:
        fail(f"{unread} hold cells drive no endpoint that could be traced")
    total = len(cells)
    if arguments.max is not None:
        verdict = "PASS" if total <= arguments.max else "FAIL"
        print(f"{verdict} hold_cells {total} hold cells in the layout, at most {arguments.max}")
        if verdict == "FAIL":
            sys.exit(1)
    else:
        print(f"PASS hold_cells {total} hold cells in the layout, no bound")


if __name__ == "__main__":
    main()
