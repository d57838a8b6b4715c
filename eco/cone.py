#!/usr/bin/env python3
# ============================================================================
# cone.py
# Changed logic cone between two gate netlists
# ============================================================================
"""Find the logic of a patched synthesis netlist that the routed netlist lacks.

Both netlists are simulated on the same random and biased patterns, with
registers, macro outputs and input ports as free variables matched by name.
Register inputs, clock-gate enables, macro inputs and output ports whose
patterns differ are the changed endpoints. From each one the patched
netlist is walked back until a net whose patterns also appear in the routed
netlist; the gates passed on the way are the cone. A metal-only change
needs a point of change instead: a routed net that takes the new signal by
one AND or OR, which is written as inverters and two-input gates, the kinds
that the spare cells hold.
"""

import argparse
import hashlib
import heapq
import json
import re
import sys

import numpy as np

WORDS = 256                       # 64 patterns a word
BIASES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)
TRUST = 0.01                      # least share of ones and of zeros in a cut point
HELD = {"scan_en": 0}             # functional mode
SETUP_ENOUGH = 100.0              # ps of kept setup slack that rank alike

# ============================================================================
# Liberty
# ============================================================================


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            body = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
            cell = {"inputs": [], "outputs": {}, "kind": "logic"}
            if re.search(r"\bff\s*\(", body) or re.search(r"\blatch\s*\(", body):
                cell["kind"] = "register"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "clock_gate"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
                pin_body = re.sub(r"\n\s*(timing|internal_power)\s*\(.*", "", pin_body, flags=re.S)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "input":
                    cell["inputs"].append(pin.group(1))
                else:
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = body[bus.end() - 1:block_end(body, bus.end() - 1) + 1]
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body).group(1)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body).group(1)
                bits = int(re.search(r"type\s*\(\s*" + width + r"\s*\)\s*\{[^}]*bit_width\s*:\s*(\d+)", text).group(1))
                for bit in range(bits):
                    name = f"{bus.group(1)}[{bit}]"
                    if direction == "input":
                        cell["inputs"].append(name)
                    else:
                        cell["outputs"][name] = None
            cells[match.group(1)] = cell
    return cells


COMPILED = {}


def compile_function(expression):
    if expression in COMPILED:
        return COMPILED[expression]
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", python)
    python = re.sub(r"\b1\b", "ONES", python)
    python = re.sub(r"\b0\b", "ZEROS", python)
    COMPILED[expression] = compile(python, expression, "eval")
    return COMPILED[expression]


