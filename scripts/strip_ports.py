#!/usr/bin/env python3
# ============================================================================
# strip_ports.py
# Copy of a flat netlist with some outputs made wires
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of a flat netlist with some outputs made wires")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        if port not in ports:
            sys.exit(f"strip_ports: {args.top} has no port {port}")
        ports.remove(port)
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    new_header = "module %s (%s);" % (args.top, ",\n    ".join(ports))
    open(args.output, "w").write(text[:header.start()] + new_header + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
