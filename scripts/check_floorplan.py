#!/usr/bin/env python3
# ============================================================================
#  check_floorplan.py  Placed layout against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_route import read_pending

UTILIZATION_LIMIT_PCT = 58.0
LEVEL_CHANNEL_UM = 20.0
TAPPED_GAP_UM = 14.0
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
CORE_CHAINS = 15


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


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(lines, section):
    """Statements of one DEF section, each joined into one string."""
    inside = False
    statement = []
    for line in lines:
        if line.startswith(section + " "):
            inside = True
            continue
        if inside and line.startswith("END " + section):
            return
        if not inside:
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


class Layout:
    def __init__(self, path):
        lines = open(path).read().splitlines()
        self.units = 1000.0
        self.die = None
        self.rows = []
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                self.die = [n / self.units for n in numbers]
            elif line.startswith("ROW "):
                words = line.split()
                x, y = float(words[3]) / self.units, float(words[4]) / self.units
                count, step = int(words[7]), float(words[11]) / self.units
                self.rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break

        self.components = {}
        self.status = {}
        for text in def_statements(lines, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, float(x) / self.units, float(y) / self.units, orient)
                self.status[name] = status

        self.pins = {}
        self.pin_layers = {}
        self.pin_shapes = {}
        for text in def_statements(lines, "PINS"):
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            shape = re.search(r"\+ LAYER (\S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", text)
            if match and place and "SPECIAL" not in text:
                self.pin_shapes[match.group(1)] = shape.group(1) if shape else None
                self.pins[match.group(1)] = (float(place.group(1)) / self.units,
                                             float(place.group(2)) / self.units)
                self.pin_layers[match.group(1)] = layer.group(1) if layer else None

        self.nets = {}
        for text in def_statements(lines, "NETS"):
            match = re.match(r"- (\S+)", text)
            if match:
                self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", text)


# ============================================================================
#  Checks
# ============================================================================

class Checker:
    def __init__(self, pending=None):
        self.passes = 0
        self.failures = 0
        self.open = 0
        self.pending = pending or {}

    def result(self, ok, text, key=None):
        """A miss passes as open only while its own key is listed."""
        if ok:
            print("PASS  " + text)
            self.passes += 1
            if key in self.pending:
                print(f"NOTE  {key}: met, but still listed in signoff/pending")
        elif key in self.pending:
            print(f"OPEN  {text} ({key} listed: {self.pending[key]})")
            self.open += 1
        else:
            print("FAIL  " + text + (f" ({key} not listed in signoff/pending)" if key else ""))
            self.failures += 1


def box(layout, sizes, name):
    master, x, y, orient = layout.components[name]
    width, height = sizes[master]
    if ORIENTATIONS.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_utilization(check, layout, sizes, settings, key):
    # The core is the die less its margin. The base's rows end at the
    # reduced core's edge, so they no longer span the base core.
    margin = float(settings["core_margin"])
    core_left = layout.die[0] + margin
    core_right = layout.die[2] - margin
    core_bottom = layout.die[1] + margin
    core_top = layout.die[3] - margin
    strip = float(settings["strip_width"])
    area = 0.0
    for master, x, y, orient in layout.components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    base_core = (core_right - core_left) * (core_top - core_bottom)
    reduced_core = (core_right - strip - core_left) * (core_top - core_bottom)
    base_pct = 100.0 * area / base_core
    reduced_pct = 100.0 * area / reduced_core
    print(f"      cells, taps and macros {area:.0f} um2; base core {base_core:.0f} um2 at "
          f"{base_pct:.1f}%, reduced core {reduced_core:.0f} um2 at {reduced_pct:.1f}%")
    check.result(reduced_pct <= UTILIZATION_LIMIT_PCT,
                 f"utilization of the reduced outline {reduced_pct:.1f}% (at most {UTILIZATION_LIMIT_PCT}%)",
                 key)


