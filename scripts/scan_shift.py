# ============================================================================
# scan_shift.py
# Scan chain trace and shift simulation of a netlist
# ============================================================================
# Exits 0 when every chain passes, 1 on a failed chain and 2 on an input that
# cannot be read or a simulation that cannot run. The last line is always
# SCAN PASS or SCAN FAIL.

import argparse
import os
import random
import re
import subprocess
import sys
import time


class InputError(Exception):
    pass


# ============================================================================
# Liberty functions
# ============================================================================

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ("end", None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def starts_operand(token):
        return token[0] in ("name", "const") or token in (("op", "!"), ("op", "("))

    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    # A blank between two operands is an AND in Liberty.
    def parse_and():
        node = parse_xor()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
            elif not starts_operand(peek()):
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take()
        if kind == "name":
            return ("name", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise InputError("unbalanced function: %s" % text)
            return node
        raise InputError("cannot read function: %s" % text)

    tree = parse_or()
    if peek()[0] != "end":
        raise InputError("cannot read function: %s" % text)
    return tree


def function_verilog(node):
    kind = node[0]
    if kind == "name":
        return node[1]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~%s" % function_verilog(node[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (function_verilog(node[1]), operator, function_verilog(node[2]))


def function_value(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - function_value(node[1], values)
    left = function_value(node[1], values)
    right = function_value(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def function_names(node, names=None):
    names = set() if names is None else names
    if node[0] == "name":
        names.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            function_names(child, names)
    return names


# ============================================================================
# Liberty cells
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.state = None
        self.clock_gate = None

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "input"]


GROUP_START = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("no Liberty file %s" % path)
        depth = 0
        cell = None
        cell_depth = 0
        group = None
        group_depth = 0
        with open(path) as source:
            for line in source:
                opened = line.count("{")
                closed = line.count("}")
                if opened:
                    match = GROUP_START.match(line)
                    if match and match.group(1) == "cell" and depth == 1:
                        name = match.group(2).strip()
                        if name in wanted and name not in cells:
                            cell = Cell(name)
                            cells[name] = cell
                            cell_depth = depth + 1
                    elif match and cell is not None and depth == cell_depth:
                        group = (match.group(1), match.group(2).strip())
                        group_depth = depth + 1
                        if group[0] in ("ff", "latch"):
                            cell.state = {"kind": group[0], "names": [n.strip() for n in group[1].split(",")]}
                        elif group[0] == "statetable":
                            cell.state = {"kind": "statetable"}
                elif cell is not None:
                    match = ATTRIBUTE.match(line)
                    if match and depth == cell_depth and match.group(1) == "clock_gating_integrated_cell":
                        cell.clock_gate = match.group(2).strip()
                    elif match and group is not None and depth == group_depth:
                        key, value = match.group(1), match.group(2).strip()
                        if group[0] == "pin":
                            direction, function = cell.pins.get(group[1], (None, None))
                            if key == "direction":
                                direction = value
                            elif key in ("function", "state_function"):
                                function = value
                            cell.pins[group[1]] = (direction, function)
                        elif group[0] in ("ff", "latch"):
                            cell.state[key] = value
                depth += opened - closed
                if cell is not None and depth < cell_depth:
                    cell = None
                if group is not None and depth < group_depth:
                    group = None
    return cells


# ============================================================================
# Cell models
# ============================================================================

def cell_model(cell):
    inputs = sorted(cell.inputs())
    outputs = sorted(cell.outputs())
    lines = ["module %s (%s);" % (cell.name, ", ".join(inputs + outputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin in outputs]

    if cell.clock_gate is not None:
        if cell.clock_gate != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise InputError("no model for clock gate %s (%s)" % (cell.name, cell.clock_gate))
        lines += ["  reg enable_latched;",
                  "  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;",
                  "  assign GCLK = CLK & enable_latched;",
                  "endmodule"]
        return "\n".join(lines)

    state = cell.state
    if state is not None:
        if state["kind"] not in ("ff", "latch") or "clear" in state or "preset" in state:
            raise InputError("no model for sequential cell %s" % cell.name)
        first, second = state["names"]
        lines.append("  reg %s;" % first)
        lines.append("  wire %s = ~%s;" % (second, first))
        if state["kind"] == "ff":
            clock = parse_function(state["clocked_on"])
            data = function_verilog(parse_function(state["next_state"]))
            if clock[0] == "name":
                edge = "posedge %s" % clock[1]
            elif clock[0] == "not" and clock[1][0] == "name":
                edge = "negedge %s" % clock[1][1]
            else:
                raise InputError("no model for clock %s of %s" % (state["clocked_on"], cell.name))
            lines.append("  always @(%s) %s <= %s;" % (edge, first, data))
        else:
            enable = function_verilog(parse_function(state["enable"]))
            data = function_verilog(parse_function(state["data_in"]))
            lines.append("  always @* if (%s) %s = %s;" % (enable, first, data))

    for pin in outputs:
        function = cell.pins[pin][1]
        if function is None:
            raise InputError("output %s of %s has no function" % (pin, cell.name))
        lines.append("  assign %s = %s;" % (pin, function_verilog(parse_function(function))))
    lines.append("endmodule")
    return "\n".join(lines)


def cell_roles(cell):
    """Role of a cell on a chain: buffer, inverter, scan flop or other."""
    outputs = cell.outputs()
    if cell.state is None and cell.clock_gate is None and len(outputs) == 1:
        tree = parse_function(cell.pins[outputs[0]][1] or "0")
        names = function_names(tree)
        if len(names) == 1:
            name = names.pop()
            low = function_value(tree, {name: 0})
            high = function_value(tree, {name: 1})
            if (low, high) == (0, 1):
                return {"role": "buffer", "input": name, "output": outputs[0]}
            if (low, high) == (1, 0):
                return {"role": "inverter", "input": name, "output": outputs[0]}
    state = cell.state
    if state is not None and state["kind"] == "ff" and {"SI", "SE"} <= set(cell.inputs()) and len(outputs) == 1:
        first, second = state["names"]
        next_state = parse_function(state["next_state"])
        output = parse_function(cell.pins[outputs[0]][1])
        others = sorted(function_names(next_state) - {"SI", "SE"})
        results = set()
        for others_value in range(1 << len(others)):
            shifted = []
            for scan_in in (0, 1):
                values = {name: (others_value >> bit) & 1 for bit, name in enumerate(others)}
                values.update({"SE": 1, "SI": scan_in})
                stored = function_value(next_state, values)
                shifted.append(function_value(output, {first: stored, second: 1 - stored}))
            results.add(tuple(shifted))
        shifted = list(results.pop()) if len(results) == 1 else None
        if shifted in ([0, 1], [1, 0]):
            clock = parse_function(state["clocked_on"])
            return {"role": "scan", "output": outputs[0], "inverts": shifted == [1, 0],
                    "clock": sorted(function_names(clock))[0]}
    if cell.clock_gate is not None:
        return {"role": "clock_gate", "input": "CLK", "output": "GCLK"}
    return {"role": "other"}


# ============================================================================
# Netlist
# ============================================================================

NETLIST_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xX" else "zzzz" if digit in "zZ" else format(int(digit, 16), "04b")
                       for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["const" + bit.lower() for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError("no netlist %s" % path)
    with open(path) as source:
        text = strip_comments(source.read())
    tokens = []
    for escaped, name, constant, number, symbol in NETLIST_TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("id", name))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        elif symbol:
            tokens.append(("sym", symbol))
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise InputError("%s: expected '%s' near token %d (%s)" % (path, value, position, tokens[position][1]))
        position += 1

    def read_range():
        nonlocal position
        expect("[")
        msb = int(tokens[position][1])
        position += 1
        expect(":")
        lsb = int(tokens[position][1])
        position += 1
        expect("]")
        return msb, lsb

    def read_expression(module):
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while True:
                bits += read_expression(module)
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if kind == "const":
            position += 1
            return constant_bits(value)
        if kind == "id":
            position += 1
            if tokens[position][1] == "[":
                position += 1
                first = int(tokens[position][1])
                position += 1
                if tokens[position][1] == ":":
                    position += 1
                    last = int(tokens[position][1])
                    position += 1
                    expect("]")
                    step = -1 if first >= last else 1
                    return ["%s[%d]" % (value, index) for index in range(first, last + step, step)]
                expect("]")
                return ["%s[%d]" % (value, first)]
            return module.bits(value)
        raise InputError("%s: cannot read expression near token %d (%s)" % (path, position, value))

    while position < len(tokens):
        if tokens[position][1] != "module":
            raise InputError("%s: expected module near token %d" % (path, position))
        position += 1
        module = Module(tokens[position][1])
        position += 1
        if tokens[position][1] == "(":
            position += 1
            while tokens[position][1] != ")":
                if tokens[position][0] == "id":
                    module.ports.append(tokens[position][1])
                position += 1
            position += 1
        expect(";")
        while tokens[position][1] != "endmodule":
            keyword = tokens[position][1]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position += 1
                span = read_range() if tokens[position][1] == "[" else None
                while True:
                    name = tokens[position][1]
                    position += 1
                    if span is not None:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                position += 1
                left = read_expression(module)
                expect("=")
                right = read_expression(module)
                expect(";")
                if len(left) != len(right):
                    raise InputError("%s: assign of %d bits from %d" % (path, len(left), len(right)))
                module.assigns += list(zip(left, right))
            else:
                master = keyword
                position += 1
                if tokens[position][1] == "#":
                    raise InputError("%s: parameters on instance of %s" % (path, master))
                name = tokens[position][1]
                position += 1
                expect("(")
                connections = {}
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    connections[pin] = [] if tokens[position][1] == ")" else read_expression(module)
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((master, name, connections))
        position += 1
        modules[module.name] = module
    return modules


# ============================================================================
# Chain trace
# ============================================================================

class Nets:
    """Bits joined by assigns, with the driver of each."""

    def __init__(self, module, roles, partitions):
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.drivers = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.add(bit, ("port", bit))
        self.pins = {}
        for master, name, connections in module.instances:
            self.pins[name] = (master, connections)
            if master in partitions:
                outputs = [pin for pin in connections if partitions[master].module.directions.get(pin) == "output"]
            else:
                role = roles.get(master)
                outputs = [] if role is None else role["outputs"]
            for pin in outputs:
                bits = connections.get(pin, [])
                for index, bit in enumerate(reversed(bits)):
                    self.add(bit, ("pin", name, pin, index))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def add(self, bit, driver):
        self.drivers.setdefault(self.find(bit), []).append(driver)

    def driver(self, bit):
        if bit.startswith("const"):
            return [("const", bit)]
        return self.drivers.get(self.find(bit), [])

    def pin_bit(self, instance, pin, index=0):
        bits = self.pins[instance][1].get(pin, [])
        if index >= len(bits):
            return None
        return bits[len(bits) - 1 - index]


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.segments = []
        self.inverters = 0
        self.buffers = 0
        self.clocks = set()
        self.errors = []
        self.length = 0
        self.inverts = False


class Level:
    def __init__(self, module, roles, partitions):
        self.module = module
        self.roles = roles
        self.partitions = partitions
        self.nets = Nets(module, roles, partitions)
        self.clock_cache = {}

    def scan_flops(self):
        return [name for master, name, _ in self.module.instances
                if self.roles.get(master, {}).get("role") == "scan"]

    def clock_of(self, bit):
        """Port that clocks a net, through buffers, inverters and clock gates."""
        start = bit
        seen = set()
        while True:
            if bit is None:
                return "?"
            key = self.nets.find(bit)
            if key in self.clock_cache:
                result = self.clock_cache[key]
                break
            if key in seen:
                result = "?"
                break
            seen.add(key)
            drivers = self.nets.driver(bit)
            if len(drivers) != 1:
                result = "?"
                break
            driver = drivers[0]
            if driver[0] == "port":
                result = driver[1]
                break
            if driver[0] != "pin":
                result = "?"
                break
            master = self.nets.pins[driver[1]][0]
            role = self.roles.get(master, {})
            if role.get("role") not in ("buffer", "inverter", "clock_gate"):
                result = "?"
                break
            bit = self.nets.pin_bit(driver[1], role["input"])
        self.clock_cache[self.nets.find(start)] = result
        return result

    def trace(self, index):
        """Walks chain index from scan_out back to scan_in."""
        chain = Chain(index)
        bit = "scan_out[%d]" % index
        inverted = 0
        seen = set()
        while True:
            key = self.nets.find(bit) if not bit.startswith("const") else bit
            if key in seen:
                chain.errors.append("loop at net %s" % bit)
                break
            seen.add(key)
            drivers = self.nets.driver(bit)
            if not drivers:
                chain.errors.append("net %s has no driver" % bit)
                break
            if len(drivers) > 1:
                chain.errors.append("net %s has %d drivers" % (bit, len(drivers)))
                break
            driver = drivers[0]
            if driver[0] == "const":
                chain.errors.append("tied to %s" % driver[1][5:])
                break
            if driver[0] == "port":
                if driver[1] != "scan_in[%d]" % index:
                    chain.errors.append("starts at %s, not scan_in[%d]" % (driver[1], index))
                break
            _, instance, pin, pin_index = driver
            master = self.nets.pins[instance][0]
            if master in self.partitions:
                partition = self.partitions[master]
                if pin != "scan_out":
                    chain.errors.append("reaches %s/%s" % (instance, pin))
                    break
                inner = partition.chains.get(pin_index)
                if inner is None or inner.errors:
                    chain.errors.append("%s chain %d is broken" % (instance, pin_index))
                    break
                # Chain k of partition p is chain 8p + k of the top.
                number = re.search(r"(\d+)$", instance)
                if number and index != len(partition.chains) * int(number.group(1)) + pin_index:
                    chain.errors.append("runs through chain %d of %s" % (pin_index, instance))
                chain.segments.insert(0, (instance, pin_index, inner))
                chain.length += inner.length
                chain.inverters += inner.inverters
                inverted ^= int(inner.inverts)
                chain.clocks |= {self.clock_of(self.nets.pin_bit(instance, clock)) for clock in inner.clocks}
                bit = self.nets.pin_bit(instance, "scan_in", pin_index)
                continue
            role = self.roles.get(master, {"role": "other"})
            if role["role"] == "scan" and pin == role["output"]:
                chain.flops.insert(0, instance)
                chain.length += 1
                inverted ^= int(role["inverts"])
                chain.clocks.add(self.clock_of(self.nets.pin_bit(instance, role["clock"])))
                bit = self.nets.pin_bit(instance, "SI")
            elif role["role"] in ("buffer", "inverter"):
                if role["role"] == "inverter":
                    chain.inverters += 1
                    inverted ^= 1
                else:
                    chain.buffers += 1
                bit = self.nets.pin_bit(instance, role["input"])
            else:
                chain.errors.append("net %s driven by %s (%s), not a scan flop or buffer" % (bit, instance, master))
                break
            if bit is None:
                chain.errors.append("%s has no scan input connection" % instance)
                break
        chain.inverts = bool(inverted)
        if len(chain.clocks) > 1:
            chain.errors.append("flops of %d clocks (%s)" % (len(chain.clocks), " ".join(sorted(chain.clocks))))
        return chain

    def trace_all(self):
        count = len(self.module.bits("scan_out"))
        self.chains = {index: self.trace(index) for index in range(count)}
        return self.chains


# ============================================================================
# Simulation
# ============================================================================

def write_pattern(path, chains, cycles, seed):
    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    with open(path, "w") as target:
        for row in pattern:
            target.write("".join(str(bit) for bit in reversed(row)) + "\n")
    return pattern


def read_samples(path, chains, cycles):
    if not os.path.isfile(path):
        raise InputError("the simulation wrote no samples")
    rows = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if not line:
                continue
            if len(line) != chains:
                raise InputError("sample line of %d bits, expected %d" % (len(line), chains))
            rows.append(list(reversed(line.lower())))
    if len(rows) != cycles:
        raise InputError("%d samples, expected %d" % (len(rows), cycles))
    return rows


def shift_delay(pattern, samples, chain, cycles, delay):
    """Whether scan_out repeats scan_in after delay cycles, and inverted."""
    sent = 0
    seen = 0
    for cycle in range(cycles):
        sent |= pattern[cycle][chain] << cycle
        seen |= (samples[cycle][chain] == "1") << cycle
    valid = all(samples[cycle][chain] in "01" for cycle in range(cycles))
    mask = (1 << (cycles - delay)) - 1
    shifted = seen >> delay
    if not valid:
        return None
    if shifted & mask == sent & mask:
        return False
    if shifted & mask == ~sent & mask:
        return True
    return None


def measured_delay(pattern, samples, chain, cycles, limit):
    for delay in range(limit + 1):
        inverts = shift_delay(pattern, samples, chain, cycles, delay)
        if inverts is not None:
            return delay, inverts
    return None, None


def run(command, log, timeout):
    with open(log, "w") as target:
        try:
            result = subprocess.run(command, stdout=target, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise InputError("%s timed out after %d s, see %s" % (command[0], timeout, log))
        except OSError as error:
            raise InputError("cannot run %s: %s" % (command[0], error))
    if result.returncode != 0:
        with open(log) as source:
            tail = source.read().splitlines()[-15:]
        raise InputError("%s exited %d, see %s\n%s" % (os.path.basename(command[0]), result.returncode, log,
                                                       "\n".join(tail)))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[], help="MODULE=NETLIST")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--harness", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    failed = False
    try:
        failed = check(args)
    except InputError as error:
        print("scan: %s" % error)
        print("SCAN FAIL")
        return 2
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


def check(args):
    start = time.time()
    os.makedirs(args.out, exist_ok=True)

    # ---------------------------------------------------------------- netlists
    sources = [args.netlist]
    partition_files = {}
    for item in args.partition:
        name, _, path = item.partition("=")
        partition_files[name] = path
        sources.append(path)
    modules = {}
    for path in sources:
        for name, module in read_netlist(path).items():
            modules.setdefault(name, module)
    for name in [args.top] + list(partition_files):
        if name not in modules:
            raise InputError("no module %s in %s" % (name, " ".join(sources)))

    model_modules = set()
    for path in args.model:
        if not os.path.isfile(path):
            raise InputError("no model %s" % path)
        with open(path) as source:
            model_modules |= set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))

    masters = set()
    unconnected = {}
    for name in [args.top] + list(partition_files):
        for master, _, connections in modules[name].instances:
            masters.add(master)
            unconnected[master] = unconnected.get(master, True) and not connections
    library_masters = masters - set(partition_files) - set(modules)

    # ---------------------------------------------------------------- cells
    if not args.liberty:
        raise InputError("no Liberty files")
    cells = read_liberty(args.liberty, library_masters)
    roles = {}
    models = []
    for master in sorted(library_masters):
        cell = cells.get(master)
        if cell is None:
            if master in model_modules:
                continue
            if unconnected[master]:
                models.append("module %s;\nendmodule" % master)
                continue
            raise InputError("cell %s is in no Liberty file or model" % master)
        role = cell_roles(cell)
        role["outputs"] = cell.outputs()
        roles[master] = role
        if master not in model_modules:
            models.append(cell_model(cell))
    cell_file = os.path.join(args.out, "cells.v")
    with open(cell_file, "w") as target:
        target.write("\n\n".join(models) + "\n")

    # ---------------------------------------------------------------- trace
    partitions = {}
    for name in partition_files:
        partitions[name] = Level(modules[name], roles, {})
        partitions[name].trace_all()
    level = Level(modules[args.top], roles, partitions)
    chains = level.trace_all()

    failed = False
    flops = level.scan_flops()
    placed = {}
    for chain in chains.values():
        for flop in chain.flops:
            placed[flop] = placed.get(flop, 0) + 1
    partition_lines = []
    for master, name, _ in modules[args.top].instances:
        if master not in partitions:
            continue
        partition = partitions[master]
        inner_flops = partition.scan_flops()
        inner_placed = {}
        for chain in partition.chains.values():
            for flop in chain.flops:
                inner_placed[flop] = inner_placed.get(flop, 0) + 1
        used = sorted(index for chain in chains.values() for instance, index, _ in chain.segments
                      if instance == name)
        missing = [flop for flop in inner_flops if flop not in inner_placed]
        twice = [flop for flop, uses in inner_placed.items() if uses > 1]
        bad = missing or twice or used != sorted(partition.chains)
        failed |= bool(bad)
        partition_lines.append("%s scan flops: %s %d, %d on its chains, %d on none, %d twice, chains used %s"
                               % ("FAIL" if bad else "PASS", name, len(inner_flops), len(inner_placed),
                                  len(missing), len(twice), ",".join(str(index) for index in used) or "none"))

    # ---------------------------------------------------------------- shift
    count = len(chains)
    longest = max([chain.length for chain in chains.values()] + [1])
    cycles = longest + args.margin
    pattern_file = os.path.join(args.out, "pattern.mem")
    sample_file = os.path.join(args.out, "samples.txt")
    pattern = write_pattern(pattern_file, count, cycles, args.seed)
    trace_seconds = time.time() - start

    files = [cell_file] + args.model + list(partition_files.values()) + [args.netlist, args.harness]
    defines = ["-DSCAN_TOP"] if partitions else []
    build_start = time.time()
    obj = os.path.join(args.out, "obj")
    run([args.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(args.jobs),
         "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-GCHAINS=%d" % count, "-GCYCLES=%d" % cycles,
         "-Mdir", obj] + defines + files, os.path.join(args.out, "build.log"), args.timeout)
    build_seconds = time.time() - build_start

    run_start = time.time()
    if os.path.exists(sample_file):
        os.remove(sample_file)
    run([os.path.join(obj, "Vscan_shift_tb"), "+pattern=%s" % pattern_file, "+samples=%s" % sample_file],
        os.path.join(args.out, "run.log"), args.timeout)
    samples = read_samples(sample_file, count, cycles)
    run_seconds = time.time() - run_start

    # ---------------------------------------------------------------- report
    print("scan: %s from %s, %d chains, %d shift cycles of 10 ns" % (args.top, args.netlist, count, cycles))
    for index in range(count):
        chain = chains[index]
        delay, inverts = measured_delay(pattern, samples, index, cycles, cycles - args.margin // 2)
        where = " ".join("%s/%d" % (instance, inner) for instance, inner, _ in chain.segments) or args.top
        clock = ",".join(sorted(chain.clocks)) or "-"
        polarity = "inverting" if chain.inverts else "true"
        reasons = list(chain.errors)
        if delay is None:
            reasons.append("scan_out matches scan_in at no shift count")
        elif not chain.errors and (delay != chain.length or inverts != chain.inverts):
            reasons.append("scan_out repeats scan_in after %d cycles%s" % (delay, ", inverted" if inverts else ""))
        if chain.length == 0 and not chain.errors:
            reasons.append("no scan flops")
        shifted = "-" if delay is None else str(delay)
        failed |= bool(reasons)
        print("%s chain %-3d %-16s %-9s %5d flops %2d inverters %-9s shift %5s%s"
              % ("FAIL" if reasons else "PASS", index, where, clock, chain.length, chain.inverters, polarity,
                 shifted, "  " + "; ".join(reasons) if reasons else ""))

    missing = [flop for flop in flops if flop not in placed]
    twice = [flop for flop, uses in placed.items() if uses > 1]
    own_bad = bool(missing or twice)
    failed |= own_bad
    print("%s scan flops: %s %d, %d on chains, %d on none, %d twice"
          % ("FAIL" if own_bad else "PASS", args.top, len(flops), len(placed), len(missing), len(twice)))
    for flop in (missing + twice)[:10]:
        print("  %s" % flop)
    for line in partition_lines:
        print(line)
    total = len(flops) + sum(len(partitions[master].scan_flops()) for master, _, _ in modules[args.top].instances
                             if master in partitions)
    print("scan: %d scan flops in the design, %d on chains" % (total, sum(chain.length for chain in chains.values())))
    print("scan: trace %.1f s, build %.1f s, shift %.1f s" % (trace_seconds, build_seconds, run_seconds))
    return failed


if __name__ == "__main__":
    sys.exit(main())
