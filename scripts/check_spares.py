#!/usr/bin/env python3
# ============================================================================
#  check_spares.py  Spare cell islands of a layout against their table
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

ROW_UM  = 0.270
FLIPPED = {"N": "FS", "FS": "N"}

# Cells of one island by kind, as flow/spares.tcl lays them out
ISLAND_CELLS = {
    "flop":     ("SDFHx1_ASAP7_75t_L",  2),
    "nand2":    ("NAND2x1_ASAP7_75t_L", 4),
    "nor2":     ("NOR2x1_ASAP7_75t_L",  4),
    "inverter": ("INVx1_ASAP7_75t_L",   2),
    "aoi22":    ("AOI22x1_ASAP7_75t_L", 1),
    "oai22":    ("OAI22x1_ASAP7_75t_L", 1),
    "buffer":   ("BUFx2_ASAP7_75t_L",   1),
    "tie":      ("TIELOx1_ASAP7_75t_L", 3),
}
GATES = ("nand2", "nor2", "inverter", "aoi22", "oai22", "buffer")

SPARE     = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
BUFFER    = re.compile(r"^(BUFx|CKBUF|HB\d)")
INVERTER  = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


class ReadError(Exception):
    pass


# ============================================================================
#  Reading
# ============================================================================

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(?:::)?(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(folder):
    """Size and signal pin directions of each cell, from every LEF in a folder."""
    sizes, pins = {}, defaultdict(dict)
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro, pin, direction, use = None, None, None, None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif words[:1] == ["SIZE"] and macro and not pin:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin, direction, use = words[1], None, None
            elif words[:1] == ["DIRECTION"] and pin:
                direction = words[1]
            elif words[:1] == ["USE"] and pin:
                use = words[1]
            elif words[:2] == ["END", pin] and pin:
                if direction and use in (None, "SIGNAL", "CLOCK"):
                    pins[macro][pin] = direction
                pin = None
    if not sizes:
        raise ReadError(f"no LEF macros in {folder}")
    return sizes, pins


def read_table(path):
    """Island width, rows, and {id: (x, y, orientation)} of the spare table."""
    width, rows, islands = None, None, {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        words = text.split()
        if words[0] == "width" and len(words) == 2:
            width = float(words[1])
        elif words[0] == "rows" and len(words) == 2:
            rows = int(words[1])
        elif len(words) == 4 and re.fullmatch(r"\d+", words[0]) and words[3] in FLIPPED:
            if words[0] in islands:
                raise ReadError(f"{path}:{number}: island {words[0]} given twice")
            islands[words[0]] = (float(words[1]), float(words[2]), words[3])
        else:
            raise ReadError(f"{path}:{number}: cannot read '{text}'")
    if width is None or rows is None or not islands:
        raise ReadError(f"{path} gives no island width, rows or islands")
    return width, rows, islands


class Layout:
    """Components, ports and net connections of a DEF."""

    def __init__(self, path):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        sections = set()
        section, statement, complete = None, None, True

        def finish(text):
            if text is None:
                return
            if section == "COMPONENTS":
                self.add_component(text)
            elif section == "PINS":
                self.add_port(text)
            else:
                self.add_net(text)

        with open(path) as source:
            for line in source:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(line.split()[3])
                    match = re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", line)
                    if match:
                        section, statement = match.group(1), None
                        sections.add(section)
                    continue
                if line.startswith("END " + section):
                    finish(statement)
                    section, statement = None, None
                    continue
                # Only the connections, which come before the first
                # property, are kept of a net; its wires are skipped.
                text = line.strip()
                if text.startswith("- "):
                    finish(statement)
                    statement = text
                elif statement is not None and not complete:
                    statement += " " + text
                complete = section == "NETS" and re.search(r"(^|\s)[+;]", statement or "") is not None
        missing = sorted({"COMPONENTS", "PINS", "NETS"} - sections) + (["UNITS"] if self.units is None else [])
        if missing:
            raise ReadError(f"{path} has no {', '.join(missing)} section")
        if section is not None:
            raise ReadError(f"{path} ends inside its {section} section")

        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def add_component(self, text):
        match = re.match(r"- (\S+) (\S+)", text)
        if not match:
            raise ReadError(f"cannot read component '{text[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if place:
            status, x, y, orient = place.groups()
            self.components[match.group(1)] = (match.group(2), status, int(x) / self.units,
                                               int(y) / self.units, orient)
        else:
            self.components[match.group(1)] = (match.group(2), "UNPLACED", None, None, None)

    def add_port(self, text):
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        if not match:
            raise ReadError(f"cannot read pin '{text[:80]}'")
        if "+ SPECIAL" not in text:
            self.ports[match.group(1).replace("\\", "")] = direction.group(1) if direction else None

    def add_net(self, text):
        match = re.match(r"- (\S+)(.*)", text)
        if not match:
            raise ReadError(f"cannot read net '{text[:80]}'")
        head = re.split(r"(?:^|\s)[+;]", match.group(2))[0]
        self.nets[match.group(1)] = [(inst, pin.replace("\\", "") if inst == "PIN" else pin)
                                     for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]


# ============================================================================
#  Tracing
# ============================================================================

class Tracer:
    def __init__(self, layout, pins):
        self.layout = layout
        self.pins = pins

    def master(self, inst):
        return self.layout.components.get(inst, ("",))[0]

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.layout.ports.get(pin) == "INPUT" else "INPUT"
        return self.pins.get(self.master(inst), {}).get(pin)

    def driver(self, net):
        drivers = [pin for pin in self.layout.nets.get(net, []) if self.direction(*pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def source(self, net):
        """What drives a net through buffers and inverters: ((inst, pin), inversions)."""
        inversions, seen = 0, set()
        while net and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver, inversions
            master = self.master(driver[0])
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return driver, inversions
            if INVERTER.match(master):
                inversions += 1
            net = self.layout.net_of.get((driver[0], "A"))
        return None, inversions

    def sinks(self, net):
        """Inputs and output ports that a net reaches through buffers and inverters."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.layout.nets.get(current, []):
                if self.direction(inst, pin) != "INPUT":
                    continue
                master = self.master(inst)
                if inst != "PIN" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.layout.net_of.get((inst, "Y"))
                    if output:
                        todo.append(output)
                    else:
                        found.append((inst, pin))
                else:
                    found.append((inst, pin))
        return found


# ============================================================================
#  Checks
# ============================================================================

class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, count, misses, text):
        ok = count > 0 and not misses
        detail = f": {len(misses)} missed, such as " + "; ".join(misses[:4]) if misses else ""
        print(("PASS  " if ok else "FAIL  ") + text + detail)
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell islands of a layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--table", default="flow/cob_slice.spares")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    arguments = parser.parse_args()

    try:
        for path in (arguments.def_file, arguments.table, arguments.settings):
            if not os.path.isfile(path):
                raise ReadError(f"{path} is missing")
        settings = read_settings(arguments.settings)
        if "die_width" not in settings or "strip_width" not in settings:
            raise ReadError(f"{arguments.settings} gives no die_width or strip_width")
        strip_left = float(settings["die_width"]) - float(settings["strip_width"])
        sizes, pins = read_lef(arguments.lef)
        width, rows, islands = read_table(arguments.table)
        layout = Layout(arguments.def_file)
    except (ReadError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    check = Checker()
    trace = Tracer(layout, pins)

    # Spares by island
    spares = defaultdict(dict)
    strays = []
    for name in layout.components:
        match = SPARE.match(name)
        if match:
            island, kind, _ = match.groups()
            if island in islands:
                spares[island][name] = kind
            else:
                strays.append(name)
    cells = sum(count for _, count in ISLAND_CELLS.values())

    # Cells of each island
    misses = [f"{name} of no island in the table" for name in strays]
    for island in islands:
        expected = {f"spare_{island}_{kind}_{n}": master
                    for kind, (master, count) in ISLAND_CELLS.items() for n in range(count)}
        found = {name: layout.components[name][0] for name in spares[island]}
        misses += [f"{name} missing" for name in expected if name not in found]
        misses += [f"{name} extra" for name in found if name not in expected]
        misses += [f"{name} is {found[name]}" for name in expected
                   if name in found and found[name] != expected[name]]
    total = sum(len(members) for members in spares.values())
    check.result(len(islands), misses,
                 f"{len(islands)} islands of the table, each with exactly its {cells} cells ({total} found)")

    # Places within each island
    misses = []
    for island, (x, y, orient) in islands.items():
        box = (x, y, x + width, y + rows * ROW_UM)
        placed = []
        for name in spares[island]:
            master, status, cell_x, cell_y, cell_orient = layout.components[name]
            if status != "FIXED":
                misses.append(f"{name} {status}")
                continue
            cell_width, cell_height = sizes.get(master, (0.0, 0.0))
            row = round((cell_y - y) / ROW_UM)
            wanted = orient if row % 2 == 0 else FLIPPED[orient]
            inside = (box[0] - 1e-4 <= cell_x and cell_x + cell_width <= box[2] + 1e-4
                      and box[1] - 1e-4 <= cell_y and cell_y + cell_height <= box[3] + 1e-4)
            if not inside or abs(cell_y - y - row * ROW_UM) > 1e-4 or cell_width == 0.0:
                misses.append(f"{name} at {cell_x:.3f} {cell_y:.3f}, outside island {island}")
            elif cell_orient != wanted:
                misses.append(f"{name} {cell_orient} on a {wanted} row")
            placed.append((name, cell_x, cell_y, cell_x + cell_width))
        for i, (first, x0, y0, x1) in enumerate(placed):
            for second, u0, v0, u1 in placed[i + 1:]:
                if abs(y0 - v0) < 1e-4 and u0 < x1 - 1e-4 and x0 < u1 - 1e-4:
                    misses.append(f"{first} overlaps {second}")
    check.result(total, misses, f"{total} spare cells FIXED in their island's box and row orientation")

    # East strip
    misses = []
    for members in spares.values():
        for name in members:
            master, _, cell_x, _, _ = layout.components[name]
            if cell_x is not None and cell_x + sizes.get(master, (0.0, 0.0))[0] > strip_left + 1e-4:
                misses.append(f"{name} at x = {cell_x:.3f} um")
    check.result(total, misses, f"{total} spare cells west of the strip at x = {strip_left:.3f} um")

    # Tie cells
    def tie_of(island, net):
        driver = trace.driver(net) if net else None
        return driver is not None and driver[1] == "L" and spares[island].get(driver[0]) == "tie"

    misses, ties = [], 0
    for island, members in spares.items():
        for name, kind in members.items():
            if kind != "tie":
                continue
            ties += 1
            net = layout.net_of.get((name, "L"))
            loads = [pin for pin in layout.nets.get(net, []) if pin != (name, "L")]
            foreign = [f"{inst}/{pin}" for inst, pin in loads if spares[island].get(inst) in (None, "tie")]
            if not loads or foreign:
                misses.append(f"{name} drives " + (", ".join(foreign[:2]) if foreign else "nothing"))
    check.result(ties, misses, f"{ties} tie cells, each driving spare inputs of its own island only")

    # Spare gates
    input_misses, output_misses, gates, inputs = [], [], 0, 0
    for island, members in spares.items():
        for name, kind in members.items():
            if kind not in GATES:
                continue
            gates += 1
            for pin, direction in pins.get(layout.components[name][0], {}).items():
                net = layout.net_of.get((name, pin))
                if direction == "INPUT":
                    inputs += 1
                    if not tie_of(island, net):
                        input_misses.append(f"{name}/{pin} on {net}")
                elif net is not None:
                    output_misses.append(f"{name}/{pin} on {net}")
    check.result(inputs, input_misses, f"{inputs} inputs of {gates} spare gates on their island's tie cells")
    check.result(gates, output_misses, f"{gates} spare gates with their outputs open")

    # Spare flops
    flops = [(island, name) for island, members in spares.items()
             for name, kind in members.items() if kind == "flop"]
    data, enable, scan_in, scan_out, clock = [], [], [], [], []
    for island, name in flops:
        net = layout.net_of.get((name, "D"))
        if not tie_of(island, net):
            data.append(f"{name}/D on {net}")

        driver, inversions = trace.source(layout.net_of.get((name, "SE")))
        if driver != ("PIN", "scan_en") or inversions % 2:
            enable.append(f"{name}/SE from {driver}")

        driver, _ = trace.source(layout.net_of.get((name, "SI")))
        if not driver or not (driver[0] == "PIN" and driver[1].startswith("scan_in[")
                              or driver[1] == "QN" and SCAN_FLOP.match(trace.master(driver[0]))):
            scan_in.append(f"{name}/SI from {driver}")

        sinks = trace.sinks(layout.net_of.get((name, "QN")))
        others = [sink for sink in sinks if not (sink[0] == "PIN" and sink[1].startswith("scan_out[")
                                                 or sink[1] == "SI" and SCAN_FLOP.match(trace.master(sink[0])))]
        if not sinks or others:
            scan_out.append(f"{name}/QN to " + (", ".join(f"{inst}/{pin}" for inst, pin in others[:2]) or "nothing"))

        driver, inversions = trace.source(layout.net_of.get((name, "CLK")))
        if driver != ("PIN", "clk") or inversions % 2:
            stop = f"{trace.master(driver[0])} {driver[0]}" if driver and driver[0] != "PIN" else driver
            clock.append(f"{name}/CLK from {stop}")

    count = len(flops)
    check.result(count, data, f"{count} spare flops with D on their island's tie cells")
    check.result(count, enable, f"{count} spare flops with SE reaching scan_en through buffers only")
    check.result(count, scan_in, f"{count} spare flops with SI from a scan flop's QN or a scan_in port")
    check.result(count, scan_out, f"{count} spare flops with QN only to scan flops' SI or a scan_out port")
    check.result(count, clock, f"{count} spare flops clocked from clk through buffers only, no clock gate")

    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
