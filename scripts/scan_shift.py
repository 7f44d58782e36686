#!/usr/bin/env python3
# ============================================================================
#  scan_shift.py  Scan shift simulation of the routed netlist
# ============================================================================

import argparse
import json
import random
import re
import sys
from pathlib import Path

CHAINS = 16
FLUSH_MARGIN = 16

# A delay other than the chain's own is judged only over at least 64 cycles,
# because a shorter window can match a wrong delay by chance.
MIN_WINDOW = 64

KIT_SUFFIX = "_ASAP7_75t_R"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SCAN_FLOP = re.compile(r"^SDFHx\d")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")

STATEMENT = re.compile(r"[^;]*;")
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"\s*(input|output|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?)\s*;\s*$", re.S)
MODULE = re.compile(r"^\s*(?:module|primitive)\s+(\w+)", re.M)
MODULE_BLOCK = r"(`timescale[^\n]*\n)?(`celldefine\s*\n)?module\s+{name}\b.*?endmodule\s*\n(`endcelldefine\s*\n)?"

SAMPLE = re.compile(r"^cycle (\d+) in ([01xzXZ]{16}) out ([01xzXZ]{16})$")
END_LINE = re.compile(r"^shift end (\d+)$")


class ScanError(Exception):
    pass


# ============================================================================
#  Netlist
# ============================================================================

class Netlist:
    def __init__(self, path):
        if not path.is_file():
            raise ScanError(f"netlist {path} is missing")
        self.path = path
        self.text = path.read_text()
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.spans = {}

        header_end = self.text.index(");") + 2
        for match in STATEMENT.finditer(self.text, header_end):
            statement = match.group(0)
            if statement.lstrip().startswith("endmodule"):
                break
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(declaration)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ScanError(f"unparsed netlist statement: {statement.strip()[:80]}")
            cell, name, connections = instance.groups()
            self.instances[name] = (cell, dict(PIN.findall(connections)))
            self.spans[name] = (match.start(), match.end())

    def declare(self, declaration):
        kind, _, high, low, names = declaration.groups()
        if kind == "wire":
            return
        target = self.inputs if kind == "input" else self.outputs
        for name in (part.strip() for part in names.split(",")):
            if high is None:
                target.add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    target.add(f"{name}[{bit}]")

    def cell_types(self):
        return {cell for cell, _ in self.instances.values()}

    def drivers(self, outputs_of):
        driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin in outputs_of.get(cell, ()):
                value = pins.get(pin, "")
                for net in value.strip("{}").split(","):
                    if net.strip():
                        driver[net.strip()] = (name, pin)
        return driver


# ============================================================================
#  Cell models
# ============================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def output_pins(text):
    pins = {}
    for block in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", strip_comments(text), re.S):
        name, body = block.groups()
        found = []
        tokens = re.findall(r"\[[^\]]*\]|\w+|[;,()]", body)
        collecting = False
        for token in tokens:
            if token == "output":
                collecting = True
            elif token in ("input", "inout", ";", ")"):
                collecting = False
            elif collecting and re.fullmatch(r"[A-Za-z_]\w*", token) and token not in ("logic", "wire", "reg", "signed"):
                found.append(token)
        pins[name] = tuple(found)
    return pins


def kit_files(cell_dir):
    files = sorted(cell_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [cell_dir / "empty.v"]
    for path in files:
        if not path.is_file():
            raise ScanError(f"cell model {path} is missing")
    if len(files) < 2:
        raise ScanError(f"no cell models in {cell_dir}")
    return files


def write_cell_models(cell_dir, flavours, provided, out_dir):
    written = []
    outputs = {}
    for flavour in sorted(flavours):
        parts = []
        for path in kit_files(cell_dir):
            text = path.read_text().replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}")
            for name in provided:
                text = re.sub(MODULE_BLOCK.format(name=re.escape(name)), "", text, flags=re.S)
            parts.append(text)
        target = out_dir / f"cells_{flavour}.v"
        target.write_text("\n".join(parts))
        outputs.update(output_pins(target.read_text()))
        written.append(target)
    return written, outputs