# ============================================================================
# Netlists
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def expand(text, widths):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits += expand(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'b([01]+)", text)
    if constant:
        return ["1'b" + bit for bit in constant.group(2).rjust(int(constant.group(1)), "0")]
    ranged = re.fullmatch(r"(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]", text)
    if ranged:
        base, high, low = net_name(ranged.group(1)), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    name = net_name(text)
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return parts


def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    widths, ports = {}, {"input": [], "output": []}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
        if declaration:
            for name in declaration.group(5).split(","):
                name = net_name(name)
                if declaration.group(2):
                    widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) != "wire":
                    ports[declaration.group(1)] += expand(name, widths) if declaration.group(2) else [name]
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"cone: {path}: assign statements are not expected: {statement[:80]}")
        head = re.match(r"([\w]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not head:
            raise SystemExit(f"cone: {path}: unparsed statement: {statement[:80]}")
        master, name, connections = head.group(1), net_name(head.group(2)), head.group(3)
        if master not in cells:
            if connections.strip():
                raise SystemExit(f"cone: {path}: cell {master} has no Liberty")
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            bits = expand(pin.group(2), widths)
            if len(bits) == 1:
                pins[pin.group(1)] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
        instances[name] = (master, pins)
    return {"ports": ports, "instances": instances}


# ============================================================================
# Simulation
# ============================================================================


def patterns(key):
    """Patterns of one free variable. The bits of one register or port share
    a bias in each word, so whole words are often all zero, all one or equal
    to each other."""
    group = re.sub(r"\[\d+\]|\$.*$", "", key)
    choice = np.random.default_rng(int.from_bytes(hashlib.sha256(group.encode()).digest()[:8], "little"))
    biases = np.array(BIASES)[choice.integers(0, len(BIASES), WORDS)]
    generator = np.random.default_rng(int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little"))
    bits = generator.random((WORDS, 64)) < biases[:, None]
    return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = np.zeros(WORDS, dtype=np.uint64)


class Design:
    def __init__(self, netlist, cells):
        self.netlist, self.cells = netlist, cells
        self.value, self.driver, self.loads = {}, {}, {}
        self.overrides = {}
        self.endpoints = {}
        self.level = {}
        for name, (master, pins) in netlist["instances"].items():
            cell = cells[master]
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def source(self, net):
        """Key of the free variable behind a net, or None for logic."""
        if net in self.netlist["ports"]["input"]:
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        master = self.netlist["instances"][name][0]
        kind = self.cells[master]["kind"]
        if kind == "register":
            return "register:" + name
        if kind == "clock_gate":
            return "clock:" + name
        if self.cells[master]["outputs"][pin] is None:
            return f"macro:{name}/{pin}"
        return None

    def simulate(self):
        order, state = [], {}
        for net in list(self.driver) + self.netlist["ports"]["input"]:
            if self.source(net):
                self.value[net] = self.free(net)
                self.level[net] = 0
        waiting = {}
        ready = []
        for name, (master, pins) in self.netlist["instances"].items():
            cell = self.cells[master]
            if cell["kind"] != "logic" or not cell["outputs"] or all(f is None for f in cell["outputs"].values()):
                continue
            inputs = [pins[pin] for pin in cell["inputs"] if pin in pins]
            missing = {net for net in inputs if net not in self.value and not net.startswith("1'b")}
            waiting[name] = missing
            if not missing:
                ready.append(name)
        users = {}
        for name, missing in waiting.items():
            for net in missing:
                users.setdefault(net, []).append(name)
        while ready:
            name = ready.pop()
            master, pins = self.netlist["instances"][name]
            cell = self.cells[master]
            values = {pin: self.constant(pins[pin]) for pin in cell["inputs"] if pin in pins}
            level = 1 + max([self.level.get(pins[pin], 0) for pin in cell["inputs"] if pin in pins] or [0])
            for pin, function in cell["outputs"].items():
                if pin not in pins:
                    continue
                net = pins[pin]
                self.value[net] = eval(compile_function(function), {"pins": values, "ONES": ONES, "ZEROS": ZEROS})
                self.level[net] = level
                for user in users.get(net, []):
                    waiting[user].discard(net)
                    if not waiting[user]:
                        ready.append(user)
        stuck = [name for name, missing in waiting.items() if missing]
        if stuck:
            raise SystemExit(f"cone: {len(stuck)} gates never evaluated (loop or undriven input), such as {stuck[0]}")

    def free(self, net):
        key = self.source(net)
        if key in self.overrides:
            stored = self.overrides[key]
            if key.startswith("register:") and self.driver[net][1] == "QN":
                return ~stored
            return stored.copy()
        if key.startswith("port:") and net in HELD:
            return ONES.copy() if HELD[net] else ZEROS.copy()
        if key.startswith("register:"):
            name, pin = self.driver[net]
            stored = patterns(key)
            return ~stored if pin == "QN" else stored
        return patterns(key)

    def constant(self, net):
        if net == "1'b1":
            return ONES
        if net == "1'b0":
            return ZEROS
        return self.value[net]

    def resimulate(self, start, array, overlay=None):
        """Values of the fanout of one net when that net takes new values,
        on top of the values that overlay already changed. Gates are
        evaluated in level order, so each sees its inputs' final values."""
        changed = dict(overlay or {})
        changed[start] = array
        queue, queued = [], set()

        def push(net):
            for name, _ in self.loads.get(net, []):
                master, pins = self.netlist["instances"][name]
                cell = self.cells[master]
                if name in queued or cell["kind"] != "logic" or not cell["outputs"] \
                        or any(f is None for f in cell["outputs"].values()):
                    continue
                level = max(self.level.get(pins[pin], 0) for pin in cell["outputs"] if pin in pins)
                heapq.heappush(queue, (level, name))
                queued.add(name)

        push(start)
        while queue:
            _, name = heapq.heappop(queue)
            master, pins = self.netlist["instances"][name]
            cell = self.cells[master]
            values = {pin: changed.get(pins[pin], self.constant(pins[pin])) for pin in cell["inputs"] if pin in pins}
            for pin, function in cell["outputs"].items():
                if pin not in pins:
                    continue
                result = eval(compile_function(function), {"pins": values, "ONES": ONES, "ZEROS": ZEROS})
                if not np.array_equal(result, changed.get(pins[pin], self.value[pins[pin]])):
                    changed[pins[pin]] = result
                    push(pins[pin])
        return changed

    def endpoint_pins(self):
        """Endpoint key to (instance, pin, net)."""
        found = {}
        for name, (master, pins) in self.netlist["instances"].items():
            cell = self.cells[master]
            if cell["kind"] == "register":
                found["register:" + name] = (name, "D", pins["D"])
            elif cell["kind"] == "clock_gate":
                found["enable:" + name] = (name, "ENA", pins["ENA"])
            elif cell["outputs"] and all(f is None for f in cell["outputs"].values()):
                for pin in cell["inputs"]:
                    if pin in pins and "clk" not in pin:
                        found[f"macro:{name}/{pin}"] = (name, pin, pins[pin])
        for port in self.netlist["ports"]["output"]:
            if not port.startswith("scan_out"):
                found["port:" + port] = (None, port, port)
        return found


def signature(array):
    return array.tobytes()


def trusted(array):
    ones = int(np.unpackbits(array.view(np.uint8)).sum())
    total = array.size * 64
    return TRUST * total <= ones <= (1 - TRUST) * total


# ============================================================================
# Cone and sweep
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--timing", required=True, help="net, setup slack and arrival (ps) of the routed design")
    parser.add_argument("--held-nets", help="nets with wiring on the layers that the ECO keeps")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="JSON of the patch")
    parser.add_argument("--tcl", required=True, help="the patch as Tcl lists for the layout")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    routed = Design(read_netlist(arguments.routed, cells), cells)
    patched = Design(read_netlist(arguments.patched, cells), cells)
    routed.simulate()
    patched.simulate()

    # ---------------------------------------------------------------- endpoints
    routed_ends = routed.endpoint_pins()
    patched_ends = patched.endpoint_pins()
    unmatched = sorted(set(patched_ends) - set(routed_ends))
    if unmatched:
        raise SystemExit(f"cone: {len(unmatched)} endpoints of the patched netlist are not in the routed one, such as {unmatched[0]}")
    changed = []
    for key, (_, _, net) in sorted(patched_ends.items()):
        if signature(patched.constant(net)) != signature(routed.constant(routed_ends[key][2])):
            changed.append(key)
    if not changed:
        raise SystemExit("cone: no endpoint changed")

    # ---------------------------------------------------------------- cut points
    known = {}
    for net, array in routed.value.items():
        if routed.source(net) and routed.source(net).startswith("clock:"):
            continue
        if not trusted(array):
            continue
        key = signature(array)
        if key not in known or routed.level[net] < routed.level[known[key]]:
            known[key] = net

    def routed_net(net):
        key = patched.source(net)
        if key and not key.startswith("clock:"):
            if key.startswith("port:"):
                return net
            name, pin = patched.driver[net]
            if name not in routed.netlist["instances"]:
                raise SystemExit(f"cone: {name} of the patched netlist is not in the routed one")
            return routed.netlist["instances"][name][1][pin]
        if net.startswith("1'b"):
            return None
        array = patched.value[net]
        if trusted(array):
            return known.get(signature(array))
        return None

    def walk(starts):
        cone, mapping, stack = {}, {}, list(starts)
        while stack:
            net = stack.pop()
            if net in mapping or net.startswith("1'b"):
                continue
            target = routed_net(net)
            if target is not None:
                mapping[net] = target
                continue
            name, _ = patched.driver[net]
            master, pins = patched.netlist["instances"][name]
            mapping[net] = arguments.prefix + "net_" + net.strip("_")
            cone[name] = (master, pins)
            for pin in cells[master]["inputs"]:
                if pin in pins:
                    stack.append(pins[pin])
        return cone, mapping

    # ---------------------------------------------------------------- points of change
    # The patched netlist may spread the change over many gates, while the
    # routed netlist needs it at a few nets only: routed nets X whose loads
    # all take X AND S (or X OR S) for a new signal S of the patched netlist.
    # S is taken where the new logic meets the old. A point is kept when it
    # puts right at least one endpoint and puts wrong none, and the points
    # that keep the most setup slack are tried first.
    full_cone, full_mapping = walk([patched_ends[key][2] for key in changed])
    routed_by_net = {net: key for key, (_, _, net) in routed_ends.items()}
    changed_routed = {routed_ends[key][2] for key in changed}

    common = None
    for net in changed_routed:
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if routed.source(current) is None and current in routed.driver:
                name, _ = routed.driver[current]
                master, pins = routed.netlist["instances"][name]
                stack += [pins[pin] for pin in cells[master]["inputs"] if pin in pins]
        common = seen if common is None else common | seen

    # S is a new net computed from registers and ports alone and read by a
    # gate that also reads old logic.
    new_nets_full = [net for net in full_mapping if full_mapping[net].startswith(arguments.prefix)]

    def pure(net):
        cone, mapping = walk([net])
        return all(mapping[inner].startswith(arguments.prefix) or patched.source(inner) is not None
                   for inner in mapping)

    pure_nets = {net for net in new_nets_full if pure(net)}
    signals = []
    for net in sorted(pure_nets):
        for name, _ in patched.loads.get(net, []):
            master, pins = patched.netlist["instances"][name]
            outputs = [pins[pin] for pin in cells[master]["outputs"] if pin in pins]
            if any(output not in pure_nets for output in outputs):
                signals.append(net)
                break
    signals = sorted(set(signals), key=lambda net: (-len(walk([net])[0]), net))[:4]
    print(f"cone: new signals tried at the point of change: {', '.join(signals)}")
    # Each point is judged by the slack it would keep: its own slack less a
    # gate, or the time between the new signal's estimated arrival and the
    # point's required time. The points with most slack left go first.
    timing, hold = {}, {}
    for line in open(arguments.timing):
        net, slack, arrival, hold_slack, early_arrival = line.rstrip("\n").split("\t")
        timing[net] = (float(slack), float(arrival))
        hold[net] = float(hold_slack) - float(early_arrival)
    gate_delay = 35.0
    held_nets = set()
    if arguments.held_nets:
        held_nets = {line.strip() for line in open(arguments.held_nets) if line.strip()}

    def signal_arrival(signal):
        cone, mapping = walk([signal])
        leaves = [mapping[net] for net in mapping if not mapping[net].startswith(arguments.prefix)]
        depth = max(patched.level.get(signal, 0) - patched.level.get(net, 0)
                    for net in mapping if not mapping[net].startswith(arguments.prefix))
        return max(timing.get(leaf, (0.0, 0.0))[1] for leaf in leaves) + gate_delay * depth

    def kept_slack(point, arrival):
        if point not in timing:
            return -1e9
        slack, point_arrival = timing[point]
        return min(slack - gate_delay, point_arrival + slack - arrival - gate_delay)

    # Random patterns seldom show the new signal at work, so each point is
    # also checked on a second set in which the signal's own registers and
    # ports hold the value that makes it act.
    def focused(signal):
        cone, mapping = walk([signal])
        support = {patched.source(net) for net in mapping if patched.source(net) is not None}
        majority = int(np.unpackbits(patched.value[signal].view(np.uint8)).sum()) * 2 > WORDS * 64
        for constant in (ZEROS, ONES):
            patched_focus = Design(patched.netlist, cells)
            patched_focus.overrides = {key: constant for key in support}
            patched_focus.simulate()
            acting = patched_focus.value[signal]
            if np.array_equal(acting, ZEROS if majority else ONES):
                routed_focus = Design(routed.netlist, cells)
                routed_focus.overrides = patched_focus.overrides
                routed_focus.simulate()
                return routed_focus, patched_focus
        return None, None

    def mismatches(design, reference, nets, values):
        return {net for net in nets
                if not np.array_equal(values.get(net, design.value[net]),
                                      reference.constant(patched_ends[routed_by_net[net]][2]))}

    # Spare flops and other routed-only registers have no patched twin.
    all_routed_ends = {net for net, key in routed_by_net.items() if key in patched_ends}
    best = None
    for signal in signals:
        routed_focus, patched_focus = focused(signal)
        if routed_focus is None:
            continue
        value, value_focus = patched.value[signal], patched_focus.value[signal]
        arrival = signal_arrival(signal)
        overlay, overlay_focus, points = {}, {}, []
        wrong = mismatches(routed, patched, all_routed_ends, {})
        wrong_focus = mismatches(routed_focus, patched_focus, all_routed_ends, {})
        # Any net in the fan-in of the changed endpoints may take the new
        # signal; the trial below keeps a point only where the endpoints come
        # out as the patched netlist's, and the equivalence check proves it.
        candidates = []
        for point in common:
            if routed.source(point) is not None:
                continue
            for operation, inverted in (("and", False), ("and", True), ("or", False), ("or", True)):
                term_focus = ~value_focus if inverted else value_focus
                if operation == "and":
                    array_focus = routed_focus.value[point] & term_focus
                else:
                    array_focus = routed_focus.value[point] | term_focus
                if not np.array_equal(array_focus, routed_focus.value[point]):
                    candidates.append(point)
                    break
        print(f"cone: {len(candidates)} of the {len(common)} routed nets behind the changed endpoints can take the new signal")
        # A point whose wires reach a held layer comes last, since routing
        # it again would change that layer. Setup slack beyond SETUP_ENOUGH
        # counts the same, and among such points the one with the most delay
        # after it goes first, since the new signal then arrives with the
        # most hold slack.
        for point in sorted(candidates, key=lambda net: (net in held_nets, -min(kept_slack(net, arrival), SETUP_ENOUGH),
                                                         -hold.get(net, -1e9), net)):
            if not (wrong or wrong_focus):
                continue
            base = overlay.get(point, routed.value[point])
            base_focus = overlay_focus.get(point, routed_focus.value[point])
            for operation, inverted in (("and", False), ("and", True), ("or", False), ("or", True)):
                term, term_focus = (~value, ~value_focus) if inverted else (value, value_focus)
                if operation == "and":
                    array, array_focus = base & term, base_focus & term_focus
                else:
                    array, array_focus = base | term, base_focus | term_focus
                if np.array_equal(array_focus, base_focus):
                    continue
                values = routed.resimulate(point, array, overlay)
                values_focus = routed_focus.resimulate(point, array_focus, overlay_focus)
                reached = set(values) & all_routed_ends
                reached_focus = set(values_focus) & all_routed_ends
                now_wrong = (wrong - reached) | mismatches(routed, patched, reached, values)
                now_wrong_focus = (wrong_focus - reached_focus) | mismatches(routed_focus, patched_focus, reached_focus, values_focus)
                if not (now_wrong <= wrong and now_wrong_focus <= wrong_focus):
                    continue
                if len(now_wrong) + len(now_wrong_focus) >= len(wrong) + len(wrong_focus):
                    continue
                overlay, overlay_focus = values, values_focus
                wrong, wrong_focus = now_wrong, now_wrong_focus
                points.append((point, operation, inverted))
                break
        if not wrong and not wrong_focus:
            cone, mapping = walk([signal])
            best = (len(points), points, signal, cone, mapping)
            print(f"cone: new signal {signal} estimated at {arrival:.0f} ps; slack kept at the points: "
                  + ", ".join(f"{point} {kept_slack(point, arrival):.0f} ps{' (wires on held layers)' if point in held_nets else ''}"
                      for point, _, _ in points))
            break

    if best is None:
        raise SystemExit(f"cone: no point of change found; the whole cone of the changed endpoints "
                         f"({len(full_cone)} cells) is not mapped onto spare cells")
    _, points, signal, cone, mapping = best
    print(f"cone: {len(points)} points of change take the new signal {signal}: "
          + ", ".join(f"{point} {operation.upper()}{' NOT' if inverted else ''}" for point, operation, inverted in points))

    # ---------------------------------------------------------------- new signal as a literal
    # Spare cells hold inverters and two-input gates, so the new signal must
    # be a net of the routed design or its inverse.
    if len(cone) != 1:
        raise SystemExit(f"cone: the new signal takes {len(cone)} gates; only a routed net or its inverse is mapped onto spares")
    (master, pins), = cone.values()
    function = cells[master]["outputs"].get("Y")
    if function not in ("!A", "A"):
        raise SystemExit(f"cone: the new signal comes from {master}, neither an inverter nor a buffer")
    source = mapping[pins["A"]]
    if source.startswith(arguments.prefix):
        raise SystemExit(f"cone: the new signal's input {pins['A']} is not a net of the routed design")
    signal_inverted = function == "!A"

    # ---------------------------------------------------------------- spare gates
    # X AND NOT S is NOR2(NOT X, S), X OR NOT S is NAND2(NOT X, S); with S
    # itself the two-input gate comes first and the inverter after it.
    gates, moves, new_nets = [], [], []
    for index, (point, operation, inverted) in enumerate(points):
        if point in routed.netlist["ports"]["output"]:
            raise SystemExit(f"cone: the point of change {point} is an output port")
        negated = signal_inverted != inverted
        patched_net = f"{arguments.prefix}net_{point.strip('_')}_patched"
        middle_net = f"{arguments.prefix}net_{point.strip('_')}_middle"
        two_input = "NOR2" if (operation == "and") == negated else "NAND2"
        if negated:
            gates.append({"name": f"point_{index}_invert", "kind": "INV", "pins": {"A": point, "Y": middle_net}})
            gates.append({"name": f"point_{index}", "kind": two_input, "pins": {"A": middle_net, "B": source, "Y": patched_net}})
        else:
            gates.append({"name": f"point_{index}", "kind": two_input, "pins": {"A": point, "B": source, "Y": middle_net}})
            gates.append({"name": f"point_{index}_invert", "kind": "INV", "pins": {"A": middle_net, "Y": patched_net}})
        new_nets += [middle_net, patched_net]
        for name, pin in routed.loads.get(point, []):
            moves.append({"inst": name, "pin": pin, "from": point, "to": patched_net})

    touched = sorted({move["from"] for move in moves} | set(new_nets) | {source})
    patch = {
        "changed_endpoints": changed,
        "new_signal": {"net": source, "inverted": signal_inverted},
        "points_of_change": [{"net": point, "operation": operation, "inverted": inverted}
                             for point, operation, inverted in points],
        "whole_cone_cells": len(full_cone),
        "gates": gates,
        "new_nets": new_nets,
        "moves": moves,
        "touched_nets": touched,
        "patterns": WORDS * 64,
    }
    json.dump(patch, open(arguments.out, "w"), indent=1)

    def braces(items):
        return " ".join("{" + item + "}" for item in items)

    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by eco/cone.py from the routed and the patched netlist\n")
        tcl.write(f"set eco_signal {{{source}}}\n")
        ends = [f"{routed_ends[key][0]}/{routed_ends[key][1]}" for key in changed if routed_ends[key][0]]
        tcl.write(f"set eco_endpoints [list {braces(ends)}]\n")
        tcl.write(f"set eco_nets   [list {braces(new_nets)}]\n")
        gate_items = [f"{gate['name']} {gate['kind']} {{" + " ".join(f"{pin} {{{net}}}" for pin, net in gate["pins"].items()) + "}"
                      for gate in gates]
        tcl.write(f"set eco_gates [list {braces(gate_items)}]\n")
        moves_tcl = [f"{{{move['inst']}}} {move['pin']} {{{move['from']}}} {{{move['to']}}}" for move in moves]
        tcl.write(f"set eco_moves [list {braces(moves_tcl)}]\n")
    print(f"cone: {len(changed)} changed endpoints, whole cone {len(full_cone)} cells; the patch is "
          f"{len(gates)} spare gates and {len(moves)} moved pins, {len(touched)} nets touched ({WORDS * 64} patterns)")


if __name__ == "__main__":
    main()