def check_macros(check, layout, sizes, settings):
    macros = [name for name, (master, _, _, _) in layout.components.items() if master.startswith("fakeram")]
    check.result(len(macros) == 23, f"{len(macros)} memories placed (23)")

    turned = [f"{name} {ORIENTATIONS.get(layout.components[name][3])}" for name in macros
              if ORIENTATIONS.get(layout.components[name][3]) not in ("R0", "MY")]
    check.result(not turned, "every memory R0 or MY" + (": " + ", ".join(turned) if turned else ""))

    strip_left = layout.die[2] - float(settings["strip_width"])
    in_strip = [name for name in macros if box(layout, sizes, name)[2] > strip_left]
    check.result(not in_strip, f"no memory east of x = {strip_left:.2f} um"
                 + (": " + ", ".join(in_strip) if in_strip else ""))

    # Pairs of level columns face their pins into a shared channel
    levels = [name for name in macros if layout.components[name][0] == "fakeram_256x128"]
    narrow = []
    for west in levels:
        for east in levels:
            a, b = box(layout, sizes, west), box(layout, sizes, east)
            if b[0] <= a[2] or a[1] >= b[3] or b[1] >= a[3]:
                continue
            facing = (ORIENTATIONS[layout.components[west][3]] == "MY"
                      and ORIENTATIONS[layout.components[east][3]] == "R0")
            if facing and b[0] - a[2] < LEVEL_CHANNEL_UM and not any(
                    box(layout, sizes, other)[0] >= a[2] and box(layout, sizes, other)[2] <= b[0]
                    for other in macros if other not in (west, east)):
                narrow.append(f"{west} {b[0] - a[2]:.1f} um")
    check.result(not narrow, f"level channels at least {LEVEL_CHANNEL_UM} um"
                 + (": " + ", ".join(narrow) if narrow else ""))

    # East of each memory, a gap under 14 um to the next holds no standard
    # cell, as its rows would be too short for taps. Rows in gaps above and
    # below run on past the memories.
    gaps = []
    for name in macros:
        x0, y0, x1, y1 = box(layout, sizes, name)
        for other in macros:
            if other == name:
                continue
            u0, v0, u1, v1 = box(layout, sizes, other)
            if v0 < y1 and y0 < v1 and x1 <= u0 < x1 + TAPPED_GAP_UM:
                gaps.append((x1, max(y0, v0), u0, min(y1, v1), name, other))
    crowded = []
    for x0, y0, x1, y1, name, other in gaps:
        for cell, (master, x, y, orient) in layout.components.items():
            if master in sizes and not master.startswith("fakeram"):
                width, height = sizes[master]
                cx, cy = x + width / 2, y + height / 2
                if x0 < cx < x1 and y0 < cy < y1:
                    crowded.append(f"{cell} between {name} and {other}")
                    break
    check.result(not crowded, f"{len(gaps)} gaps under {TAPPED_GAP_UM} um beside memories hold no cell"
                 + (": " + "; ".join(crowded[:5]) if crowded else ""))


def expected_west_order():
    names = []
    for valid, handshake, data, width in (("ord_valid", "ord_ready", "ord_data", 256),
                                          ("rpt_valid", "rpt_ready", "rpt_data", 128),
                                          ("tob_valid", "tob_credit", "tob_data", 64)):
        names += [valid, handshake] + [f"{data}[{bit}]" for bit in range(width)]
    return names


def pin_side(layout, position):
    x, y = position
    die_left, die_bottom, die_right, die_top = layout.die
    distances = {"west": x - die_left, "east": die_right - x,
                 "south": y - die_bottom, "north": die_top - y}
    return min(distances, key=distances.get)


def check_pins(check, layout, pin_order):
    wanted = {}
    for name in layout.pins:
        bare = name.replace("\\", "")
        if bare.startswith(("ord_", "rpt_", "tob_")):
            wanted[name] = "west"
        elif bare.startswith("scan_"):
            wanted[name] = "east"
        elif bare.startswith(("ctl_", "clk", "rst_n")):
            wanted[name] = "south"
    wrong = [f"{name} {pin_side(layout, layout.pins[name])}" for name, side in sorted(wanted.items())
             if pin_side(layout, layout.pins[name]) != side]
    check.result(not wrong, f"{len(wanted)} pins on their edges" + (": " + ", ".join(wrong[:8]) if wrong else ""))

    west = [name for name, side in wanted.items() if side == "west"]
    west.sort(key=lambda name: -layout.pins[name][1])
    north_to_south = [name.replace("\\", "") for name in west]
    expected = expected_west_order()
    first = next((i for i, (a, b) in enumerate(zip(north_to_south, expected)) if a != b), None)
    same = north_to_south == expected
    check.result(same, f"{len(north_to_south)} west pins north to south in the sequencer's order"
                 + ("" if same else f": position {first}, {north_to_south[first] if first is not None else '-'}"
                    f" where {expected[first] if first is not None else '-'} belongs"))

    if not pin_order:
        return
    recorded = read_pin_order(pin_order)
    check.result([entry[0] for entry in recorded] == expected,
                 f"{len(recorded)} recorded west pins in the sequencer's order")
    placed = [(name.replace("\\", ""), layout.pin_layers[name]) + layout.pins[name] for name in west]
    moved = [f"{a[0]} at {a[2]:.3f} {a[3]:.3f} {a[1]}" for a, b in zip(placed, recorded)
             if a[0] != b[0] or a[1] != b[1] or abs(a[2] - b[2]) > 0.0005 or abs(a[3] - b[3]) > 0.0005]
    if len(placed) != len(recorded):
        moved.append(f"{len(placed)} west pins placed, {len(recorded)} recorded")
    check.result(not moved, f"{len(placed)} west pins where the recorded pin order puts them"
                 + (": " + ", ".join(moved[:4]) if moved else ""))