# ============================================================================
#  Chain trace
# ============================================================================

def trace_back(netlist, driver, net):
    inversions = 0
    for _ in range(1000):
        if net in netlist.inputs:
            return "port", net, inversions
        if net not in driver:
            raise ScanError(f"net {net} has no driver")
        name, pin = driver[net]
        cell, pins = netlist.instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            return "flop", name, inversions
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inversions += 1
        else:
            raise ScanError(f"net {net} is driven by {cell} {name}")
    raise ScanError(f"net {net} lies on a loop of buffers")


def clock_root(netlist, driver, net, cache):
    path = []
    root = None
    while root is None:
        if net in cache:
            root = cache[net]
        elif net in netlist.inputs:
            root = net
        elif net not in driver:
            root = f"undriven net {net}"
        elif len(path) > 1000:
            root = f"loop through {net}"
        else:
            name, _ = driver[net]
            cell, pins = netlist.instances[name]
            path.append(net)
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"]
            else:
                root = f"{cell} {name}"
    for seen in path:
        cache[seen] = root
    return root


def trace_chains(netlist, driver):
    chains = []
    seen = set()
    clocks = {}
    for index in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_out[{index}]"
        if net not in netlist.outputs:
            raise ScanError(f"port {net} is missing from the netlist")
        while True:
            kind, name, count = trace_back(netlist, driver, net)
            inversions += count
            if kind == "port":
                if name != f"scan_in[{index}]":
                    raise ScanError(f"chain {index} starts at port {name}")
                break
            if name in seen:
                raise ScanError(f"chain {index} meets flop {name} a second time")
            seen.add(name)
            flops.append(name)
            net = netlist.instances[name][1]["SI"]
        flops.reverse()
        roots = sorted({clock_root(netlist, driver, netlist.instances[flop][1]["CLK"], clocks) for flop in flops})
        chains.append({
            "chain": index,
            "length": len(flops),
            "polarity": (len(flops) + inversions) % 2,
            "clocks": roots,
            "flops": flops,
        })
    scan_flops = sum(1 for cell, _ in netlist.instances.values() if SCAN_FLOP.match(cell))
    return chains, len(seen), scan_flops


# ============================================================================
#  Cut chain
# ============================================================================

def write_cut(netlist, chains, cut, target):
    chain_text, _, flop_text = cut.partition(":")
    chain = int(chain_text)
    flop = int(flop_text)
    flops = chains[chain]["flops"]
    if not 1 <= flop < len(flops):
        raise ScanError(f"flop {flop} is not inside chain {chain} of {len(flops)} flops")

    # The cut flop takes the scan input of the flop before it, which leaves
    # that flop out of the chain.
    cut_flop = flops[flop]
    skipped = flops[flop - 1]
    new_net = netlist.instances[skipped][1]["SI"]
    old_net = netlist.instances[cut_flop][1]["SI"]
    start, end = netlist.spans[cut_flop]
    statement = netlist.text[start:end]
    edited = re.sub(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)", lambda _: f".SI({new_net})", statement)
    if edited == statement:
        raise ScanError(f"no scan input found on {cut_flop}")
    target.write_text(netlist.text[:start] + edited + netlist.text[end:])
    return f"chain {chain} flop {flop} ({cut_flop}) takes its scan input from {new_net}, skipping {skipped}"


# ============================================================================
#  Prepare
# ============================================================================

def module_names(paths):
    names = set()
    for path in paths:
        if not path.is_file():
            raise ScanError(f"model {path} is missing")
        names.update(MODULE.findall(strip_comments(path.read_text())))
    return names


