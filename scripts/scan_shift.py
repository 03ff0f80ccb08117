#!/usr/bin/env python3
import argparse
import hashlib
import json
import random
import re
import shutil
import sys
import time
from pathlib import Path

MAX_CHAIN = 400
WINDOW = 300  # cycles compared after the longest chain is flushed

# Ports held during shift; every other input is 0
LEVELS = {
    "cfg_tile": {"clock": "clk", "high": ["rst_n", "scan_en"]},
    "cfg_top": {"clock": "scan_clk", "high": ["rst_n", "axi_rst_n", "test_mode", "scan_en"]},
}
TILE = "cfg_tile"
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


# NETLIST READING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.ports = {}       # port name -> (direction, width or None)
        self.widths = {}      # vector name -> width, ports and wires
        self.instances = {}   # instance name -> (master, {pin: [net per bit, LSB first]}, (start, end))
        self.module = None
        self.parse()

    def parse(self):
        tokens = [(match.group(), match.start()) for match in TOKEN.finditer(self.text)
                  if not match.group().startswith(("//", "/*"))]
        position = 0
        while position < len(tokens):
            end = position
            while end < len(tokens) and tokens[end][0] != ";":
                end += 1
            statement = tokens[position:end]
            span = (statement[0][1], tokens[end][1] + 1) if statement and end < len(tokens) else None
            position = end + 1
            if not statement:
                continue
            words = [word for word, _ in statement]
            first = words[0]
            if first == "module":
                self.module = words[1]
            elif first in ("input", "output", "inout", "wire"):
                width, names = self.declaration(words[1:])
                for name in names:
                    if first != "wire":
                        self.ports[name] = (first, width)
                    if width:
                        self.widths[name] = width
            elif words == ["endmodule"]:
                continue
            elif first in ("assign", "endmodule"):
                raise SystemExit(f"{self.path}: one module of cell instances expected, not {' '.join(words[:6])}")
            else:
                self.instance(words, span)

    def declaration(self, words):
        width = None
        if words and words[0] == "[":
            if words[3] != "0":
                raise SystemExit(f"{self.path}: vectors must end at bit 0: {' '.join(words)}")
            width = int(words[1]) + 1
            words = words[5:]
        return width, [word for word in words if word != ","]

    def instance(self, words, span):
        master, name = words[0], words[1]
        if words[2] != "(" or words[-1] != ")":
            raise SystemExit(f"{self.path}: cannot read statement at {name}")
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                raise SystemExit(f"{self.path}: cannot read the pins of {name}")
            pin = words[index + 1]
            depth = 0
            expression = []
            index += 2
            while True:
                word = words[index]
                if word == "(":
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                expression.append(word)
                index += 1
            pins[pin] = self.bits(expression)
        self.instances[name] = (master, pins, span)

    def bits(self, expression):
        """Nets of a pin's expression, least significant bit first."""
        if not expression:
            return []
        if expression[0] == "{":
            parts, current = [], []
            for word in expression[1:-1]:
                if word == ",":
                    parts.append(current)
                    current = []
                else:
                    current.append(word)
            parts.append(current)
            nets = []
            for part in reversed(parts):
                nets.extend(self.bits(part))
            return nets
        if len(expression) == 4 and expression[1] == "[":
            return [f"{expression[0]}[{expression[2]}]"]
        if len(expression) == 1:
            word = expression[0]
            if "'" in word:
                return [f"const:{word}"]
            if word in self.widths:
                return [f"{word}[{bit}]" for bit in range(self.widths[word])]
            return [word]
        raise SystemExit(f"{self.path}: cannot read the expression {' '.join(expression)}")

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind == direction:
                bits.extend([f"{name}[{bit}]" for bit in range(width)] if width else [name])
        return bits


def kit_pins(models):
    """Pins of every cell model in the kit's files, in order, with their directions."""
    pins = {}
    for path in models:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)endmodule", text, re.S | re.M):
            module, header, body = match.group(1), match.group(3) or "", match.group(4)
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for pin in re.split(r"\s*,\s*", names.strip()):
                    directions[pin] = kind
            order = [pin.strip() for pin in header.split(",") if pin.strip()]
            pins[module] = [(pin, directions[pin]) for pin in order]
    return pins


