#!/usr/bin/env python3
# =============================================================================
# drop_ports.py
# Output ports of a netlist's top module turned into wires
# =============================================================================

# The equivalence check compares the layout's netlist with the RTL, whose scan
# outputs are tied low until the flow stitches the chains. The copy of the
# netlist keeps the chains as wires and loses these ports.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    start = re.search(rf"^module {re.escape(args.top)}\s*\(", text, re.M)
    if not start:
        print(f"ERROR: no module {args.top} in {args.source}")
        return 1
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    for port in args.port:
        if port not in names:
            print(f"ERROR: {args.top} has no port {port}")
            return 1
    kept = [name for name in names if name not in args.port]
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for port in args.port:
        body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", r"\1wire\2 " + port + ";",
                              body, count=1, flags=re.M)
        if count != 1:
            print(f"ERROR: no output declaration of {port} in {args.top}")
            return 1
    text = text[:start.end()] + ",\n    ".join(kept) + body + text[body_end:]
    open(args.target, "w").write(text)
    print(f"{args.target}: {args.top} without {', '.join(args.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
