#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_ports.py    Turn top outputs of a netlist into wires
# ------------------------------------------------------------------
"""Copy a gate netlist with some output ports of one module made internal.

The equivalence check compares functional behaviour only, so scan outputs
that the layout rewires are taken off both designs. The nets stay, so the
cells that drive them are kept.
"""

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

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.compile(r"(\bmodule\s+" + re.escape(args.top) + r"\s*\()([^;]*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: module {args.top} not found in {args.netlist}")
    body_end = text.find("endmodule", match.end())
    if body_end < 0:
        sys.exit(f"drop_ports: module {args.top} has no endmodule")

    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"drop_ports: {', '.join(missing)} not among the ports of {args.top}")
    kept = [name for name in names if name not in args.port]

    body = text[match.end():body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is declared {count} times as an output of {args.top}")

    result = (text[:match.start()] + match.group(1) + ", ".join(kept) + match.group(3)
              + body + text[body_end:])
    with open(args.output, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
