#!/usr/bin/env python3
# ============================================================================
#  strip_ports.py  Turns netlist outputs into inner wires
# ============================================================================

import re
import sys


def strip(text, top, ports):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"module {top} not found")
    header_end = text.index(";", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.rstrip(")").split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"port {port} not found in the port list of {top}")
    kept = [name for name in names if name not in ports]
    new_header = "\n    " + ",\n    ".join(kept) + ")"
    text = text[:start.end()] + new_header + text[header_end:]

    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                              lambda match: f"{match[1]}wire{match[2] or ''} {port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"output declaration of {port} not found")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py NETLIST OUT TOP PORT...")
    netlist, out, top, *ports = sys.argv[1:]
    with open(netlist) as source:
        text = source.read()
    with open(out, "w") as target:
        target.write(strip(text, top, ports))


if __name__ == "__main__":
    main()