def prepare(args):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("files.f", "chains.json", "stimulus.mem"):
        (out_dir / stale).unlink(missing_ok=True)

    netlist = Netlist(Path(args.netlist))
    models = [Path(path) for path in args.models]
    bench = Path(args.bench)
    if not bench.is_file():
        raise ScanError(f"bench {bench} is missing")
    provided = module_names(models)

    # Cell models
    used = netlist.cell_types()
    flavours = {CELL_SUFFIX.search(cell)[1] for cell in used if CELL_SUFFIX.search(cell)}
    cell_files, outputs = write_cell_models(Path(args.cells), flavours, provided, out_dir)
    for model in models:
        outputs.update(output_pins(model.read_text()))
    missing = sorted(used - set(outputs))
    if missing:
        raise ScanError(f"no model for {len(missing)} cell types: {' '.join(missing)}")
    print(f"cell types {len(used)}, every one with a model")

    # Chains
    chains, chained, scan_flops = trace_chains(netlist, netlist.drivers(outputs))
    print(f"scan flops {scan_flops}, {chained} on the {CHAINS} chains")
    for chain in chains:
        print(f"chain {chain['chain']:2d}  traced length {chain['length']:4d}  polarity {chain['polarity']}"
              f"  clock {','.join(chain['clocks'])}")

    # Simulated netlist
    simulated = netlist.path
    cut = None
    if args.cut:
        simulated = out_dir / "netlist_cut.v"
        cut = write_cut(netlist, chains, args.cut, simulated)
        print(f"cut: {cut}")

    # Stimulus
    cycles = 2 * max(chain["length"] for chain in chains) + FLUSH_MARGIN
    streams = []
    for index in range(CHAINS):
        generator = random.Random(args.seed * CHAINS + index)
        streams.append([generator.getrandbits(1) for _ in range(cycles)])
    with open(out_dir / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[index][cycle]) for index in reversed(range(CHAINS))) + "\n")

    for chain in chains:
        del chain["flops"]
    record = {"netlist": str(netlist.path), "simulated": str(simulated), "cut": cut, "cycles": cycles,
              "scan_flops": scan_flops, "chained_flops": chained, "chains": chains}
    (out_dir / "chains.json").write_text(json.dumps(record, indent=1) + "\n")

    files = [str(path.absolute()) for path in cell_files + models + [bench, simulated]]
    files.append(f"+stimulus={(out_dir / 'stimulus.mem').absolute()}")
    files.append(f"+cycles={cycles}")
    (out_dir / "files.f").write_text("\n".join(files) + "\n")
    print(f"shift cycles {cycles}, files in {out_dir / 'files.f'}")
    return 0


# ============================================================================
#  Check
# ============================================================================

def read_log(path, cycles):
    if not path.is_file():
        raise ScanError(f"simulation log {path} is missing")
    samples = []
    ended = None
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        sample = SAMPLE.match(line)
        if sample:
            if int(sample[1]) != len(samples):
                raise ScanError(f"log line out of order: {line}")
            samples.append((sample[2].lower(), sample[3].lower()))
        elif END_LINE.match(line):
            ended = int(END_LINE.match(line)[1])
        elif line.startswith(("cycle ", "shift ")):
            raise ScanError(f"unparsed log line: {line}")
    if ended is None:
        raise ScanError(f"the bench never reached its end in {path}")
    if ended != cycles or len(samples) != cycles:
        raise ScanError(f"log holds {len(samples)} cycles and ends at {ended}, expected {cycles}")
    return samples


def as_bits(column):
    value = 0
    known = 0
    for cycle, bit in enumerate(column):
        if bit in "01":
            known |= 1 << cycle
            if bit == "1":
                value |= 1 << cycle
    return value, known


