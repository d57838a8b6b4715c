# ============================================================================
# check_floorplan.py
# Floorplan and scan rules of a placed level
# ============================================================================
# Runs under openroad -python for its odb module. A failed rule exits 1, an
# input that cannot be read exits 2.

import argparse
import os
import re
import sys
import tomllib

import odb

from tech_vars import Unreadable, make_variables

# ============================================================================
# Floorplan and scan targets
# ============================================================================

UTILIZATION           = 0.53
UTILIZATION_TOLERANCE = 0.02
CHANNEL_MAX_UM        = 12.0
DIE_RATIO             = 2.0
DIE_RATIO_TOLERANCE   = 0.001
PARTITIONS            = 8

LEVELS = {
    "eqi_port": {
        "pins": {
            "south": ["desc_in_*", "deq_in_*"],
            "north": ["desc_out_*", "hold_mask*"],
            "west":  ["ring_in_*"],
            "east":  ["ring_out_*"],
        },
        "chains": {"core_clk": 8},
        "signal_layer": "M6",
        "supply_layer": "M6",
    },
    "eqi_top": {
        "pins": {
            "south": ["desc_in_*", "deq_in_*"],
            "north": ["desc_out_*", "hold_mask*"],
            "west":  ["mgmt_*", "core_rst_n", "mgmt_rst_n"],
            "east":  ["scan_en", "scan_in*", "scan_out*"],
        },
        "chains": {"core_clk": 5, "mgmt_clk": 1},
        "signal_layer": "M7",
        "supply_layer": "M9",
    },
}


# ============================================================================
# Reading
# ============================================================================