def read_pin_order(path):
    """(name, layer, x, y) of each recorded west pin, north to south."""
    entries = []
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 5 or int(words[0]) != len(entries):
            raise SystemExit(f"FAIL  {path}: cannot read '{line.strip()}'")
        entries.append((words[1], words[2], float(words[3]), float(words[4])))
    return entries


def check_routing_layers(check, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    ok = low in ROUTING_LAYERS and high in ROUTING_LAYERS and ROUTING_LAYERS.index(low) <= ROUTING_LAYERS.index(high)
    check.result(ok, f"signal routing {low} to {high}, within M1 to M7")


def check_chains(check, layout):
    scan_flops = {name for name, (master, _, _, _) in layout.components.items() if master.startswith("SDFH")}
    masters = {name: master for name, (master, _, _, _) in layout.components.items()}
    net_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    # Follows a net through buffers and inverters to the scan inputs and port it reaches
    # Repair on the extracted routes can put a clock inverter (CKINVDC) on a
    # scan path, so a routed layout needs the clock cells followed too.
    def next_stop(net):
        stops, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    stops.append(("PIN", pin))
                elif inst in scan_flops and pin == "SI":
                    stops.append((inst, pin))
                elif re.match(r"(BUF|INV|HB|CKBUF|CKINV)", masters.get(inst, "")) and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output:
                        todo.append(output)
        return stops

    on_chain = defaultdict(int)
    lengths, broken = [], []
    for chain in range(CORE_CHAINS + 1):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        start = next((net for (inst, pin), net in net_of.items()
                      if inst == "PIN" and pin.replace("\\", "") == port_in), None)
        length, stops, last = 0, next_stop(start) if start else [], None
        while True:
            flops = [inst for inst, pin in stops if inst != "PIN"]
            ports = [pin.replace("\\", "") for inst, pin in stops if inst == "PIN"]
            if len(flops) == 1 and not any(port.startswith("scan_out") for port in ports):
                last = flops[0]
                on_chain[last] += 1
                length += 1
                stops = next_stop(net_of.get((last, "QN")))
                continue
            if flops or port_out not in ports:
                broken.append(f"chain {chain} after {length} flops")
            break
        if last and "first_stage" in last:
            broken.append(f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)

    missing = len(scan_flops) - len(on_chain)
    twice = sum(1 for count in on_chain.values() if count > 1)
    core = lengths[:CORE_CHAINS]
    print(f"      chain lengths {lengths}")
    check.result(not broken, f"16 chains from scan_in to scan_out" + (": " + ", ".join(broken[:4]) if broken else ""))
    check.result(missing == 0 and twice == 0,
                 f"{len(scan_flops)} scan flops, each on one chain ({missing} on none, {twice} on several)")
    check.result(bool(core) and max(core) - min(core) <= 2,
                 f"core chains balanced, {min(core) if core else 0} to {max(core) if core else 0} flops")
    plain = [name for name, master in masters.items() if re.match(r"DFF|DHL|DLL", master)]
    check.result(not plain, f"no flop without scan" + (": " + ", ".join(plain[:4]) if plain else ""))


# ============================================================================
#  Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--pin-order", help="recorded west pin order (flow/cob_slice.pin_order)")
    parser.add_argument("--outline", choices=["base", "reduced"], default="base")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one key a line")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    arguments = parser.parse_args()

    check = Checker(read_pending(Path(arguments.pending)))
    for path in (arguments.def_file, arguments.settings, arguments.pin_order or arguments.settings):
        if not os.path.isfile(path):
            print(f"FAIL  {path} is missing")
            return 1

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    layout = Layout(arguments.def_file)
    unknown = {master for master, _, _, _ in layout.components.values() if master not in sizes}
    if unknown or not layout.rows or not layout.die:
        print(f"FAIL  {arguments.def_file} cannot be read: masters without LEF {sorted(unknown)[:4]}")
        return 1

    # The reduced outline has given up the strip already.
    width = float(settings["die_width"])
    if arguments.outline == "reduced":
        width -= float(settings["strip_width"])
        settings["strip_width"] = "0"
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    check.result(abs(die_width - width) < 0.0005 and abs(die_height - float(settings["die_height"])) < 0.0005,
                 f"{arguments.outline} outline {die_width:.3f} x {die_height:.3f} um "
                 f"({width:.3f} x {float(settings['die_height']):.3f})")

    key = "check-floorplan" + ("-reduced" if arguments.outline == "reduced" else "") + ".utilization"
    check_utilization(check, layout, sizes, settings, key)
    check_macros(check, layout, sizes, settings)
    check_pins(check, layout, arguments.pin_order)
    check_routing_layers(check, settings)
    check_chains(check, layout)

    print(f"{check.passes} passed, {check.open} open, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
