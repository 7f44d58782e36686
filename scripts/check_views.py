#!/usr/bin/env python3
# ============================================================================
#  check_views.py  Hand-off views complete and consistent
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import tomllib

import klayout.db as db

from check_floorplan import Checker

DESIGN = "cob_slice"
TOLERANCE_UM = 0.0005
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")


# ============================================================================
#  Reading
# ============================================================================

def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def read_netlist(path):
    """Port bits, and the number of connections of every net."""
    ports = []
    connections = {}
    body = []
    for line in open(path):
        match = DECLARATION.match(line)
        if match:
            kind, msb, lsb, name = match.groups()
            for bit in bits(name, msb, lsb):
                connections[bit] = 1 if kind != "wire" else 0
                if kind != "wire":
                    ports.append(bit)
        else:
            body.append(line)

    # Module header aside, every name of a net in the body is one pin on it
    text = "".join(body)
    text = text[text.index(";") + 1:]
    for token in TOKEN.findall(text):
        name = token[1:] if token.startswith("\\") else token
        if name in connections:
            connections[name] += 1
    return ports, connections


def read_die(path):
    units = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            return numbers[2] - numbers[0], numbers[3] - numbers[1]
        elif line.startswith("COMPONENTS"):
            break
    return None


def read_lef(path):
    """Size of the design's macro and its pins by use."""
    size = None
    pins = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro == DESIGN and words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif macro == DESIGN and words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = "SIGNAL"
        elif pin and words[:1] == ["USE"]:
            pins[pin] = words[1].rstrip(";")
        elif pin and words[:2] == ["END", pin]:
            pin = None
    return size, pins


def read_liberty(path):
    """Cell names and signal pins, bus members included."""
    text = open(path).read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    return cells, pins


def read_spef(path):
    """Design name and the names of the nets with parasitics."""
    design = None
    names = {}
    nets = set()
    in_map = False
    for line in open(path):
        if line.startswith("*DESIGN "):
            design = line.split()[1].strip('"')
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and re.match(r"\*\d+\s", line):
            index, name = line.split()[:2]
            names[index] = name
        elif line.startswith("*D_NET"):
            in_map = False
            name = line.split()[1]
            nets.add(names.get(name, name).replace("\\", ""))
        elif in_map and line.strip() and not line.startswith("*"):
            in_map = False
    return design, nets


def read_modes(path):
    """Modes of a sign-off configuration and its includes, with their SDC files."""
    config = tomllib.load(open(path, "rb"))
    modes = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        modes.update(read_modes(include))
    for mode in config.get("mode", []):
        modes[mode["name"]] = mode.get("sdc", [])
    return modes


def read_sources(path):
    """Files that an SDC file sources, found beside it or by their own path."""
    sources = []
    for line in open(path):
        match = re.match(r"\s*source\s+(.+?)\s*$", line)
        if not match:
            continue
        target = match.group(1)
        beside = re.search(r"\[info script\]\]\s+(\S+?)\]", target)
        if beside:
            sources.append(os.path.join(os.path.dirname(path), beside.group(1)))
        else:
            sources.append(target.strip("{}\""))
    return sources