def tcl_words(text):
    """Splits one Tcl list into words, keeping braced words whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index + 1
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise Unreadable("unbalanced braces in '%s'" % text)
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    settings = {}
    try:
        with open(path) as source:
            for line in source:
                match = re.match(r"^\s*set\s+settings\((\w+)\)\s+(.*?)\s*$", line)
                if match:
                    value = match.group(2)
                    words = tcl_words(value)
                    settings[match.group(1)] = words[0] if len(words) == 1 else value
    except OSError as error:
        raise Unreadable("settings %s: %s" % (path, error))
    for name in ("signal_layers", "clock_layers", "chains"):
        if name not in settings:
            raise Unreadable("settings %s has no settings(%s)" % (path, name))
    return settings


def script_value(path, pattern, what):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error))
    match = re.search(pattern, text, re.M)
    if not match:
        raise Unreadable("%s sets no %s" % (path, what))
    return match.group(1)


def read_limits(path):
    try:
        with open(path, "rb") as source:
            limits = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable("limits %s: %s" % (path, error))
    routing = limits.get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        raise Unreadable("limits %s have no [routing] top_layer and top_supply_layer" % path)
    return routing


def load_block(lefs, def_path):
    # odb aborts on a file it cannot open, so each is looked for first.
    for path in lefs + [def_path]:
        if not os.path.isfile(path):
            raise Unreadable("no file %s" % path)
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    if database.getTech() is None:
        raise Unreadable("no technology in %s" % " ".join(lefs))
    chip = odb.read_def(database.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise Unreadable("DEF %s" % def_path)
    return database, chip.getBlock()


# ============================================================================
# Geometry and netlist helpers
# ============================================================================

def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_text(block, box):
    return "(%.3f %.3f) (%.3f %.3f)" % (um(block, box.xMin()), um(block, box.yMin()),
                                        um(block, box.xMax()), um(block, box.yMax()))


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or \
        master.getType().startswith("ENDCAP")


def matches(name, patterns):
    for pattern in patterns:
        regex = "^" + re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?$"
        if re.match(regex, name):
            return True
    return False


def edge_of(die, box):
    sides = []
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def is_scan_flop(master):
    return master.findMTerm("SI") is not None and master.findMTerm("CLK") is not None


def is_register(master):
    return re.match(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)", master.getName()) is not None


def is_repeater(master):
    return re.match(r"^(BUF|INV|HB\d|CKINV|CKBUF)", master.getName()) is not None


def output_iterm(inst):
    outputs = [iterm for iterm in inst.getITerms()
               if iterm.getIoType() == "OUTPUT" and not iterm.getMTerm().getSigType() in ("POWER", "GROUND")]
    return outputs[0] if len(outputs) == 1 else None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def scan_sinks(net, limit=64):
    """Scan inputs, partition scan pins and scan ports that a net reaches through repeaters."""
    found = []
    pending = [net]
    seen = set()
    while pending and limit > 0:
        limit -= 1
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), None))
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                if pin.startswith("scan_in"):
                    found.append(("partition", "%s/%s" % (inst.getName(), pin), iterm))
            elif pin == "SI" and is_scan_flop(master):
                found.append(("flop", inst.getName(), inst))
            elif is_repeater(master) and len(signal_inputs(inst)) == 1:
                follower = output_iterm(inst)
                if follower is not None:
                    pending.append(follower.getNet())
    return found


def clock_source(inst, limit=32):
    """The port that drives a register's clock, through gates and repeaters."""
    iterm = inst.findITerm("CLK")
    while iterm is not None and limit > 0:
        limit -= 1
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [item for item in net.getITerms() if item.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        iterm = driver.findITerm("CLK")
        if iterm is None:
            inputs = signal_inputs(driver)
            iterm = inputs[0] if len(inputs) == 1 else None
    return None


# ============================================================================
# Rules
# ============================================================================

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def rule(self, name, ok, figure, details=()):
        print("%-4s %-22s %s" % ("PASS" if ok else "FAIL", name, figure))
        for line in list(details)[:10]:
            print("       %s" % line)
        if len(details) > 10:
            print("       ... %d more" % (len(details) - 10))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_utilization(report, block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cells = macros = physical = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif is_physical(master):
            physical += area
        else:
            cells += area
    if core_area <= 0:
        raise Unreadable("core area of %s is empty" % block.getName())
    utilization = (cells + macros) / core_area
    ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    report.rule("utilization", ok,
                "%.1f%% (cells %.1f + macros %.1f um2 over core %.1f um2; taps %.1f um2 more), target %.0f +- %.0f%%"
                % (100 * utilization, cells, macros, core_area, physical,
                   100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))


def check_keepouts(report, block, halo_um):
    halo = round(halo_um * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    faults = []
    for inst in block.getInsts():
        if is_macro(inst):
            continue
        box = inst.getBBox()
        for macro in macros:
            keep = macro.getBBox()
            if box.xMin() < keep.xMax() + halo and keep.xMin() - halo < box.xMax() and \
               box.yMin() < keep.yMax() + halo and keep.yMin() - halo < box.yMax():
                faults.append("%s %s within %.2f um of %s" % (inst.getName(), box_text(block, box), halo_um,
                                                             macro.getName()))
    report.rule("keepouts", len(macros) > 0 and not faults,
                "%d cells within the %.2f um halo of %d macros" % (len(faults), halo_um, len(macros)), faults)


def check_pins(report, block, sides):
    die = block.getDieArea()
    faults = []
    counted = 0
    for bterm in block.getBTerms():
        for side, patterns in sides.items():
            if not matches(bterm.getName(), patterns):
                continue
            counted += 1
            found = edge_of(die, bterm.getBBox())
            if found != side:
                faults.append("%s on %s, wanted %s" % (bterm.getName(), found, side))
    summary = ", ".join("%s %s" % ("/".join(patterns), side) for side, patterns in sides.items())
    report.rule("pin_sides", counted > 0 and not faults, "%d of %d pins off their edge (%s)"
                % (len(faults), counted, summary), faults)


def check_table_macros(report, block, channel_um):
    die = block.getDieArea()
    centre_x = (die.xMin() + die.xMax()) / 2
    centre_y = (die.yMin() + die.yMax()) / 2
    table = {}
    maps = []
    for inst in block.getInsts():
        if not is_macro(inst):
            continue
        match = re.search(r"way\D{0,3}(\d+).*?bank\D{0,3}(\d+)", inst.getName())
        if match:
            table[(int(match.group(1)), int(match.group(2)))] = inst
        elif "u_map" in inst.getName():
            maps.append(inst)
    if len(table) != 8 or len(maps) != 1:
        raise Unreadable("expected eight table macros and one map macro, found %d and %d" % (len(table), len(maps)))

    # Pins face the centre: their mean lies on the macro's inner half.
    faults = []
    for (way, bank), inst in sorted(table.items()):
        box = inst.getBBox()
        middle = (box.xMin() + box.xMax()) / 2
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        west_block = way in (0, 1)
        if west_block != (middle < centre_x):
            block_side = "west" if middle < centre_x else "east"
            faults.append("way %d bank %d stands in the %s block" % (way, bank, block_side))
        facing = "east" if pin_x > middle else "west"
        wanted = "east" if middle < centre_x else "west"
        if facing != wanted:
            faults.append("way %d bank %d (%s) has its pins on the %s side" % (way, bank, inst.getOrient(), facing))
        if bank == 1 and table[(way, 0)].getBBox().yMin() >= box.yMin():
            faults.append("way %d bank 1 is not north of bank 0" % way)
    report.rule("table_orientation", not faults, "%d faults over %d table macros (orientations %s)"
                % (len(faults), len(table), " ".join(sorted({str(inst.getOrient()) for inst in table.values()}))),
                faults)

    # Map north of the centre
    box = maps[0].getBBox()
    map_y = (box.yMin() + box.yMax()) / 2
    report.rule("map_position", map_y > centre_y and box.xMin() <= centre_x <= box.xMax(),
                "map macro %s, die centre (%.3f %.3f)" % (box_text(block, box), um(block, centre_x),
                                                          um(block, centre_y)))

    # Pin channels inside each block
    faults = []
    gaps = []
    for west, east in ((0, 1), (2, 3)):
        for bank in (0, 1):
            left, right = sorted((table[(west, bank)], table[(east, bank)]), key=lambda inst: inst.getBBox().xMin())
            gap = um(block, right.getBBox().xMin() - left.getBBox().xMax())
            gaps.append(gap)
            if abs(gap - channel_um) > 0.001:
                faults.append("ways %d and %d, bank %d: %.3f um" % (west, east, bank, gap))
    report.rule("pin_channels", not faults, "%s um, floorplan sets %.3f um"
                % (" ".join("%.3f" % gap for gap in gaps), channel_um), faults)


def check_partitions(report, block):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    report.rule("die_ratio", abs(ratio - DIE_RATIO) <= DIE_RATIO_TOLERANCE * DIE_RATIO,
                "%.4f (%.3f x %.3f um), target %.1f" % (ratio, um(block, die.dx()), um(block, die.dy()), DIE_RATIO))

    ports = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "eqi_port":
            match = re.search(r"port\D{0,3}(\d+)", inst.getName())
            if not match:
                raise Unreadable("partition %s has no port number" % inst.getName())
            ports[int(match.group(1))] = inst
    if sorted(ports) != list(range(PARTITIONS)):
        raise Unreadable("expected partitions 0 to %d, found %s" % (PARTITIONS - 1, sorted(ports)))

    # Rows and columns
    faults = []
    by_y = sorted(ports.values(), key=lambda inst: inst.getBBox().yMin())
    south = sorted(by_y[:PARTITIONS // 2], key=lambda inst: inst.getBBox().xMin())
    north = sorted(by_y[PARTITIONS // 2:], key=lambda inst: inst.getBBox().xMin())
    if max(inst.getBBox().yMax() for inst in south) > min(inst.getBBox().yMin() for inst in north):
        faults.append("the partitions do not stand in two rows")
    for column, (low, high) in enumerate(zip(south, north)):
        if low.getName() != ports[column].getName():
            faults.append("column %d south is %s, wanted port %d" % (column, low.getName(), column))
        if high.getName() != ports[PARTITIONS - 1 - column].getName():
            faults.append("column %d north is %s, wanted port %d" % (column, high.getName(), PARTITIONS - 1 - column))
        if str(low.getOrient()) != "R0":
            faults.append("%s in the south row is %s, wanted R0" % (low.getName(), low.getOrient()))
        if str(high.getOrient()) != "MY":
            faults.append("%s in the north row is %s, wanted MY" % (high.getName(), high.getOrient()))
    report.rule("partition_order", not faults, "south %s, north %s" % (
        " ".join("%s:%s" % (inst.getName(), inst.getOrient()) for inst in south),
        " ".join("%s:%s" % (inst.getName(), inst.getOrient()) for inst in north)), faults)

    # Channels between neighbours in each row and between the rows
    channels = []
    for row in (south, north):
        for left, right in zip(row, row[1:]):
            channels.append(("%s-%s" % (left.getName(), right.getName()),
                             um(block, right.getBBox().xMin() - left.getBBox().xMax())))
    channels.append(("rows", um(block, min(inst.getBBox().yMin() for inst in north)
                               - max(inst.getBBox().yMax() for inst in south))))
    faults = ["%s: %.3f um" % item for item in channels if not 0 < item[1] <= CHANNEL_MAX_UM]
    report.rule("channels", not faults, "widest %.3f um (columns %.3f, rows %.3f), at most %.1f um"
                % (max(width for _, width in channels), max(width for _, width in channels[:-1]),
                   channels[-1][1], CHANNEL_MAX_UM), faults)


def check_chains(report, block, level, settings):
    plan = LEVELS[level]["chains"]
    planned = tcl_words(settings["chains"])
    if len(planned) % 2:
        raise Unreadable("settings(chains) is not a list of clocks and chains: %s" % settings["chains"])
    owned = {}
    for clock, numbers in zip(planned[0::2], planned[1::2]):
        for number in tcl_words(numbers):
            owned[int(number)] = clock

    faults = []
    counts = {clock: sum(1 for owner in owned.values() if owner == clock) for clock in plan}
    if counts != plan or len(owned) != sum(plan.values()):
        faults.append("settings give %s, the plan %s" % (
            ", ".join("%d on %s" % (sum(1 for owner in owned.values() if owner == clock), clock)
                      for clock in sorted(set(owned.values()))),
            ", ".join("%d on %s" % (count, clock) for clock, count in plan.items())))

    # Walk each chain from its scan input.
    on_chain = {}
    lengths = {}
    for number, clock in sorted(owned.items()):
        bterm = block.findBTerm("scan_in[%d]" % number)
        if bterm is None or bterm.getNet() is None:
            faults.append("chain %d has no scan_in[%d]" % (number, number))
            continue
        net = bterm.getNet()
        length = 0
        clocks = set()
        while True:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                faults.append("chain %d after %d flops reaches %s" % (
                    number, length, ", ".join(name for _, name, _ in sinks) or "nothing"))
                break
            kind, name, inst = sinks[0]
            if kind == "port":
                if name != "scan_out[%d]" % number:
                    faults.append("chain %d ends at %s" % (number, name))
                break
            if kind == "partition":
                faults.append("chain %d, owned by the top, enters %s" % (number, name))
                break
            if name in on_chain:
                faults.append("chain %d reaches %s, already on chain %d" % (number, name, on_chain[name]))
                break
            on_chain[name] = number
            length += 1
            clocks.add(clock_source(inst))
            follower = inst.findITerm("QN") or inst.findITerm("Q")
            net = follower.getNet() if follower is not None else None
            if net is None:
                faults.append("chain %d stops at %s, whose output is open" % (number, name))
                break
        lengths[number] = length
        if length == 0:
            faults.append("chain %d holds no flops" % number)
        if clocks and clocks != {clock}:
            faults.append("chain %d mixes clocks %s, settings give %s" % (
                number, " ".join(sorted(str(item) for item in clocks)), clock))

    # Every register of the level is a scan flop on a chain.
    registers = [inst for inst in block.getInsts() if is_register(inst.getMaster())]
    missing = [inst.getName() for inst in registers if inst.getName() not in on_chain]
    plain = [inst.getName() for inst in registers if not is_scan_flop(inst.getMaster())]
    faults += ["%s is not a scan flop" % name for name in plain[:5]]
    faults += ["%s is on no chain" % name for name in missing[:5]]
    if len(missing) > 5:
        faults.append("%d more registers on no chain" % (len(missing) - 5))
    report.rule("scan_chains", not faults and len(registers) > 0,
                "%d chains, %d of %d registers on them, lengths %d to %d" % (
                    len(lengths), len(on_chain), len(registers),
                    min(lengths.values(), default=0), max(lengths.values(), default=0)), faults)

    # The partitions' chains pass through the top port by port.
    if level == "eqi_top":
        faults = []
        through = 0
        port_chains = 8
        for number in range(PARTITIONS * port_chains):
            port, chain = divmod(number, port_chains)
            bterm = block.findBTerm("scan_in[%d]" % number)
            sinks = scan_sinks(bterm.getNet()) if bterm is not None and bterm.getNet() is not None else []
            wanted = "u_port%d/scan_in[%d]" % (port, chain)
            if [name for _, name, _ in sinks] != [wanted]:
                faults.append("scan_in[%d] reaches %s, wanted %s" % (
                    number, ", ".join(name for _, name, _ in sinks) or "nothing", wanted))
                continue
            inst = block.findInst("u_port%d" % port)
            iterm = inst.findITerm("scan_out[%d]" % chain) if inst is not None else None
            sinks = scan_sinks(iterm.getNet()) if iterm is not None and iterm.getNet() is not None else []
            if [name for _, name, _ in sinks] != ["scan_out[%d]" % number]:
                faults.append("u_port%d/scan_out[%d] reaches %s, wanted scan_out[%d]" % (
                    port, chain, ", ".join(name for _, name, _ in sinks) or "nothing", number))
                continue
            through += 1
        report.rule("partition_chains", not faults, "%d of %d partition chains pass from scan_in to scan_out"
                    % (through, PARTITIONS * port_chains), faults)


def layer_level(tech, name):
    layer = tech.findLayer(name)
    if layer is None or layer.getRoutingLevel() == 0:
        raise Unreadable("no routing layer %s" % name)
    return layer.getRoutingLevel()


def check_layers(report, block, tech, level, settings, routing):
    wanted_signal = LEVELS[level]["signal_layer"]
    wanted_supply = LEVELS[level]["supply_layer"]
    faults = []

    # Settings and limits against the plan
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    if signal_top != wanted_signal:
        faults.append("settings(signal_layers) %s reaches %s, the plan %s" % (settings["signal_layers"], signal_top,
                                                                             wanted_signal))
    if layer_level(tech, clock_top) > layer_level(tech, wanted_signal):
        faults.append("settings(clock_layers) %s reaches above %s" % (settings["clock_layers"], wanted_signal))
    if routing["top_layer"] != wanted_signal or routing["top_supply_layer"] != wanted_supply:
        faults.append("limits give %s and %s, the plan %s and %s" % (
            routing["top_layer"], routing["top_supply_layer"], wanted_signal, wanted_supply))

    # Pins and supply wires in the design
    signal_limit = layer_level(tech, wanted_signal)
    supply_level = layer_level(tech, wanted_supply)
    supply_layers = set()
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if supply:
                    supply_layers.add(layer.getName())
                    if layer.getRoutingLevel() != supply_level:
                        faults.append("supply pin %s on %s" % (bterm.getName(), layer.getName()))
                elif layer.getRoutingLevel() > signal_limit:
                    faults.append("pin %s on %s" % (bterm.getName(), layer.getName()))
    if not supply_layers:
        faults.append("no supply pins")
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > supply_level:
                    faults.append("%s strap on %s" % (net.getName(), layer.getName()))
                    break
    report.rule("routing_layers", not faults, "signals %s (clocks %s), supply pins on %s; plan %s, supply %s" % (
        settings["signal_layers"], settings["clock_layers"], " ".join(sorted(supply_layers)) or "none",
        wanted_signal, wanted_supply), faults[:20])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--tech", required=True, help="the technology's make variables (tech.mk)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF, such as a partition's abstract")
    parser.add_argument("--start", help="DEF that enters global placement (partition utilization)")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        variables = make_variables(args.tech, ("TECH_LEF_FILES", "TECH_MACRO_LEF"))
        lefs = variables["TECH_LEF_FILES"] + variables["TECH_MACRO_LEF"] + args.lef
        settings = read_settings("%s/%s/settings.tcl" % (args.flow, args.level))
        routing = read_limits(args.limits)
        database, block = load_block(lefs, args.placed)
        print("floorplan: %s, %s" % (args.level, args.placed))

        if args.level == "eqi_port":
            if not args.start:
                raise Unreadable("the partition needs --start")
            floorplan = "%s/eqi_port/floorplan.tcl" % args.flow
            halo = float(script_value(floorplan, r"^\s*set\s+halo\s+([\d.]+)", "halo"))
            channel = float(script_value(floorplan, r"^\s*set\s+channel\s+([\d.]+)", "channel"))
            _, start = load_block(lefs, args.start)
            check_utilization(report, start)
            check_keepouts(report, block, halo)
            check_table_macros(report, block, channel)
        else:
            floorplan = "%s/eqi_top/floorplan.tcl" % args.flow
            halo = float(script_value(floorplan, r"-halo_width_x\s+([\d.]+)", "tap halo"))
            check_keepouts(report, block, halo)
            check_partitions(report, block)

        check_pins(report, block, LEVELS[args.level]["pins"])
        check_chains(report, block, args.level, settings)
        check_layers(report, block, database.getTech(), args.level, settings, routing)
    except Unreadable as error:
        print("FAIL read                   %s" % error)
        print("floorplan: %d passed, %d failed, stopped unread" % (report.passed, report.failed + 1))
        return 2

    print("floorplan: %d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