def judge(chain, shifted_in, shifted_out, cycles):
    length = chain["length"]
    polarity = chain["polarity"]
    stimulus, _ = as_bits(shifted_in)
    response, known = as_bits(shifted_out)
    every = (1 << cycles) - 1

    # Expected delay
    window = every & ~((1 << length) - 1)
    expected = (stimulus << length) ^ (every if polarity else 0)
    unknown = bin(window & ~known).count("1")
    mismatches = bin(window & known & (response ^ expected)).count("1")
    checked = bin(window).count("1")
    before_flush = bin(((1 << length) - 1) & ~known).count("1")

    # Every other delay and polarity
    others = []
    for delay in range(0, cycles - MIN_WINDOW + 1):
        window = every & ~((1 << max(delay, length)) - 1)
        if window & ~known:
            continue
        for sense in (0, 1):
            if delay == length and sense == polarity:
                continue
            guess = (stimulus << delay) ^ (every if sense else 0)
            if not window & (response ^ guess):
                others.append((delay, sense))

    return {
        "checked": checked,
        "mismatches": mismatches,
        "unknown": unknown,
        "before_flush": before_flush,
        "others": others,
        "passed": checked > 0 and mismatches == 0 and unknown == 0 and not others,
    }


def check(args):
    out_dir = Path(args.out)
    record_path = out_dir / "chains.json"
    if not record_path.is_file():
        raise ScanError(f"chain record {record_path} is missing")
    record = json.loads(record_path.read_text())
    cycles = record["cycles"]

    if args.status != 0:
        raise ScanError(f"the simulation exited with status {args.status}, see {args.log}")
    samples = read_log(Path(args.log), cycles)

    # Driven bits against the stimulus file
    stimulus = (out_dir / "stimulus.mem").read_text().split()
    if len(stimulus) != cycles:
        raise ScanError(f"stimulus file holds {len(stimulus)} cycles, expected {cycles}")
    for cycle, (driven, _) in enumerate(samples):
        if driven != stimulus[cycle]:
            raise ScanError(f"cycle {cycle} drove {driven}, the stimulus holds {stimulus[cycle]}")

    if record["cut"]:
        print(f"cut: {record['cut']}")
    failed = []
    for chain in record["chains"]:
        index = chain["chain"]
        column = CHAINS - 1 - index
        result = judge(chain, [driven[column] for driven, _ in samples], [seen[column] for _, seen in samples], cycles)
        line = (f"chain {index:2d}  length {chain['length']:4d}  polarity {chain['polarity']}"
                f"  bits checked {result['checked']:4d}  mismatches {result['mismatches']:4d}"
                f"  unknown {result['unknown']:4d}  unknown before flush {result['before_flush']:4d}"
                f"  other delays matching {len(result['others'])}")
        if result["others"]:
            line += " (" + ", ".join(f"{delay} polarity {sense}" for delay, sense in result["others"][:4]) + ")"
        print(line + ("  PASS" if result["passed"] else "  FAIL"))
        if not result["passed"]:
            failed.append(index)

    passed = len(record["chains"]) - len(failed)
    summary = f"scan shift: {passed} chains passed, {len(failed)} failed"
    if failed:
        summary += " (chain " + ", ".join(str(index) for index in failed) + ")"
    print(summary)
    return 1 if failed else 0


# ============================================================================
#  Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="trace the chains and write the simulation inputs")
    setup.add_argument("--netlist", required=True, help="routed, scan-stitched netlist")
    setup.add_argument("--cells", required=True, help="folder of the kit's RVT Verilog cell models")
    setup.add_argument("--models", nargs="+", required=True, help="the project's own macro and cell models")
    setup.add_argument("--bench", default="tb/cob_scan_shift_tb.sv")
    setup.add_argument("--out", required=True)
    setup.add_argument("--cut", metavar="CHAIN:FLOP", help="skip flop FLOP-1 of CHAIN in a copy of the netlist")
    setup.add_argument("--seed", type=int, default=1)

    judgement = commands.add_parser("check", help="judge the simulation log")
    judgement.add_argument("--out", required=True)
    judgement.add_argument("--log", required=True)
    judgement.add_argument("--status", type=int, help="exit status of the simulation")

    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else check(args)
    except (ScanError, OSError, ValueError, KeyError) as error:
        print(f"scan shift: FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
