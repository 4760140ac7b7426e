#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's stitched netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

SHIFT_HALF_PERIOD_NS = 5
EXTRA_BITS = 128
LIBERTY_PARTS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                 ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")]
PROJECT_MODELS = ["sim/ICGx1_ASAP7_75t_R.sv", "sim/fakeregfile_128x64.sv", "sim/fakeregfile_64x64.sv"]


class ScanError(Exception):
    pass


def run(command, log, seconds):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
    except FileNotFoundError:
        raise ScanError(f"{command[0]} not found") from None
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} ran past {seconds} s, see {log}") from None
    if result.returncode != 0:
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}")


def latest_database(level):
    stages = []
    for path in Path("build", level).glob("*.odb"):
        match = re.fullmatch(r"(\d+)_\w+\.odb", path.name)
        if match:
            stages.append((int(match.group(1)), path))
    if not stages:
        raise ScanError(f"no stage database under build/{level}")
    return max(stages)[1]


# Netlist and cell models

# A port buffer can leave the old net with the port's name while the port sits
# on the buffer's output. write_verilog then names both alike, and the netlist
# drives the buffer from its own output, so such nets are renamed first.
RENAME_SHADOWS = """
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    puts "shadow net [$port getName]"
    $net rename "[$port getName]_inside"
  }
}
"""


def write_netlist(database, netlist, work):
    if not database.is_file():
        raise ScanError(f"missing {database}")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{database}}}\n" + RENAME_SHADOWS + f"write_verilog {{{netlist}}}\n")
    log = work / "write_netlist.log"
    run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], log, 600)
    if not netlist.is_file():
        raise ScanError(f"openroad wrote no {netlist}")
    shadows = re.findall(r"^shadow net (\S+)$", log.read_text(), re.M)
    if shadows:
        print(f"scan_shift: {len(shadows)} nets named like a port but not on it renamed, first {shadows[0]}")


def write_cell_models(models, work):
    if "FLOW_HOME" not in os.environ:
        raise ScanError("FLOW_HOME is not set")
    library = Path(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = [library / f"asap7sc7p5t_{part}_{vt}_SS_nldm_{end}"
             for vt in ("LVT", "RVT", "SLVT") for part, end in LIBERTY_PARTS]
    for file in files:
        if not file.is_file():
            raise ScanError(f"missing {file}")
    commands = [f"read_liberty -ignore_miss_func {file}" for file in files]
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "cell_models.log", 300)


def module_pins(text):
    pins = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        found = re.findall(r"\b(input|output|inout)\b(?:\s+(?:wire|logic|reg))?\s*(?:\[[^\]]*\]\s*)?(\w+)", body)
        pins[name] = {pin: direction for direction, pin in found}
    return pins


def lef_pins(path):
    """Pin directions of each macro in a LEF, by the pin's base name."""
    pins, macro, pin = {}, None, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
            pins[macro] = {}
        elif macro and len(words) >= 2 and words[0] == "PIN":
            pin = re.sub(r"\[\d+\]$", "", words[1])
        elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
            pins[macro][pin] = words[1].lower()
        elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
            macro = None
    return pins


# Netlist reader

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=]")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        self.ports = {}
        self.instances = {}
        self.assigns = []
        statement = []
        modules = 0
        for token in TOKEN.findall(text):
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                if token == "module":
                    modules += 1
                statement.append(token)
        if modules != 1:
            raise ScanError(f"{path} holds {modules} modules, not one flat module")
        if not self.ports or not self.instances:
            raise ScanError(f"{path} has no ports or no instances")

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            self.module = tokens[1]
        elif head in ("input", "output", "inout"):
            width = None
            rest = tokens[1:]
            if rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name != ",":
                    self.ports[name] = (head, width)
        elif head in ("wire", "supply0", "supply1"):
            return
        elif head == "assign":
            equal = tokens.index("=")
            self.assigns.append((self.reference(tokens[1:equal]), self.reference(tokens[equal + 1:])))
        else:
            self.instance(tokens)

    def reference(self, tokens):
        if len(tokens) == 4 and tokens[1] == "[":
            return f"{tokens[0]}[{tokens[2]}]"
        if len(tokens) == 1:
            return tokens[0]
        raise ScanError(f"unparsed net reference {' '.join(tokens)}")

    def instance(self, tokens):
        master, name = tokens[0], tokens[1]
        if tokens[2] != "(" or tokens[-1] != ")":
            raise ScanError(f"unparsed statement {' '.join(tokens[:8])}")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ScanError(f"positional connection on {name}")
            pin = tokens[position + 1]
            depth, end = 0, position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                if depth == 0:
                    break
                end += 1
            expression = tokens[position + 3:end]
            position = end + 1
            if not expression:
                continue
            if expression[0] == "{":
                parts, current = [], []
                for token in expression[1:-1]:
                    if token == ",":
                        parts.append(self.reference(current))
                        current = []
                    else:
                        current.append(token)
                parts.append(self.reference(current))
                for bit, net in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = net
            else:
                net = self.reference(expression)
                width = self.ports.get(net, (None, None))[1]
                if width:
                    for bit in range(min(width), max(width) + 1):
                        pins[f"{pin}[{bit}]"] = f"{net}[{bit}]"
                else:
                    pins[pin] = net
        self.instances[name] = (master, pins)

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]


