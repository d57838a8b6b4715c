# ============================================================================
# remove_ports.py
# Turns output ports of a netlist into plain wires
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    start = re.search(r"^\s*module\s+%s\b" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit("remove_ports: no module %s in %s" % (args.top, args.netlist))
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit("remove_ports: module %s has no end" % args.top)
    module = text[start.start():end]

    header_end = module.find(");")
    header = module[:header_end]
    body = module[header_end:]
    for port in args.port:
        name = re.escape(port)
        header, listed = re.subn(r",\s*\b%s\b(?=\s*$)|\b%s\b\s*,\s*" % (name, name), "", header, count=1)
        body, declared = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % name, r"\1wire\2", body,
                                 count=1, flags=re.M)
        if listed != 1 or declared != 1:
            sys.exit("remove_ports: output %s of %s not found" % (port, args.top))

    with open(args.output, "w") as result:
        result.write(text[:start.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
