# Cell functions from Liberty and bit-parallel simulation of an OpenDB netlist
import gzip
import os
import random
import re

CHUNK = 256
# Extra chunks in which each register bus has a bias of its own (below)
BUS_CHUNKS = int(os.environ.get("ECO_BUS_CHUNKS", "0"))
PATTERNS = 8192 + BUS_CHUNKS * CHUNK
MASK = (1 << PATTERNS) - 1


class LibertyError(Exception):
    pass


# Boolean functions as Liberty writes them
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise LibertyError(f"unbalanced function {text}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise LibertyError(f"cannot read function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() is not None and (peek() in ("*", "&", "(", "!") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise LibertyError(f"trailing tokens in function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def read_liberty(paths):
    """Cells by name: input pins, output functions, and for a flop its state
    variables and next state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = None
            pin = None
            for line in stream:
                text = line.strip()
                if depth == 1:
                    found = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if found:
                        cell = {"pins": {}, "ff": None, "sequential": False}
                        cells[found.group(1)] = cell
                        pin = None
                elif depth == 2 and cell is not None:
                    found = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if found:
                        pin = {"direction": None, "function": None}
                        cell["pins"][found.group(1)] = pin
                    found_ff = re.match(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', text)
                    if found_ff:
                        cell["ff"] = {"state": found_ff.group(1), "inverse": found_ff.group(2), "next": None}
                        cell["sequential"] = True
                    if re.match(r"(latch|statetable)\s*\(", text) or text.startswith("clock_gating_integrated_cell"):
                        cell["sequential"] = True
                elif depth == 3 and cell is not None:
                    found = re.match(r'(direction|function|next_state)\s*:\s*"?([^";]*)"?\s*;', text)
                    if found:
                        key, value = found.groups()
                        if key == "next_state" and cell["ff"] is not None:
                            cell["ff"]["next"] = value
                        elif pin is not None and key in pin:
                            pin[key] = value
                depth += text.count("{") - text.count("}")
                if depth < 2:
                    pin = None
    return cells


def chunk_bits(generator, level):
    """256 random bits, each 1 with probability 1/2**level, or 0 with it
    when level is negative."""
    bits = generator.getrandbits(CHUNK)
    for _ in range(abs(level) - 1):
        bits &= generator.getrandbits(CHUNK)
    return bits if level > 0 else ~bits & ((1 << CHUNK) - 1)


# Mostly even patterns, then ever more lopsided ones, so that wide ANDs and
# ORs (a search over 128 segments) both see their rare values
LEVELS = [1, 1, 1, 1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 7, -7] * 2


# A change that shows only where one bus is all zeros and other registers
# are mixed (SWEEP_WAIT at 0 while the sweep waits for a slot) is missed
# when every variable shares a chunk's bias. In the extra chunks every bit of
# a bus shares a bias drawn for that bus, and the first 8192 patterns stay
# as they were.
BUS_LEVELS = [1, 2, 3, 4, -2, -3, -4]


def pattern(seed, key):
    generator = random.Random(f"{seed}:{key}")
    value = 0
    for index, level in enumerate(LEVELS):
        value |= chunk_bits(generator, level) << (index * CHUNK)
    bus = re.sub(r"\[\d+\]", "", key)
    for index in range(BUS_CHUNKS):
        level = random.Random(f"{seed}:{bus}:{index}").choice(BUS_LEVELS)
        value |= chunk_bits(generator, level) << ((len(LEVELS) + index) * CHUNK)
    return value


def verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1], names)} {operator} {verilog(tree[2], names)})"


def plain(name):
    return name.replace("\\", "")


def data_input(iterm):
    """Whether a register or macro pin carries data, not a clock or scan."""
    mterm = iterm.getMTerm()
    return mterm.getSigType() != "CLOCK" and mterm.getName() not in ("CLK", "SE", "SI", "rclk", "wclk")


class Netlist:
    """A flat OpenDB block as cells with functions. Flops, clock gates and
    macros cut the logic: their outputs are free variables named after the
    instance, so that two netlists whose registers share names see the
    same values there."""

    def __init__(self, block, cells, seed=1):
        self.block = block
        self.cells = cells
        self.seed = seed
        self.driver = {}
        self.values = {}
        self.trees = {}
        self.alias = {}
        self.overrides = []
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            name = plain(net.getName())
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    self.driver[name] = ("pin", iterm)
            for bterm in net.getBTerms():
                if bterm.getIoType() in ("INPUT", "INOUT"):
                    self.driver[name] = ("port", bterm)

    def kind(self, inst):
        master = inst.getMaster()
        if master.isBlock():
            return "macro"
        cell = self.cells.get(master.getName())
        if cell is None:
            return "unknown"
        return "sequential" if cell["sequential"] else "logic"

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.cells[master]["pins"][pin]["function"]
            if function is None:
                raise LibertyError(f"{master}/{pin} has no function")
            self.trees[key] = parse_function(function)
        return self.trees[key]

    def variable(self, key):
        """Random values of a free variable, with the counterexamples of
        earlier proofs in its lowest bits."""
        value = pattern(self.seed, key)
        for position, example in enumerate(self.overrides):
            if key in example:
                value = value | 1 << position if example[key] else value & ~(1 << position)
        return value

    def flop_key(self, inst, pin):
        """A flop output's free variable, and whether the output is its inverse."""
        cell = self.cells[inst.getMaster().getName()]
        name = plain(inst.getName())
        ff = cell["ff"]
        function = cell["pins"][pin]["function"]
        if ff is None or ff["next"] is None or function not in (ff["state"], ff["inverse"]):
            return "out:" + name + "/" + pin, False
        tree = parse_function(ff["next"])
        names = variables(tree)
        if "D" not in names:
            return "out:" + name + "/" + pin, False
        probe = {input_name: 0 for input_name in names}
        probe["D"] = MASK
        follows = evaluate(tree, probe) == MASK
        return "reg:" + self.alias.get(name, name), (function == ff["inverse"]) == follows

    def flop_output(self, inst, pin):
        key, inverted = self.flop_key(inst, pin)
        state = self.variable(key)
        return ~state & MASK if inverted else state

    def value(self, name):
        if name in self.values:
            return self.values[name]
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                self.values[current] = self.variable("port:" + plain(source[1].getName()))
                stack.pop()
                continue
            source = source[1]
            inst = source.getInst()
            pin = source.getMTerm().getName()
            kind = self.kind(inst)
            if kind == "macro":
                self.values[current] = self.variable("out:" + plain(inst.getName()) + "/" + pin)
                stack.pop()
                continue
            if kind == "unknown":
                raise LibertyError(f"no Liberty function for {inst.getMaster().getName()} ({plain(inst.getName())})")
            if kind == "sequential":
                self.values[current] = self.flop_output(inst, pin)
                stack.pop()
                continue
            tree = self.tree(inst.getMaster().getName(), pin)
            inputs = {}
            missing = []
            for input_name in variables(tree):
                iterm = inst.findITerm(input_name)
                net = iterm.getNet() if iterm is not None else None
                if net is None:
                    inputs[input_name] = 0
                    continue
                net_name = plain(net.getName())
                if net_name in self.values:
                    inputs[input_name] = self.values[net_name]
                else:
                    missing.append(net_name)
            if missing:
                if len(stack) > 200000:
                    raise LibertyError(f"combinational loop through {current}")
                stack.extend(missing)
                continue
            self.values[current] = evaluate(tree, inputs)
            stack.pop()
        return self.values[name]

    def export(self, roots, prefix, inputs, lines):
        """Verilog for the cones of the given nets down to the free
        variables, whose names go into inputs. Returns each root's wire."""
        wires = {}

        def variable_wire(key):
            if key not in inputs:
                inputs[key] = f"v{len(inputs)}"
            return inputs[key]

        stack = list(roots)
        while stack:
            current = stack[-1]
            if current in wires:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                wires[current] = "1'b0"
                stack.pop()
                continue
            if source[0] == "port":
                wires[current] = variable_wire("port:" + plain(source[1].getName()))
                stack.pop()
                continue
            inst = source[1].getInst()
            pin = source[1].getMTerm().getName()
            kind = self.kind(inst)
            if kind == "macro":
                wires[current] = variable_wire("out:" + plain(inst.getName()) + "/" + pin)
                stack.pop()
                continue
            if kind == "sequential":
                key, inverted = self.flop_key(inst, pin)
                wires[current] = ("~" if inverted else "") + variable_wire(key)
                stack.pop()
                continue
            tree = self.tree(inst.getMaster().getName(), pin)
            names = {}
            missing = []
            for input_name in variables(tree):
                net = inst.findITerm(input_name).getNet()
                if net is None:
                    names[input_name] = "1'b0"
                elif plain(net.getName()) in wires:
                    names[input_name] = wires[plain(net.getName())]
                else:
                    missing.append(plain(net.getName()))
            if missing:
                stack.extend(missing)
                continue
            wire = f"{prefix}{len(wires)}"
            lines.append(f"  wire {wire} = {verilog(tree, names)};")
            wires[current] = wire
            stack.pop()
        return {root: wires[root] for root in roots}

    def clock_root(self, inst):
        """The clock gate or port behind a register's clock pin, through buffers."""
        iterm = inst.findITerm("CLK")
        net = iterm.getNet() if iterm is not None else None
        for _ in range(100):
            if net is None:
                return None
            source = self.driver.get(plain(net.getName()))
            if source is None:
                return None
            if source[0] == "port":
                return "port:" + plain(source[1].getName())
            driver = source[1].getInst()
            if self.kind(driver) != "logic":
                return plain(driver.getName())
            tree = self.tree(driver.getMaster().getName(), source[1].getMTerm().getName())
            names = sorted(variables(tree))
            if len(names) != 1:
                return plain(driver.getName())
            net = driver.findITerm(names[0]).getNet()
        return None

    def pin_value(self, inst, pin):
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm is not None else None
        return 0 if net is None else self.value(plain(net.getName()))

    def endpoints(self):
        """Register, clock gate and macro inputs, and output ports, by name."""
        points = {}
        for inst in self.block.getInsts():
            kind = self.kind(inst)
            if kind not in ("sequential", "macro"):
                continue
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None and data_input(iterm):
                    points[(plain(inst.getName()), iterm.getMTerm().getName())] = iterm
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None:
                points[("port", plain(bterm.getName()))] = bterm
        return points
