#!/usr/bin/env python3
# ============================================================================
# top_drive.py
# Traces each partition's input pin to the top's register
# ============================================================================
"""Fails unless the given bit of a partition's input bus is driven, in the
top's routed netlist, through buffers and inverters alone from the register
that the pattern names for that partition."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", required=True, help="master of the partition, such as eqi_port")
    parser.add_argument("--bus", required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--register", required=True, help="register name with {index} for the partition number")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    drivers, partitions = {}, {}
    for master, name, connections in re.findall(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        name = name.lstrip("\\")
        if master == arguments.block:
            bits = [bit.strip() for bit in pins[arguments.bus].strip("{}").split(",")]
            if len(bits) != arguments.width:
                sys.exit(f"top_drive: {name}.{arguments.bus} has {len(bits)} bits, not {arguments.width}")
            partitions[name] = bits[arguments.width - 1 - arguments.bit]
            continue
        for pin in ("Y", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (master, name, pins)

    if not partitions:
        sys.exit(f"top_drive: no instance of {arguments.block}")
    failed = 0
    for name in sorted(partitions):
        index = re.search(r"(\d+)$", name).group(1)
        net, chain, inversions = partitions[name], [], 0
        while net in drivers:
            master, inst, pins = drivers[net]
            chain.append(f"{inst} ({master})")
            if "CLK" in pins:
                inversions += pins.get("QN") == net
                break
            if not re.match(r"(INV|BUF|HB)", master):
                break
            inversions += master.startswith("INV")
            net = pins.get("A", "")
        expected = arguments.register.format(index=index)
        # The pin must carry the register's value, not its complement.
        ok = bool(chain) and chain[-1].split(" ")[0] == expected and inversions % 2 == 0
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}.{arguments.bus}[{arguments.bit}] <- " + " <- ".join(chain or ["nothing"]))
    print(f"top_drive: {len(partitions) - failed} of {len(partitions)} partitions driven from their register")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