def read_gds(path):
    """Top cells and the extent of the first in um."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    box = tops[0].dbbox() if tops else None
    extent = tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top)) if box else None
    return [cell.name for cell in tops], extent


def read_manifest(path):
    """Commit and the size and hash of each file listed."""
    commit = None
    files = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "commit" and len(words) == 2:
            commit = words[1]
        elif len(words) == 3 and words[0].isdigit():
            files[words[2]] = (int(words[0]), words[1])
    return commit, files


def read_model(path):
    """Area of the design's cell and the latest clock-to-output of each output."""
    text = open(path).read()
    area = re.search(r"cell\s*\(\s*\"?" + DESIGN + r"\"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)", text)
    delays = {}
    starts = list(re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        if not re.search(r"direction\s*:\s*output", body):
            continue
        firsts = [float(value) for value in re.findall(r"cell_(?:rise|fall)\s*\(\w+\)\s*\{\s*values\s*\(\s*\"\s*([-0-9.]+)", body)]
        if firsts:
            delays[start.group(1)] = max(firsts)
    return float(area.group(1)) if area else None, delays


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def listed(names, limit=8):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


# ============================================================================
#  Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off package is whole and agrees.")
    parser.add_argument("--views", required=True, help="folder of the package")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF the views were written from")
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the timing models")
    parser.add_argument("--config", required=True, help="sign-off configuration of the outline, which lists the modes")
    parser.add_argument("--copies", nargs="*", default=[], help="committed files that the package holds by name")
    arguments = parser.parse_args()
    check = Checker()

    # Files
    modes = read_modes(arguments.config)
    views = {kind: os.path.join(arguments.views, f"{DESIGN}.{kind}") for kind in ("lef", "v", "spef", "gds")}
    models = {corner: os.path.join(arguments.views, f"{DESIGN}_{corner}.lib") for corner in arguments.corners}
    written = {mode: os.path.join(arguments.views, f"{DESIGN}.{mode}.sdc") for mode in modes}
    copies = {os.path.join(arguments.views, os.path.basename(source)): source for source in arguments.copies}
    listed_sdc = {os.path.join(arguments.views, name): name for files in modes.values() for name in files}
    manifest = os.path.join(arguments.views, f"{DESIGN}.manifest")
    expected = ([arguments.def_path] + list(views.values()) + list(models.values()) + list(written.values())
                + list(copies) + list(listed_sdc) + [manifest])
    for path in expected:
        present = os.path.isfile(path) and os.path.getsize(path) > 0
        size = os.path.getsize(path) if present else 0
        check.result(present, f"{path} {'holds ' + format(size, ',') + ' bytes' if present else 'is missing or empty'}")
    if check.failures:
        print(f"{check.passes} passed, {check.failures} failed")
        return 1

    # Copies of committed files, and what the mode constraints source
    for path, source in sorted(copies.items()) + sorted(listed_sdc.items()):
        check.result(digest(path) == digest(source), f"{path} equals the committed {source}")
    for path in sorted(listed_sdc):
        for source in read_sources(path):
            inside = os.path.relpath(source, arguments.views)
            if inside.startswith(".."):
                check.result(os.path.isfile(source), f"{path} sources {source}, outside the package"
                             + ("" if os.path.isfile(source) else ", which is missing"))
            else:
                check.result(os.path.isfile(source) and os.path.isfile(inside) and digest(source) == digest(inside),
                             f"{path} sources {source}, equal to the committed {inside}")

    # Manifest
    commit, files = read_manifest(manifest)
    check.result(commit is not None and re.fullmatch(r"[0-9a-f]{40}(-dirty)?", commit) is not None,
                 f"manifest names commit {commit}")
    held = {os.path.relpath(os.path.join(folder, name), arguments.views)
            for folder, _, names in os.walk(arguments.views) for name in names} - {os.path.basename(manifest)}
    wrong = {name for name, (size, hashed) in files.items()
             if name not in held or os.path.getsize(os.path.join(arguments.views, name)) != size
             or digest(os.path.join(arguments.views, name)) != hashed}
    unlisted = held - set(files)
    check.result(bool(files) and not wrong and not unlisted,
                 f"manifest lists the {len(files)} files of the package with their sizes and hashes"
                 + (f", wrong for {listed(wrong)}" if wrong else "")
                 + (f", not listing {listed(unlisted)}" if unlisted else ""))

    ports, connections = read_netlist(views["v"])
    check.result(len(ports) > 0, f"netlist has {len(ports)} port bits")

    # Abstract and layout
    die = read_die(arguments.def_path)
    size, lef_pins = read_lef(views["lef"])
    check.result(die is not None and size is not None
                 and all(abs(a - b) < TOLERANCE_UM for a, b in zip(size, die)),
                 f"LEF size {size} equals the DEF's die {die}")
    signal_pins = {name for name, use in lef_pins.items() if use not in ("POWER", "GROUND")}
    supply_pins = {name for name, use in lef_pins.items() if use in ("POWER", "GROUND")}
    missing = set(ports) - signal_pins
    extra = signal_pins - set(ports)
    check.result(not missing and not extra,
                 f"LEF has a pin for each of the {len(ports)} ports"
                 + (f", missing {listed(missing)}" if missing else "")
                 + (f", not in the netlist {listed(extra)}" if extra else ""))
    check.result(supply_pins == {"VDD", "VSS"}, f"LEF supply pins {listed(supply_pins) or 'none'}")
    tops, extent = read_gds(views["gds"])
    check.result(tops == [DESIGN] and die is not None and extent is not None
                 and all(abs(a - b) < TOLERANCE_UM for a, b in zip(extent, (0.0, 0.0) + tuple(die))),
                 f"GDS top cell {listed(tops) or 'none'} spans {extent}, the DEF's die {die}")

    # Timing models
    delays = {}
    for corner, path in models.items():
        cells, pins = read_liberty(path)
        missing = set(ports) - pins
        extra = pins - set(ports)
        check.result(cells == [DESIGN] and not missing and not extra,
                     f"{corner} model has cell {listed(cells) or 'none'} with a pin for each port"
                     + (f", missing {listed(missing)}" if missing else "")
                     + (f", not in the netlist {listed(extra)}" if extra else ""))
        area, delays[corner] = read_model(path)
        check.result(area is not None and die is not None and abs(area - die[0] * die[1]) < 0.01,
                     f"{corner} model's area {area} um2 is the die's")
    if "slow" in delays and "fast" in delays:
        slower = {name for name in delays["slow"]
                  if name not in delays["fast"] or delays["fast"][name] >= delays["slow"][name]}
        check.result(bool(delays["slow"]) and not slower,
                     f"fast model's clock-to-output is below the slow one's at each of {len(delays['slow'])} outputs"
                     + (f", not at {listed(slower)}" if slower else ""))

    # Parasitics, where a net joins two pins or more
    design, nets = read_spef(views["spef"])
    joined = {name for name, count in connections.items() if count >= 2}
    missing = joined - nets
    check.result(design == DESIGN and nets and not missing,
                 f"SPEF of {design} has {len(nets)} nets, each of the netlist's {len(joined)} joined nets among them"
                 + (f", missing {listed(missing)}" if missing else ""))

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
