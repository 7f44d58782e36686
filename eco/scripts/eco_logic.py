#!/usr/bin/env python3
# ============================================================================
#  eco_logic.py  Cells of an ECO's synthesized logic as a Tcl list
# ============================================================================

"""Reads the flat netlist of an ECO's added logic and writes its cells,
nets and pass-through ports as Tcl lists for the ECO script. Registers take
the names that they have in the patched design's synthesized netlist, so
that sign-off pairs them; every other cell takes the given prefix.
"""

import argparse
import re
import sys

CELL = re.compile(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def bits(ports):
    names = {}
    for direction, high, low, name in ports:
        if high:
            for index in range(int(low), int(high) + 1):
                names[f"{name}[{index}]"] = direction
        else:
            names[name] = direction
    return names


def register_names(netlist):
    """Registers of a synthesized netlist, by their name before the '$'"""
    names = {}
    for line in open(netlist):
        match = re.match(r"\s*(?:DFF|SDF)\w*\s+\\?(\S+)", line)
        if match:
            names[match.group(1).split("$")[0]] = match.group(1)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logic", required=True, help="synthesized ECO logic")
    parser.add_argument("--design", required=True, help="patched design's synthesized netlist")
    parser.add_argument("--frozen", required=True, help="frozen design's synthesized netlist")
    parser.add_argument("--register", action="append", default=[],
                        help="LOGIC=DESIGN name rule, with {i} for an index")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.logic).read()
    body = text[text.index(");") + 2:]
    ports = bits(PORT.findall(body))
    frozen = register_names(args.frozen)
    new_registers = {k: v for k, v in register_names(args.design).items() if k not in frozen}

    def net(name):
        name = name.strip().lstrip("\\")
        if name in ports:
            return f"port {name}"
        if re.fullmatch(r"1'b[01]", name):
            sys.exit(f"eco_logic: constant {name} needs a tie cell")
        return f"net {args.prefix}{name}"

    cells, used = [], set()
    for statement in body.split(";"):
        match = CELL.fullmatch(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign"):
            continue
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        if master.startswith("DFF"):
            base = name.split("$")[0]
            target = None
            for rule in args.register:
                logic, design = rule.split("=")
                pattern = re.escape(logic).replace(r"\{i\}", r"(\d+)")
                match = re.fullmatch(pattern, base)
                if match:
                    target = design.replace("{i}", match.group(1)) if match.groups() else design
            if target not in new_registers:
                sys.exit(f"eco_logic: register {name} has no new register in the patched design ({target})")
            used.add(target)
            name = new_registers[target]
        else:
            name = args.prefix + name
        connections = [(pin, net(signal)) for pin, signal in PIN.findall(pins)]
        cells.append((name, master, connections))

    missing = set(new_registers) - used
    if missing:
        sys.exit(f"eco_logic: {len(missing)} new registers of the patched design are not in the logic, "
                 f"such as {sorted(missing)[0]}")

    passes = []
    for target, source in ASSIGN.findall(body):
        target, source = target.lstrip("\\"), source.lstrip("\\")
        if target not in ports or source not in ports:
            sys.exit(f"eco_logic: assignment {target} = {source} is not a port pass-through")
        passes.append((target, source))

    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/eco_logic.py from {args.logic}\n")
        out.write("set eco_cells {\n")
        for name, master, connections in cells:
            pins = " ".join(f"{pin} {{{signal}}}" for pin, signal in connections)
            out.write(f"    {{{{{name}}} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_passes {\n")
        for target, source in passes:
            out.write(f"    {{{{{target}}} {{{source}}}}}\n")
        out.write("}\n")
    print(f"eco_logic: {len(cells)} cells, {sum(1 for c in cells if c[1].startswith('DFF'))} registers, "
          f"{len(passes)} pass-through ports")


if __name__ == "__main__":
    main()