def rvt_twin(master):
    match = re.match(r"^(.*_ASAP7_75t_)(L|SL)$", master)
    return match.group(1) + "R" if match else None


# CHAIN WALK
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.loads = {}
        self.directions = directions
        for name, (master, pins, _) in netlist.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if self.direction(master, pin) == "input":
                        self.loads.setdefault(net, []).append((name, pin, bit))
        self.ends = {bit for bit in netlist.port_bits("output") if bit.startswith("scan_out[")}

    def direction(self, master, pin):
        return self.directions.get(master, {}).get(pin)

    def output_net(self, name):
        master, pins, _ = self.netlist.instances[name]
        for pin, nets in pins.items():
            if self.direction(master, pin) == "output" and nets:
                return nets[0]
        return None

    def next_on_chain(self, net):
        """Next stop on a chain from a net, through buffers and inverters: (kind, where, inversions)."""
        queue = [(net, 0)]
        seen = {net}
        found = []
        while queue:
            net, inversions = queue.pop(0)
            if net in self.ends:
                found.append(("port", net, inversions))
            for name, pin, bit in self.loads.get(net, []):
                master = self.netlist.instances[name][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif master == TILE and pin == "scan_in":
                    found.append(("tile", (name, bit), inversions))
                elif PASS_THROUGH.match(master):
                    out = self.output_net(name)
                    if out and out not in seen:
                        seen.add(out)
                        queue.append((out, inversions + bool(INVERTING.match(master))))
        return found

    def walk(self, start, tile_chains=None):
        """Flops, inversions, end port, flop names and tiles passed of the chain from an input port bit."""
        net = start
        length = inversions = 0
        flops = []
        tiles = []
        visited = set()
        while True:
            found = self.next_on_chain(net)
            if len(found) != 1:
                where = flops[-1] if flops else start
                problem = "open" if not found else "forks to " + ", ".join(str(item[1]) for item in found[:3])
                return {"error": f"{problem} after {length} flops (at {where})", "length": length, "flops": flops}
            kind, where, more = found[0]
            inversions += more
            if kind == "port":
                return {"length": length, "inversions": inversions, "end": where, "flops": flops, "through": tiles}
            if kind == "flop":
                if where in visited:
                    return {"error": f"loops back to {where}", "length": length, "flops": flops}
                visited.add(where)
                flops.append(where)
                length += 1
                inversions += 1
                net = self.output_net(where)
            else:
                instance, bit = where
                inner = tile_chains[bit]
                if "error" in inner:
                    return {"error": f"{instance} chain {bit}: {inner['error']}", "length": length, "flops": flops}
                length += inner["length"]
                inversions += inner["inversions"]
                tiles.append(f"{instance} chain {bit}")
                out_bit = int(re.match(r"scan_out\[(\d+)\]", inner["end"]).group(1))
                net = self.netlist.instances[instance][1]["scan_out"][out_bit]
            if net is None:
                return {"error": f"open after {length} flops (at {where})", "length": length, "flops": flops}


def chain_bits(netlist):
    bits = [int(match.group(1)) for match in (re.match(r"scan_in\[(\d+)\]$", bit) for bit in netlist.port_bits("input")) if match]
    return sorted(bits)


def walk_chains(netlist, directions, tile_chains=None):
    graph = Graph(netlist, directions)
    chains = {}
    for bit in chain_bits(netlist):
        chains[bit] = graph.walk(f"scan_in[{bit}]", tile_chains)
    return chains


def scan_flop_count(netlist):
    return sum(1 for master, _, _ in netlist.instances.values() if SCAN_FLOP.match(master))


# BAD CASES
# Edit one flop's pin in the copy of the netlist: its SI tied low cuts the chain, its SE tied low makes it capture
def tie_pin(netlist, flop, pin):
    start, end = netlist.instances[flop][2]
    statement = netlist.text[start:end]
    edited, count = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}(1'b0)", statement)
    if count != 1:
        raise SystemExit(f"no pin {pin} on {flop}")
    netlist.text = netlist.text[:start] + edited + netlist.text[end:]


def make_case(tile_path, case_path, directions, cuts, holds):
    netlist = Netlist(tile_path)
    chains = walk_chains(netlist, directions)
    edits = []
    for chain, pin, label in [(chain, "SI", "SI tied low") for chain in cuts] + [(chain, "SE", "SE tied low") for chain in holds]:
        flops = chains[chain]["flops"]
        flop = flops[len(flops) // 2]
        edits.append((netlist.instances[flop][2][0], flop, pin))
        print(f"case: chain {chain}, flop {len(flops) // 2 + 1} of {len(flops)} ({flop}), {label}")
    for _, flop, pin in sorted(edits, reverse=True):
        tie_pin(netlist, flop, pin)
    case_path.write_text(netlist.text)


# TESTBENCH
def cell_models(netlists, pins, out):
    """Models for the masters the kit has only in RVT: a wrapper around the RVT model."""
    masters = set()
    for netlist in netlists:
        masters.update(master for master, _, _ in netlist.instances.values())
    masters -= {netlist.module for netlist in netlists}
    lines = ["`timescale 1ns/10ps"]
    missing = []
    for master in sorted(masters):
        if master in pins:
            continue
        twin = rvt_twin(master)
        if twin not in pins:
            missing.append(master)
            continue
        ports = pins[twin]
        lines.append(f"module {master} ({', '.join(pin for pin, _ in ports)});")
        lines.extend(f"  {kind} {pin};" for pin, kind in ports)
        connections = ", ".join(f".{pin}({pin})" for pin, _ in ports)
        lines.append(f"  {twin} rvt ({connections});" if ports else "")
        lines.append("endmodule")
    if missing:
        raise SystemExit(f"no cell model for {', '.join(missing)}")
    out.write_text("\n".join(lines) + "\n")


def testbench(netlist, level, cycles, out, stimulus, samples):
    settings = LEVELS[level]
    width = netlist.ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (kind, port_width) in netlist.ports.items():
        vector = f"[{port_width - 1}:0] " if port_width else ""
        if name == "scan_in":
            lines.append(f"  reg {vector}scan_in;")
        elif kind == "input":
            value = "1'b1" if name in settings["high"] else "'0"
            lines.append(f"  {'reg' if name == settings['clock'] else 'wire'} {vector}{name}{'' if name == settings['clock'] else ' = ' + value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle, samples;",
        "",
        f"  {netlist.module} dut ({', '.join(connections)});",
        "",
        "  // One sample before each rising edge, and the input changed on the falling edge",
        "  initial begin",
        f"    $readmemh(\"{stimulus}\", stimulus);",
        f"    samples = $fopen(\"{samples}\", \"w\");",
        f"    {settings['clock']} = 1'b0;",
        "    scan_in = stimulus[0];",
        "    #5;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      $fdisplay(samples, \"%b\", scan_out);",
        "      scan_in = stimulus[cycle];",
        f"      #5 {settings['clock']} = 1'b1;",
        f"      #5 {settings['clock']} = 1'b0;",
        "    end",
        "    $fdisplay(samples, \"%b\", scan_out);",
        "    $fclose(samples);",
        "    $display(\"scan shift: %0d cycles done\", cycle);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    out.write_text("\n".join(lines) + "\n")


def sequences(width, cycles, seed):
    """A pseudo-random sequence a chain, each of its own, as an integer whose bit t is the input before edge t + 1."""
    return [random.Random(seed * 100003 + chain).getrandbits(cycles) for chain in range(width)]


def read_stimulus(path, width):
    inputs = [0] * width
    for cycle, line in enumerate(path.read_text().split()):
        word = int(line, 16)
        for chain in range(width):
            inputs[chain] |= ((word >> chain) & 1) << cycle
    return inputs


def snapshot(source, target):
    """Copy a netlist that the layout flow may rewrite at any time, and tell which one was read."""
    before = Path(source).stat()
    shutil.copyfile(source, target)
    after = Path(source).stat()
    if (before.st_mtime_ns, before.st_size) != (after.st_mtime_ns, after.st_size):
        raise SystemExit(f"{source} changed while it was copied; run again")
    return {"source": str(Path(source).resolve()),
            "modified": time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(after.st_mtime)),
            "sha256": hashlib.sha256(Path(target).read_bytes()).hexdigest()[:16]}


# PREPARE
def prepare(arguments):
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    (out / "netlist").mkdir(parents=True)
    pins = kit_pins(arguments.models)
    directions = {master: dict(ports) for master, ports in pins.items()}
    for master in list(directions):
        for vt in ("L", "SL"):
            directions[master.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")] = directions[master]

    # One consistent set of netlists, copied first
    tile_copy = out / "netlist" / "cfg_tile.v"
    copied = {"cfg_tile": snapshot(arguments.tile, tile_copy)}
    if arguments.level == "cfg_top":
        top_copy = out / "netlist" / "cfg_top.v"
        copied["cfg_top"] = snapshot(arguments.top, top_copy)
    if arguments.cut or arguments.hold:
        original = out / "netlist" / "cfg_tile_original.v"
        tile_copy.rename(original)
        make_case(original, tile_copy, directions, arguments.cut, arguments.hold)
    tile = Netlist(tile_copy)
    directions[TILE] = {name: kind for name, (kind, _) in tile.ports.items()}
    tile_chains = walk_chains(tile, directions)
    netlists = [tile]
    flops = scan_flop_count(tile)

    if arguments.level == "cfg_top":
        top = Netlist(top_copy)
        chains = walk_chains(top, directions, tile_chains)
        tiles = sum(1 for master, _, _ in top.instances.values() if master == TILE)
        flops = flops * tiles + scan_flop_count(top)
        netlists.append(top)
        dut = top
    else:
        chains = tile_chains
        dut = tile

    walked = [chain["length"] for chain in chains.values() if "error" not in chain]
    longest = max(walked + [MAX_CHAIN])
    cycles = longest + WINDOW
    width = dut.ports["scan_in"][1]
    inputs = sequences(width, cycles, arguments.seed)
    with open(out / "stimulus.hex", "w") as stimulus:
        for cycle in range(cycles):
            word = sum(((inputs[chain] >> cycle) & 1) << chain for chain in range(width))
            stimulus.write(f"{word:0{(width + 3) // 4}x}\n")

    cell_models(netlists, pins, out / "cells.v")
    testbench(dut, arguments.level, cycles, out / "scan_shift_tb.sv", (out / "stimulus.hex").resolve(), (out / "samples.txt").resolve())
    files = [str(Path(path).resolve()) for path in arguments.models]
    files += [str((out / "cells.v").resolve())] + [str(netlist.path.resolve()) for netlist in netlists]
    files.append(str((out / "scan_shift_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")

    expected = {"level": arguments.level, "width": width, "cycles": cycles, "seed": arguments.seed,
                "scan_flops": flops, "netlists": copied,
                "chains": {str(bit): {key: value for key, value in chain.items() if key != "flops"}
                           for bit, chain in chains.items()}}
    (out / "expected.json").write_text(json.dumps(expected, indent=1) + "\n")
    print(f"scan shift {arguments.level}: {width} chains, {flops} scan flops, {cycles} cycles, files in {out}")


# CHECK
def measure(samples, chain, line_width):
    """Values and known bits of a chain's output, as integers whose bit t is the sample after t edges."""
    value = known = 0
    for cycle, line in enumerate(samples):
        character = line[line_width - 1 - chain]
        if character in "01":
            known |= 1 << cycle
            if character == "1":
                value |= 1 << cycle
    return value, known


def compare(value, known, sequence, delay, inverted, cycles):
    """Wrong and unknown samples, and samples compared, once a chain of this length is flushed."""
    window = ((1 << (cycles + 1)) - 1) & ~((1 << delay) - 1)
    expected = (sequence << delay) ^ (window if inverted else 0)
    unknown = ~known & window
    wrong = ((value ^ expected) & known & window) | unknown
    return wrong.bit_count(), unknown.bit_count(), window.bit_count()


def align(value, known, sequence, cycles):
    """Delay and polarity at which the output gives the input back without a wrong sample, or None."""
    for delay in range(1, cycles - WINDOW // 2 + 1):
        for inverted in (0, 1):
            if not compare(value, known, sequence, delay, inverted, cycles)[0]:
                return delay, inverted
    return None


def polarity(inverted):
    return "inverted" if inverted else "true"


def check(arguments):
    out = Path(arguments.out)
    expected = json.loads((out / "expected.json").read_text())
    cycles, width = expected["cycles"], expected["width"]
    sample_file = out / "samples.txt"
    samples = sample_file.read_text().split() if sample_file.exists() else []
    if len(samples) != cycles + 1 or any(len(line) != width for line in samples):
        print(f"FAIL simulation: {len(samples)} samples of {width} bits in {sample_file}, {cycles + 1} expected")
        print("SCAN SHIFT FAIL")
        return 1
    inputs = read_stimulus(out / "stimulus.hex", width)

    passed = failed = 0
    lengths = []
    for chain in range(width):
        walked = expected["chains"][str(chain)]
        label = f"chain {chain}" + (f" ({', '.join(walked['through'])})" if walked.get("through") else "")
        value, known = measure(samples, chain, width)
        measured = align(value, known, inputs[chain], cycles)
        problems = []
        if measured:
            found = f"{measured[0]} flops {polarity(measured[1])}"
        else:
            found = "no delay gives the sequence back"
        if "error" in walked:
            problems.append(f"netlist: {walked['error']}")
        else:
            length, inverted = walked["length"], walked["inversions"] % 2
            wrong, unknown, compared = compare(value, known, inputs[chain], length, inverted, cycles)
            if walked["end"] != f"scan_out[{chain}]":
                problems.append(f"ends at {walked['end']}")
            if length > MAX_CHAIN:
                problems.append(f"{length} flops, more than {MAX_CHAIN}")
            if measured and measured != (length, inverted):
                problems.append(f"the netlist has {length} flops {polarity(inverted)}")
            if wrong:
                problems.append(f"after {length} cycles {wrong} of {compared} samples wrong, {unknown} of them X or Z")
        if problems or not measured:
            failed += 1
            print(f"FAIL {label}: {found}, {', '.join(problems) or 'sequence broken'}")
        else:
            passed += 1
            lengths.append(measured[0])
            print(f"PASS {label}: {found}, {compared} samples after the flush, none wrong or X")

    stitched = sum(chain["length"] for chain in expected["chains"].values() if "error" not in chain)
    if stitched == expected["scan_flops"]:
        passed += 1
        print(f"PASS flops: the chains hold all {stitched} scan flops")
    else:
        failed += 1
        print(f"FAIL flops: the chains hold {stitched} of {expected['scan_flops']} scan flops")
    if lengths:
        print(f"INFO {len(lengths)} of {width} chains shift, {min(lengths)} to {max(lengths)} flops")
    for level, source in expected["netlists"].items():
        print(f"INFO {level} netlist {source['source']} of {source['modified']}, sha256 {source['sha256']}")
    print(f"{passed} passed, {failed} failed")
    print("SCAN SHIFT " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("level", choices=sorted(LEVELS))
    setup.add_argument("--tile", required=True)
    setup.add_argument("--top")
    setup.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    setup.add_argument("--out", required=True)
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--cut", type=int, action="append", default=[], help="chain whose middle flop gets SI tied low")
    setup.add_argument("--hold", type=int, action="append", default=[], help="chain whose middle flop gets SE tied low")
    verdict = commands.add_parser("check")
    verdict.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        if arguments.level == "cfg_top" and not arguments.top:
            parser.error("cfg_top needs --top")
        prepare(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
