#!/usr/bin/env python3
"""Copy a flat structural netlist with some output ports of its top module turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(rf"^module\s+{re.escape(args.top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"{args.netlist}: no module {args.top}")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header, body = text[start.end():header_end], text[header_end:body_end]

    for port in args.port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"{args.netlist}: {port} is no port of {args.top}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")

    with open(args.output, "w") as out:
        out.write(text[:start.end()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