# Connectivity

def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDFH")


class Graph:
    def __init__(self, netlist, directions, boxes):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.loads, self.drivers, self.outputs = {}, {}, {}
        self.inputs = {}
        for name, (direction, _) in netlist.ports.items():
            for bit in netlist.port_bits(name):
                table = self.inputs if direction == "input" else self.outputs
                table.setdefault(self.find(bit), []).append(bit)
        unknown = set()
        for name, (master, pins) in netlist.instances.items():
            if not pins:
                continue
            table = directions.get(master) or boxes.get(master)
            if table is None:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                direction = table.get(pin) or table.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise ScanError(f"{master} has no pin {pin} ({name})")
                side = self.drivers if direction == "output" else self.loads
                side.setdefault(self.find(net), []).append((name, pin))
        if unknown:
            raise ScanError(f"no model for {', '.join(sorted(unknown))}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def scan_sinks(self, net, boxes):
        """Chain inputs reached from a net through buffers and inverters, each with its inversions."""
        found, stack, seen = [], [(self.find(net), 0)], set()
        while stack:
            net, flips = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, flips))
            for instance, pin in self.loads.get(net, []):
                master = self.netlist.instances[instance][0]
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", instance, flips))
                elif master in boxes and pin.startswith("scan_in["):
                    found.append(("block", f"{instance}/{pin}", flips))
                elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        stack.append((output, flips ^ is_inverter(master)))
        return found

    def clock_root(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(256):
            if net is None:
                return None
            if net in self.inputs:
                return self.inputs[net][0]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            cell, pin = drivers[0]
            master = self.netlist.instances[cell][0]
            if is_buffer(master) or is_inverter(master):
                net = self.pin_net(cell, "A")
            elif master.startswith("ICG"):
                net = self.pin_net(cell, "CLK")
            else:
                return None
        return None


def trace(graph, index, boxes):
    """Flops of chain index in shift order, and the chain's inversions; or the block it passes through."""
    start = f"scan_in[{index}]"
    chain, flips, placed = [], 0, set()
    sinks = graph.scan_sinks(start, boxes)
    while True:
        where = chain[-1] if chain else start
        if not sinks:
            raise ScanError(f"chain {index} is cut after {len(chain)} flops: nothing on the chain follows {where}")
        if len(sinks) > 1:
            names = ", ".join(sink[1] for sink in sinks[:4])
            raise ScanError(f"chain {index} forks after {where} into {names}")
        kind, name, inversions = sinks[0]
        flips += inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise ScanError(f"chain {index} ends on {name}")
            return chain, flips % 2, None
        if kind == "block":
            if chain:
                raise ScanError(f"chain {index} enters block pin {name} after {len(chain)} flops")
            return chain, flips % 2, name
        if name in placed:
            raise ScanError(f"chain {index} loops at {name}")
        placed.add(name)
        chain.append(name)
        flips += 1
        output = graph.pin_net(name, "QN")
        if output is None:
            raise ScanError(f"chain {index} stops at {name}, whose QN is open")
        sinks = graph.scan_sinks(output, boxes)


def block_return(graph, block_pin, index, boxes):
    """The block's chain output must reach scan_out[index] through buffers alone."""
    instance, pin = block_pin.split("/", 1)
    out_pin = pin.replace("scan_in", "scan_out")
    net = graph.pin_net(instance, out_pin)
    if net is None:
        raise ScanError(f"{instance}/{out_pin} is open")
    sinks = graph.scan_sinks(net, boxes)
    if [sink[:2] for sink in sinks] != [("port", f"scan_out[{index}]")]:
        raise ScanError(f"{instance}/{out_pin} does not reach scan_out[{index}] alone")
    return f"{instance}/{out_pin}", sinks[0][2]


# Testbench

def stub_modules(netlist, boxes, known):
    """Black boxes for hardened blocks, empty cells for taps and fill."""
    widths, empty = {}, set()
    for master, pins in netlist.instances.values():
        if master in known:
            continue
        if not pins:
            empty.add(master)
            continue
        ports = widths.setdefault(master, {})
        for pin in pins:
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            ports[base] = max(ports.get(base, -1), -1 if bit is None else bit)
    lines = []
    for master in sorted(empty - set(widths)):
        lines.append(f"module {master};\nendmodule\n")
    for master, ports in sorted(widths.items()):
        declarations = []
        for base, top in sorted(ports.items()):
            direction = boxes[master][base]
            declarations.append(f"  {direction} wire {f'[{top}:0] ' if top >= 0 else ''}{base}")
        lines.append(f"module {master} (\n" + ",\n".join(declarations) + "\n);\nendmodule\n")
    return "\n".join(lines)


def testbench(netlist, clocks, chains, pattern_bits, seed):
    generator = random.Random(seed)
    width = len(netlist.port_bits("scan_in"))
    connections = []
    for name, (direction, port_width) in sorted(netlist.ports.items()):
        if name in clocks:
            value = "shift_clock"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines = [
        "module scan_tb;",
        "",
        "  logic shift_clock = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        "",
        f"  {netlist.module} dut (",
        ",\n".join(connections),
        "  );",
        "",
    ]
    for index in chains:
        bits = "".join(str(generator.getrandbits(1)) for _ in range(pattern_bits))
        lines.append(f"  localparam bit [{pattern_bits - 1}:0] pattern_{index} = {pattern_bits}'b{bits[::-1]};")
        lines.append(f"  int compared_{index} = 0;")
        lines.append(f"  int wrong_{index} = 0;")
        lines.append(f"  int first_wrong_{index} = -1;")
    total = max(length for length, _ in chains.values()) + pattern_bits
    lines += [
        "",
        "  initial begin",
        f"    for (int cycle = 0; cycle < {total}; cycle++) begin",
    ]
    for index in chains:
        lines.append(f"      scan_in[{index}] = cycle < {pattern_bits} ? pattern_{index}[cycle] : 1'b0;")
    lines.append(f"      #{SHIFT_HALF_PERIOD_NS - 1};")
    for index, (length, flips) in chains.items():
        lines += [
            f"      if (cycle >= {length} && cycle < {length + pattern_bits}) begin",
            f"        compared_{index}++;",
            f"        if (scan_out[{index}] !== (pattern_{index}[cycle - {length}] ^ 1'b{flips})) begin",
            f"          wrong_{index}++;",
            f"          if (first_wrong_{index} < 0) first_wrong_{index} = cycle;",
            "        end",
            "      end",
        ]
    lines += [
        "      #1 shift_clock = 1'b1;",
        f"      #{SHIFT_HALF_PERIOD_NS} shift_clock = 1'b0;",
        "    end",
    ]
    for index, (length, flips) in chains.items():
        lines.append(f'    $display("chain {index} length {length} compared %0d wrong %0d first %0d", '
                     f"compared_{index}, wrong_{index}, first_wrong_{index});")
    lines += [
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# Check

def check(arguments):
    level = arguments.level
    work = Path(arguments.work or f"build/checks/scan_{level}")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for tool in ("yosys", "verilator", "make", "g++") + (() if arguments.netlist else ("openroad",)):
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} not found")
    for model in PROJECT_MODELS:
        if not Path(model).is_file():
            raise ScanError(f"missing {model}")

    # netlist of the stitched database
    if arguments.netlist:
        netlist_path = Path(arguments.netlist)
        if not netlist_path.is_file():
            raise ScanError(f"missing {netlist_path}")
        print(f"scan_shift: {level} from the netlist {netlist_path}")
    else:
        database = Path(arguments.odb) if arguments.odb else latest_database(level)
        netlist_path = work / "netlist.v"
        print(f"scan_shift: {level} from {database}, netlist written to {netlist_path}")
        write_netlist(database, netlist_path, work)
    netlist = Netlist(netlist_path)
    if netlist.module != level:
        raise ScanError(f"{netlist_path} holds {netlist.module}, not {level}")
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            raise ScanError(f"{level} has no port {port}")

    # cell and macro models
    models = work / "cells.v"
    write_cell_models(models, work)
    directions = module_pins(models.read_text())
    for model in PROJECT_MODELS:
        directions.update(module_pins(Path(model).read_text()))
    boxes = {}
    for lef in arguments.blackbox:
        if not Path(lef).is_file():
            raise ScanError(f"missing {lef}")
        boxes.update({macro: pins for macro, pins in lef_pins(lef).items() if macro not in directions})
    graph = Graph(netlist, directions, boxes)

    # chains by tracing
    chains, passing, on_chain = {}, {}, {}
    clocks = set()
    for bit in netlist.port_bits("scan_in"):
        index = int(bit[bit.index("[") + 1:-1])
        flops, flips, block_pin = trace(graph, index, boxes)
        if block_pin:
            out_pin, out_flips = block_return(graph, block_pin, index, boxes)
            passing[index] = (block_pin, out_pin, (flips + out_flips) % 2)
            continue
        if not flops:
            raise ScanError(f"chain {index} has length 0")
        roots = {graph.clock_root(flop) for flop in flops}
        if None in roots:
            bad = next(flop for flop in flops if graph.clock_root(flop) is None)
            raise ScanError(f"chain {index}: no clock port found behind {bad}")
        if len(roots) > 1:
            raise ScanError(f"chain {index} mixes the clocks {', '.join(sorted(roots))}")
        clocks |= roots
        for flop in flops:
            if flop in on_chain:
                raise ScanError(f"{flop} is on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
        chains[index] = (len(flops), flips, roots.pop())
    scan_flops = [name for name, (master, _) in netlist.instances.items() if is_scan_flop(master)]
    loose = [name for name in scan_flops if name not in on_chain]
    if loose:
        raise ScanError(f"{len(loose)} scan flops are on no chain, first {loose[0]}")
    if not chains:
        raise ScanError(f"{level} has no chain of its own")
    for index, (block_pin, out_pin, flips) in sorted(passing.items()):
        print(f"scan_shift: chain {index} passes through {block_pin} to {out_pin}"
              f"{', inverted' if flips else ''}; the block's own run shifts it")

    # testbench and simulation
    pattern_bits = max(length for length, _, _ in chains.values()) + EXTRA_BITS
    known = set(directions)
    (work / "stubs.v").write_text(stub_modules(netlist, boxes, known))
    (work / "scan_tb.sv").write_text(testbench(
        netlist, clocks, {index: (length, flips) for index, (length, flips, _) in sorted(chains.items())},
        pattern_bits, arguments.seed))
    sources = [str(models), *PROJECT_MODELS, str(work / "stubs.v"), str(netlist_path), str(work / "scan_tb.sv")]
    run(["verilator", "--binary", "-j", str(arguments.threads), "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_tb",
         "-Mdir", str(work / "obj"), "-o", "scan_tb", *sources],
        work / "verilator.log", 1800)
    run([str(work / "obj" / "scan_tb")], work / "simulation.log", 600)

    # verdict per chain
    results = {}
    for line in (work / "simulation.log").read_text().splitlines():
        match = re.fullmatch(r"chain (\d+) length (\d+) compared (\d+) wrong (\d+) first (-?\d+)", line.strip())
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if "shift done" not in (work / "simulation.log").read_text():
        raise ScanError(f"the simulation did not finish, see {work / 'simulation.log'}")
    errors = []
    report = [f"{'chain':>5} {'clock':>8} {'flops':>6} {'inverts':>7} {'compared':>8} {'wrong':>6}"]
    for index, (length, flips, clock) in sorted(chains.items()):
        if index not in results:
            errors.append(f"chain {index} gave no result")
            continue
        _, compared, wrong, first = results[index]
        report.append(f"{index:>5} {clock:>8} {length:>6} {'yes' if flips else 'no':>7} {compared:>8} {wrong:>6}")
        if compared != pattern_bits:
            errors.append(f"chain {index}: {compared} of {pattern_bits} bits compared")
        elif wrong:
            errors.append(f"chain {index}: {wrong} of {compared} bits wrong after {length} shifts, first in cycle {first}")
    (work / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if errors:
        raise ScanError("; ".join(errors))
    print(f"scan_shift: {level}: {len(chains)} chains, {len(on_chain)} flops, "
          f"{pattern_bits} bits each out after exactly the chain's length: PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--odb", help="stitched database; default the level's latest stage")
    parser.add_argument("--netlist", help="a written netlist in place of the database")
    parser.add_argument("--blackbox", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--work")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    try:
        check(arguments)
    except ScanError as error:
        print(f"scan_shift: {arguments.level}: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
