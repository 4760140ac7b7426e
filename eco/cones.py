# A stepping's functional patch on the previous stepping's layout: changed
# registers, their cones in the new netlist, and the nets of the layout where
# the cones stop. Here A is the layout the ECO starts from and B the new
# stepping's synthesis, so for the C stepping A is B's final slice.
#
# Both netlists are simulated on the same random values at every register,
# macro output and input port, which share names between A and B. A register
# input whose values differ has changed. Its cone in B is walked back from the
# register until each net meets a net of A with the same values (or the
# inverse, through one inverter). Gates and nets of B have names of their
# own, so the matching goes by values alone; the sign-off proof then checks
# the patched layout against B's RTL.
import fnmatch
import heapq
import json
import os
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import MASK, Netlist, evaluate, plain, read_liberty, variables, verilog  # noqa: E402


def fail(message):
    print(f"cones: FAIL {message}")
    sys.exit(1)


def need(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read {path}")
    return db


a_path = need("ECO_BASE")
b_path = need("ECO_SYNTH_DB")
output = need("ECO_PATCH")
cells = read_liberty(need("LIBS_SS").split())
gate_limit = int(os.environ.get("ECO_GATE_LIMIT", "300"))
care_minimum = int(os.environ.get("ECO_CARE_MINIMUM", "64"))
candidate_limit = int(os.environ.get("ECO_CANDIDATES", "3"))

a_db = load(a_path)
b_db = load(b_path)
a_block = a_db.getChip().getBlock()
b_block = b_db.getChip().getBlock()
dbu = a_block.getDbUnitsPerMicron()
a_netlist = Netlist(a_block, cells)
b_netlist = Netlist(b_block, cells)

# Counterexamples of earlier rounds' proofs join the random patterns.
examples_path = output + ".examples"
examples = []
if os.path.isfile(examples_path):
    with open(examples_path) as stream:
        examples = json.load(stream)
a_netlist.overrides = examples
b_netlist.overrides = examples

# Registers that synthesis named apart in A and B (after an output wire,
# or not at all) are paired by their clock and the values at their data
# input, in rounds, since each pairing can settle the inputs of others.
def flops(netlist):
    return {plain(inst.getName()): inst for inst in netlist.block.getInsts()
            if netlist.kind(inst) == "sequential" and inst.findITerm("D") is not None}


a_flops = flops(a_netlist)
b_flops = flops(b_netlist)
for round_index in range(20):
    paired = set(b_netlist.alias.values())
    lone_b = sorted(name for name in b_flops if name not in a_flops and name not in b_netlist.alias)
    lone_a = sorted(name for name in a_flops if name not in b_flops and name not in paired)
    if not lone_b or not lone_a:
        break
    keys = {}
    for name in lone_a:
        inst = a_flops[name]
        keys.setdefault((a_netlist.pin_value(inst, "D"), a_netlist.clock_root(inst)), []).append(name)
    found = 0
    for name in lone_b:
        inst = b_flops[name]
        choices = keys.get((b_netlist.pin_value(inst, "D"), b_netlist.clock_root(inst)))
        if choices:
            b_netlist.alias[name] = choices.pop(0)
            found += 1
    b_netlist.values.clear()
    if found:
        continue
    # A register that reads itself (a hold mux) matches only once it is taken
    # for its partner, so each pair on one clock is tried that way.
    paired = set(b_netlist.alias.values())
    for name in lone_b:
        inst = b_flops[name]
        for other in [other for other in lone_a if other not in paired]:
            if a_netlist.clock_root(a_flops[other]) != b_netlist.clock_root(inst):
                continue
            b_netlist.alias[name] = other
            b_netlist.values.clear()
            if b_netlist.pin_value(inst, "D") == a_netlist.pin_value(a_flops[other], "D"):
                paired.add(other)
                found += 1
                break
            del b_netlist.alias[name]
    b_netlist.values.clear()
    if not found:
        break
for name, target in sorted(b_netlist.alias.items()):
    print(f"cones: B register {name} is A's {target}")

# Changed register inputs
a_points = a_netlist.endpoints()
b_points = {(b_netlist.alias.get(inst, inst), pin): iterm for (inst, pin), iterm in b_netlist.endpoints().items()}
only_b = sorted(key for key in b_points if key not in a_points)
only_a = sorted(key for key in a_points if key not in b_points)
if only_b:
    for inst, pin in only_b[:20]:
        print(f"cones: B has {inst}/{pin}, A has not")
    fail(f"{len(only_b)} register or macro inputs of B have no counterpart in A")
spare_inputs = [key for key in only_a if key[0].startswith("spare_")]
print(f"cones: A has {len(spare_inputs)} spare register inputs that B lacks")
for inst, pin in [key for key in only_a if not key[0].startswith("spare_")][:20]:
    print(f"cones: note: A has {inst}/{pin}, B has not")

def point_value(netlist, points, key):
    return netlist.value(plain(points[key].getNet().getName()))


# Scan outputs are tied low in the RTL and wired to the chains in the layout.
ignored = os.environ.get("ECO_IGNORE_PORTS", "").split()
compared = [key for key in sorted(b_points) if not (key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in ignored))]
changed = [key for key in compared if point_value(b_netlist, b_points, key) != point_value(a_netlist, a_points, key)]
if not changed:
    fail("no register input of B differs from A")
print(f"cones: {len(compared)} register, macro and port inputs compared, {len(changed)} changed")
for inst, pin in changed:
    print(f"cones: changed {inst}/{pin}")

# Nets of A by their values, leaving out supplies, clocks, undriven nets and
# the spares' own tie nets
index = {}
for net in a_block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    name = plain(net.getName())
    source = a_netlist.driver.get(name)
    if source is None:
        continue
    if source[0] == "pin":
        driver = plain(source[1].getInst().getName())
        if driver.startswith("spare_") or source[1].getInst().getMaster().getName().startswith("TIE"):
            continue
        if a_netlist.kind(source[1].getInst()) == "unknown":
            continue
    index.setdefault(a_netlist.value(name), []).append(name)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver_place(name):
    source = a_netlist.driver[name]
    if source[0] == "port":
        box = source[1].getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    return centre(source[1].getInst())


def nearest(names, anchor):
    return min(names, key=lambda name: (abs(driver_place(name)[0] - anchor[0]) + abs(driver_place(name)[1] - anchor[1]), name))


# Cone walk
# The walk goes from the changed registers towards the inputs, nets nearest
# the registers first. A net of B may stop the walk at a net of A that has
# the same values wherever the net can be seen at a changed register (its
# observability, found by flipping the net and simulating the patch kept so
# far). A's synthesis did not build B's gates, so few nets agree everywhere:
# the search result of u_range, for one, is one net in A, but in B it only
# agrees with A's nets in the cycles that use it.
# A changed output's own net lies after the pin the patch drives, so the
# patch must not read it.
for key in changed:
    if key[0] == "port":
        net_name = plain(a_points[key].getNet().getName())
        value = a_netlist.value(net_name)
        if net_name in index.get(value, []):
            index[value].remove(net_name)
            if not index[value]:
                del index[value]
a_values = {name: a_netlist.value(name) for names in index.values() for name in names}
gates = {}
sources = {}
cut_values = {}
fanout = {}
order = {}
anchors = {}


def number(name):
    """Topological numbers of B's nets: inputs below outputs."""
    stack = [(name, False)]
    while stack:
        current, expanded = stack.pop()
        if current in order:
            continue
        source = b_netlist.driver.get(current)
        inputs = []
        if source is not None and source[0] == "pin" and b_netlist.kind(source[1].getInst()) == "logic":
            inst = source[1].getInst()
            tree = b_netlist.tree(inst.getMaster().getName(), source[1].getMTerm().getName())
            for pin in variables(tree):
                net = inst.findITerm(pin).getNet()
                if net is not None:
                    inputs.append(plain(net.getName()))
        if expanded or all(net in order for net in inputs):
            order[current] = len(order)
            continue
        stack.append((current, True))
        stack.extend((net, False) for net in inputs if net not in order)


def gate_of(name):
    source = b_netlist.driver[name][1]
    inst = source.getInst()
    tree = b_netlist.tree(inst.getMaster().getName(), source.getMTerm().getName())
    inputs = {}
    for pin in sorted(variables(tree)):
        net = inst.findITerm(pin).getNet()
        inputs[pin] = None if net is None else plain(net.getName())
    return inst, tree, inputs


current_cache = {}


def current(name):
    """A net's value in the patched netlist: A's value where the walk cut it,
    the kept gate's value where it kept one, B's value above the walk."""
    if name in current_cache:
        return current_cache[name]
    if name in cut_values:
        value = cut_values[name]
    elif name in gates:
        gate = gates[name]
        value = evaluate(gate["tree"], {pin: 0 if net is None else current(net) for pin, net in gate["inputs"].items()})
    else:
        value = b_netlist.value(name)
    current_cache[name] = value
    return value


def observability(name):
    """Patterns in which flipping the net changes a changed register's input."""
    changes = {name: ~current(name) & MASK}
    heap = [(order[gate], gate) for gate in fanout.get(name, [])]
    heapq.heapify(heap)
    seen = set()
    while heap:
        _, gate_name = heapq.heappop(heap)
        if gate_name in seen:
            continue
        seen.add(gate_name)
        gate = gates[gate_name]
        inputs = {pin: 0 if net is None else changes.get(net, current(net)) for pin, net in gate["inputs"].items()}
        value = evaluate(gate["tree"], inputs)
        if value == current(gate_name):
            continue
        changes[gate_name] = value
        for reader in fanout.get(gate_name, []):
            heapq.heappush(heap, (order[reader], reader))
    seen_at = 0
    for net in endpoint_nets:
        if net in changes:
            seen_at |= (changes[net] ^ current(net)) & leg_care.get(net, MASK)
    return seen_at


def solve(module_path, top):
    """Yosys's SAT proof that the miter's output stays 0: None when proved,
    else the counterexample's free variables."""
    script = f"read_verilog {module_path}; hierarchy -top {top}; proc; opt_clean; sat -prove bad 0 -show-inputs -timeout 900"
    result = subprocess.run([os.environ.get("YOSYS", "yosys"), "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    log = result.stdout
    if result.returncode != 0 or "timed out" in log.lower() or "Interrupted SAT solver" in log:
        print(log[-3000:], result.stderr[-2000:])
        fail("a proof did not finish")
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return None
    if "SAT proof finished - model found: FAIL!" not in log:
        print(log[-3000:])
        fail("a proof gave no verdict")
    return log


def patched_export(inputs, lines, replaced=None):
    """Verilog of the changed register inputs as the walk has patched them so
    far, with one more net replaced if asked."""
    a_roots = set()
    for source in list(sources.values()) + ([replaced[1]] if replaced else []):
        if "a" in source:
            a_roots.add(source["a"])
    for gate in gates.values():
        for net in gate["inputs"].values():
            if net is not None and net.startswith("A:"):
                a_roots.add(net[2:])
    a_wires = a_netlist.export(sorted(a_roots), "a", inputs, lines)
    b_roots = set()
    for gate in gates.values():
        for net in gate["inputs"].values():
            if net is not None and not net.startswith("A:") and net not in sources:
                b_roots.add(net)
    for net in endpoint_nets:
        if net not in sources:
            b_roots.add(net)
    b_wires = b_netlist.export(sorted(b_roots), "b", inputs, lines)
    wires = {}

    def wire(net):
        if net is None:
            return "1'b0"
        if net.startswith("A:"):
            return a_wires[net[2:]]
        if replaced and net == replaced[0]:
            source = replaced[1]
        elif net in sources and "new" not in sources[net]:
            source = sources[net]
        elif net in gates:
            if net not in wires:
                wires[net] = f"p{len(wires)}"
                gate = gates[net]
                names = {pin: wire(input_net) for pin, input_net in gate["inputs"].items()}
                lines.append(f"  wire {wires[net]} = {verilog(gate['tree'], names)};")
            return wires[net]
        else:
            return b_wires[net]
        if "const" in source:
            return f"1'b{source['const']}"
        return ("~" if source.get("invert") else "") + a_wires[source["a"]]

    return [wire(net) for net in endpoint_nets]


def substitution_holds(name, source):
    """Proof that the changed register inputs keep B's values with the net
    replaced by the given net of A."""
    inputs = {}
    lines = []
    gold_nets = [register_net(key, net) for key, net in zip(changed, endpoint_nets)]
    gold = b_netlist.export(gold_nets, "g", inputs, lines)
    patched = patched_export(inputs, lines, (name, source))
    sides = a_netlist.export(leg_sides(), "s", inputs, lines)
    patched = [chain_verilog(key, wire, sides) for key, wire in zip(changed, patched)]
    path = os.path.join(os.path.dirname(os.path.abspath(output)), "eco_substitution.v")
    with open(path, "w") as stream:
        stream.write("// Generated by eco/cones.py: one substitution of the cone walk against B\n")
        stream.write(f"module eco_substitution({', '.join(list(inputs.values()) + ['bad'])});\n")
        for variable_name in inputs.values():
            stream.write(f"  input {variable_name};\n")
        stream.write("  output bad;\n")
        stream.write("\n".join(lines) + "\n")
        compares = [f"({gold[net]} ^ {wire})" for net, wire in zip(gold_nets, patched)]
        stream.write(f"  assign bad = {' | '.join(compares)};\nendmodule\n")
    return solve(path, "eco_substitution") is None


proofs = {"tried": 0, "held": 0}


def matches(name, value, care, anchor):
    """A net of A equal to the value, or to its inverse, everywhere, or
    else wherever care is set. The second kind rests on random patterns, so
    each is proved before it is taken, nearest first, a few at most."""
    exact = index.get(value)
    if exact:
        return "a", nearest(exact, anchor)
    inverse = index.get(~value & MASK)
    if inverse:
        return "not", nearest(inverse, anchor)
    if care == MASK or bin(care).count("1") < care_minimum:
        return None, None
    candidates = [("a", other) for other, other_value in a_values.items() if not (other_value ^ value) & care]
    candidates += [("not", other) for other, other_value in a_values.items() if not (~other_value ^ value) & care]
    # A net that differs from B's in few patterns overall is likelier to be
    # the same signal than one that only happens to agree where it counts.
    def distance(item):
        other_value = a_values[item[1]] if item[0] == "a" else ~a_values[item[1]] & MASK
        return bin(other_value ^ value).count("1")

    candidates.sort(key=lambda item: (distance(item), item))
    for kind, other in candidates[:candidate_limit]:
        proofs["tried"] += 1
        if substitution_holds(name, {"a": other, "invert": kind == "not"}):
            proofs["held"] += 1
            return kind, other
    return None, None


a_insts = {plain(inst.getName()): inst for inst in a_block.getInsts()}
endpoint_nets = []
heap = []


def rewired_pin(key):
    """The pin of A that the patch drives: a register input, or for an
    output the input of the buffer that A put before the port."""
    inst_name, pin = key
    if key in relocated:
        inst, pin = relocated[key]["chain"][0]
        return plain(inst.getName()), pin
    if inst_name != "port":
        return inst_name, pin
    source = a_netlist.driver.get(plain(a_points[key].getNet().getName()))
    if source is None or source[0] != "pin" or not source[1].getInst().getMaster().getName().startswith("BUF"):
        fail(f"output port {pin} changed, and no buffer of A drives it")
    inst = source[1].getInst()
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return plain(inst.getName()), inputs[0].getMTerm().getName()


# Hold legs
# A register that reads itself through one leg of the gates before it keeps
# those gates when B changes only what that leg holds. The patch then drives
# the leg alone, and the other legs (the search among them, which ends late
# in the cycle) stay as A routed them. The leg takes a net of B whose values
# make A's gates give B's register input.
def gate_inputs(inst):
    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
    tree = a_netlist.tree(inst.getMaster().getName(), output.getMTerm().getName())
    return tree, {pin: inst.findITerm(pin).getNet() for pin in variables(tree)}


def one_reader(net):
    return not net.getBTerms() and sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) == 1


def logic_driver(net):
    source = a_netlist.driver.get(plain(net.getName()))
    if source is None or source[0] != "pin" or a_netlist.kind(source[1].getInst()) != "logic":
        return None
    return source[1].getInst()


def own_output(net, register):
    """Whether the net carries the register's own output, through buffers and inverters."""
    for _ in range(4):
        source = a_netlist.driver.get(plain(net.getName()))
        if source is None or source[0] != "pin":
            return False
        inst = source[1].getInst()
        if plain(inst.getName()) == register:
            return True
        if a_netlist.kind(inst) != "logic":
            return False
        names = sorted(variables(a_netlist.tree(inst.getMaster().getName(), source[1].getMTerm().getName())))
        if len(names) != 1 or inst.findITerm(names[0]).getNet() is None:
            return False
        net = inst.findITerm(names[0]).getNet()
    return False


def hold_legs(key):
    """Each leg as the chain of A's gates from it to the register, the pin
    that carries it on each gate, nearest the leg first."""
    if key[0] == "port":
        return []
    net = a_points[key].getNet()
    last_gate = logic_driver(net)
    if last_gate is None or not one_reader(net):
        return []
    legs = []
    for pin, leg in sorted(gate_inputs(last_gate)[1].items()):
        if leg is None:
            continue
        if own_output(leg, key[0]):
            legs.append([(last_gate, pin)])
            continue
        inner = logic_driver(leg)
        if inner is None or not one_reader(leg):
            continue
        for inner_pin, inner_leg in sorted(gate_inputs(inner)[1].items()):
            if inner_leg is not None and own_output(inner_leg, key[0]):
                legs.append([(inner, inner_pin), (last_gate, pin)])
    return legs


def through_chain(chain, value):
    """A's value at the register input with the leg at the given value."""
    for inst, pin in chain:
        tree, nets = gate_inputs(inst)
        inputs = {name: 0 if net is None else a_netlist.value(plain(net.getName())) for name, net in nets.items()}
        inputs[pin] = value
        value = evaluate(tree, inputs)
    return value


def b_cone(name, limit=400):
    """B's nets behind a net, nearest first."""
    found = []
    queue = [name]
    while queue and len(found) < limit:
        current = queue.pop(0)
        if current in found:
            continue
        found.append(current)
        source = b_netlist.driver.get(current)
        if source is None or source[0] != "pin" or b_netlist.kind(source[1].getInst()) != "logic":
            continue
        inst = source[1].getInst()
        for pin in sorted(variables(b_netlist.tree(inst.getMaster().getName(), source[1].getMTerm().getName()))):
            net = inst.findITerm(pin).getNet()
            if net is not None:
                queue.append(plain(net.getName()))
    return found


# B's register input itself serves as the leg's net where A's gates pass
# the leg through unchanged. The walk then needs it only where the leg is
# seen, so the other legs' logic drops out of the patch as constants.
relocated = {}
leg_care = {}
for key in changed:
    target = point_value(b_netlist, b_points, key)
    b_name = plain(b_points[key].getNet().getName())
    for chain in hold_legs(key):
        leg_value = a_netlist.value(plain(chain[0][0].findITerm(chain[0][1]).getNet().getName()))
        choice = next((name for name in b_cone(b_name)[1:] + [b_name] if b_netlist.value(name) != leg_value
                       and through_chain(chain, b_netlist.value(name)) == target), None)
        if choice is not None:
            relocated[key] = {"chain": chain, "net": choice}
            leg_care[choice] = leg_care.get(choice, 0) | through_chain(chain, MASK) ^ through_chain(chain, 0)
            break
    if key in relocated:
        inst, pin = relocated[key]["chain"][0]
        print(f"cones: {key[0]}/{key[1]} keeps A's gates, the patch drives {plain(inst.getName())}/{pin} with B's {relocated[key]['net']}")


def at_register(key, value):
    return through_chain(relocated[key]["chain"], value) if key in relocated else value


def register_net(key, net):
    """B's net at the register input for a walk's endpoint net."""
    return plain(b_points[key].getNet().getName()) if key in relocated else net


def leg_sides():
    """A's nets at the other pins of the kept gates."""
    return sorted({plain(net.getName()) for entry in relocated.values() for inst, pin in entry["chain"]
                   for name, net in gate_inputs(inst)[1].items() if net is not None and name != pin})


def chain_verilog(key, value, sides):
    """The register input as A's kept gates make it from the leg's wire."""
    for inst, pin in relocated.get(key, {"chain": []})["chain"]:
        tree, nets = gate_inputs(inst)
        names = {name: "1'b0" if net is None else sides[plain(net.getName())] for name, net in nets.items() if name != pin}
        names[pin] = value
        value = f"({verilog(tree, names)})"
    return value


for key in changed:
    inst_name, pin = rewired_pin(key)
    name = relocated[key]["net"] if key in relocated else plain(b_points[key].getNet().getName())
    number(name)
    endpoint_nets.append(name)
    anchors.setdefault(name, centre(a_insts[inst_name]))
    heap.append((-order[name], name))
heapq.heapify(heap)

while heap:
    _, name = heapq.heappop(heap)
    if name in sources:
        continue
    care = leg_care.get(name, MASK) if name in endpoint_nets else observability(name)
    value = current(name)
    anchor = anchors[name]
    # A net that the patterns never see, or see at one value only, becomes a
    # constant once a proof agrees.
    if not value & care or not ~value & care & MASK:
        constant = 0 if not value & care else 1
        if substitution_holds(name, {"const": constant}):
            sources[name] = {"const": constant}
            cut_values[name] = MASK if constant else 0
            current_cache.clear()
            continue
    kind, match = matches(name, value, care, anchor)
    if os.environ.get("ECO_TRACE"):
        exact = value in index or (~value & MASK) in index
        print(f"cones: trace {name} care {bin(care).count('1')} {kind} {match} {'exact' if exact else 'dc'}")
    if kind == "a":
        sources[name] = {"a": match}
        cut_values[name] = a_values[match]
        current_cache.clear()
        continue
    if kind == "not":
        # One inverter on A's net stands for the whole cone behind it.
        source = b_netlist.driver.get(name)
        implements = plain(source[1].getInst().getName()) if source and source[0] == "pin" else name
        gates[name] = {"implements": implements, "b_master": None, "kind": "inverse",
                       "tree": ("not", ("var", "A")), "inputs": {"A": "A:" + match}}
        sources[name] = {"new": name}
        cut_values["A:" + match] = a_values[match]
        current_cache.clear()
        continue
    source = b_netlist.driver.get(name)
    if source is None or source[0] == "port" or b_netlist.kind(source[1].getInst()) != "logic":
        fail(f"B net {name} matches no net of A and is driven by no gate of B")
    inst, tree, inputs = gate_of(name)
    gates[name] = {"implements": plain(inst.getName()), "b_master": inst.getMaster().getName(), "kind": "gate",
                   "pin": b_netlist.driver[name][1].getMTerm().getName(), "tree": tree, "inputs": inputs}
    sources[name] = {"new": name}
    for net in inputs.values():
        if net is None:
            continue
        fanout.setdefault(net, []).append(name)
        anchors.setdefault(net, anchor)
        number(net)
        heapq.heappush(heap, (-order[net], net))
    current_cache.clear()
    if len(gates) > gate_limit:
        fail(f"the cones need more than {gate_limit} gates")


def resolve(name):
    """What a kept gate's input reads: a net of A, a constant or a new net."""
    if name is None:
        return {"const": 0}
    if name.startswith("A:"):
        return {"a": name[2:]}
    if name in sources and "new" not in sources[name]:
        return sources[name]
    if name in sources:
        return {"new": name}
    fail(f"nothing drives {name} in the patch")


# Buffers of B become wires.
for name, gate in gates.items():
    gate["sources"] = {pin: resolve(net) for pin, net in gate["inputs"].items()}


def through_buffers(source):
    while "new" in source and gates[source["new"]]["kind"] == "gate" and gates[source["new"]]["tree"][0] == "var":
        source = gates[source["new"]]["sources"][gates[source["new"]]["tree"][1]]
    return source


for gate in gates.values():
    gate["sources"] = {pin: through_buffers(source) for pin, source in gate["sources"].items()}
buffers = [name for name, gate in gates.items() if gate["kind"] == "gate" and gate["tree"][0] == "var"]

endpoints = []
for key, name in zip(changed, endpoint_nets):
    inst_name, pin = rewired_pin(key)
    old = a_insts[inst_name].findITerm(pin).getNet()
    endpoints.append({"inst": inst_name, "pin": pin, "old_net": plain(old.getName()) if old else None,
                      "source": through_buffers(sources[name] if "new" not in sources[name] else {"new": name})})
for name in buffers:
    del gates[name]

# Spare types and their functions
spare_masters = [name for name in need("SPARE_CELLS").split() if not cells[name]["sequential"]]


def truth_table(master, pins):
    tree_pin = [pin for pin, data in cells[master]["pins"].items() if data["direction"] == "output"]
    tree = a_netlist.tree(master, tree_pin[0])
    width = 1 << len(pins)
    values = {}
    for index_pin, pin in enumerate(pins):
        bits = 0
        for row in range(width):
            if row >> index_pin & 1:
                bits |= 1 << row
        values[pin] = bits
    return evaluate(tree, values) & ((1 << width) - 1), tree_pin[0]


def input_pins(master):
    return sorted(pin for pin, data in cells[master]["pins"].items() if data["direction"] == "input")


def permutations(items):
    if len(items) <= 1:
        yield list(items)
        return
    for position, item in enumerate(items):
        for rest in permutations(items[:position] + items[position + 1:]):
            yield [item] + rest


spare_tables = {}
for master in spare_masters:
    pins = input_pins(master)
    table, output_pin = truth_table(master, pins)
    spare_tables[master] = (pins, table, output_pin)


def match_spare(master):
    """A spare master with the same function, and which of its pins takes each of the gate's."""
    pins = input_pins(master)
    table, _ = truth_table(master, pins)
    for spare, (spare_pins, _, output_pin) in spare_tables.items():
        if len(spare_pins) != len(pins):
            continue
        for order in permutations(spare_pins):
            if truth_table_mapped(spare, order, pins)[0] == table:
                return spare, dict(zip(pins, order)), output_pin
    return None


def truth_table_mapped(spare, order, pins):
    """The spare's function when its pin order[i] takes the gate's pin i."""
    width = 1 << len(pins)
    values = {}
    for index_pin, spare_pin in enumerate(order):
        bits = 0
        for row in range(width):
            if row >> index_pin & 1:
                bits |= 1 << row
        values[spare_pin] = bits
    output_pin = spare_tables[spare][2]
    return evaluate(a_netlist.tree(spare, output_pin), values) & ((1 << width) - 1), output_pin


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({verilog_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


# B's gates without a spare type
decompose = sorted({gate["b_master"] for gate in gates.values() if gate["kind"] == "gate" and match_spare(gate["b_master"]) is None})
for master in decompose:
    count = sum(1 for gate in gates.values() if gate["b_master"] == master)
    print(f"cones: {master} has no spare type ({count} in the cones)")

# The kept gates are mapped together onto the spare types by ABC, so that
# the inverters that a gate-by-gate split would leave between them merge
# into their neighbours. Yosys's own gate types stand for the spare types:
# AOI4 and OAI4 are the 2-2 AND-OR and OR-AND inverts.
YOSYS_TYPES = {"$_NOT_": "INV", "$_NAND_": "NAND2", "$_NOR_": "NOR2", "$_XNOR_": "XNOR2", "$_AOI4_": "AOI22", "$_OAI4_": "OAI22"}
YOSYS_GATES = {"NAND2": "NAND", "NOR2": "NOR", "XNOR2": "XNOR", "AOI22": "AOI4", "OAI22": "OAI4"}
YOSYS_PINS = {"A": 0, "B": 1, "C": 2, "D": 3}
spare_by_family = {master.split("x")[0]: master for master in spare_masters}
if "INV" not in spare_by_family:
    fail("the spares hold no inverter")

ports = {}


def port_of(source):
    key = json.dumps(source, sort_keys=True)
    if key not in ports:
        ports[key] = (f"p{len(ports)}", source)
    return ports[key][0]


# Taps. A register output with little slack starts one of A's long paths,
# and the patch's wires would slow it. The patch reads such a net through a
# spare inverter of its own, which sits at the register and adds one input
# pin to the net. ABC sees the inverter's output.
tap_slack_ps = float(os.environ.get("ECO_TAP_SLACK_PS", "300"))
register_slack = {}
if os.environ.get("ECO_SLACK"):
    with open(os.environ["ECO_SLACK"]) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and fields[1] not in ("INF", "-INF"):
                register_slack[fields[0]] = float(fields[1])
    if not register_slack:
        fail(f"no register slack in {os.environ['ECO_SLACK']}")


def tapped(name):
    source = a_netlist.driver.get(name)
    if source is None or source[0] != "pin" or a_netlist.kind(source[1].getInst()) != "sequential":
        return False
    pin = f"{plain(source[1].getInst().getName())}/{source[1].getMTerm().getName()}"
    return register_slack.get(pin, float("inf")) < tap_slack_ps


def source_wire(source):
    if "a" in source and tapped(source["a"]):
        return f"(~{port_of({'tap': source['a']})})"
    return port_of(source)


wires = {name: f"w{position}" for position, name in enumerate(sorted(gates))}
lines = []
for name, gate in sorted(gates.items()):
    names = {}
    for pin, source in gate["sources"].items():
        if "const" in source:
            names[pin] = f"1'b{source['const']}"
        elif "new" in source:
            names[pin] = wires[source["new"]]
        else:
            names[pin] = source_wire(source)
    lines.append(f"  assign {wires[name]} = {verilog_expression(gate['tree'], names)};")
outputs = []
for position, endpoint in enumerate(endpoints):
    source = endpoint["source"]
    if "new" in source:
        outputs.append((f"e{position}", wires[source["new"]]))
inputs = [name for name, _ in ports.values()]

work = os.path.dirname(os.path.abspath(output))
verilog_path = os.path.join(work, "eco_cones.v")
with open(verilog_path, "w") as stream:
    stream.write("// Generated by eco/cones.py: B's gates in the changed cones, between the nets of A they read\n")
    stream.write(f"module eco_cones({', '.join(inputs + [name for name, _ in outputs])});\n")
    for name in inputs:
        stream.write(f"  input {name};\n")
    for name, _ in outputs:
        stream.write(f"  output {name};\n")
    for name in wires.values():
        stream.write(f"  wire {name};\n")
    stream.write("\n".join(lines) + "\n")
    for name, wire in outputs:
        stream.write(f"  assign {name} = {wire};\n")
    stream.write("endmodule\n")

json_path = os.path.join(work, "eco_cones.json")
families = [family for family in YOSYS_GATES if family in spare_by_family]
script = (f"read_verilog {verilog_path}; hierarchy -top eco_cones; proc; opt; techmap; opt; "
          f"abc -g {','.join(YOSYS_GATES[family] for family in families)}; opt_clean; write_json {json_path}")
result = subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-p", script], capture_output=True, text=True,
                        env=dict(os.environ, TMPDIR="/tmp"))
if result.returncode != 0:
    print(result.stdout[-3000:], result.stderr[-3000:])
    fail("ABC could not map the cones onto the spare types")
with open(json_path) as stream:
    module = json.load(stream)["modules"]["eco_cones"]

# Spare-type gates of the patch. New nets take the prefix eco_ and the
# number of their bit in the mapped cones.
bit_source = {}
for port_name, port in module["ports"].items():
    for bit in port["bits"]:
        if port["direction"] == "input":
            bit_source[bit] = next(source for name, source in ports.values() if name == port_name)
spare_gates = []
inverter = spare_by_family["INV"]
for position, (port_name, source) in enumerate(sorted(ports.values(), key=lambda item: item[0])):
    if "tap" not in source:
        continue
    output_name = f"eco_tap{position}"
    spare_gates.append({"master": inverter, "type": "inv", "inputs": {spare_tables[inverter][0][0]: {"a": source["tap"]}},
                        "output": output_name, "output_pin": spare_tables[inverter][2], "bit": None, "tap": True})
    for bit in module["ports"][port_name]["bits"]:
        bit_source[bit] = {"new": output_name}
for cell_name, cell in sorted(module["cells"].items(), key=lambda item: item[0]):
    family = YOSYS_TYPES.get(cell["type"])
    if family not in spare_by_family:
        fail(f"ABC mapped the cones onto {cell['type']}, which is no spare type")
    master = spare_by_family[family]
    spare_pins, _, output_pin = spare_tables[master]
    inputs = {}
    output_bit = None
    for pin, bits in cell["connections"].items():
        bit = bits[0]
        if cell["port_directions"][pin] == "output":
            output_bit = bit
            continue
        spare_pin = spare_pins[YOSYS_PINS[pin]]
        if bit in ("0", "1"):
            inputs[spare_pin] = {"const": int(bit)}
        elif bit in bit_source:
            inputs[spare_pin] = bit_source[bit]
        else:
            inputs[spare_pin] = {"new": f"eco_n{bit}"}
    spare_gates.append({"master": master, "type": family.lower(), "inputs": inputs, "output": f"eco_n{output_bit}",
                        "output_pin": output_pin, "bit": output_bit})

# Each changed register reads a mapped output, a net of A or a constant.
output_bits = {}
for port_name, port in module["ports"].items():
    if port["direction"] == "output":
        output_bits[port_name] = port["bits"][0]
for position, endpoint in enumerate(endpoints):
    if "new" not in endpoint["source"]:
        continue
    bit = output_bits[f"e{position}"]
    if bit in ("0", "1"):
        endpoint["source"] = {"const": int(bit)}
    elif bit in bit_source:
        endpoint["source"] = bit_source[bit]
    else:
        endpoint["source"] = {"new": f"eco_n{bit}"}

# A spare is an x1 cell, so a gate that feeds more pins than the limit is
# copied onto further spares of its type, each copy taking its share of the
# readers. A gate that reads A's logic is left alone, because each copy would
# load a net that may lie on one of A's own long paths. The copies are in
# the proof below.
fanout_limit = int(os.environ.get("ECO_FANOUT", "3"))


def reads_logic(gate):
    for source in gate["inputs"].values():
        if "a" not in source:
            continue
        driver = a_netlist.driver.get(source["a"])
        if driver is None or driver[0] != "pin":
            continue
        inst = driver[1].getInst()
        single = len([iterm for iterm in inst.getITerms() if iterm.isInputSignal()]) == 1
        if a_netlist.kind(inst) == "logic" and not (single and own_register(source["a"])):
            return True
    return False


def own_register(name):
    """Whether a net is a register output through buffers and inverters."""
    for _ in range(4):
        driver = a_netlist.driver.get(name)
        if driver is None or driver[0] != "pin":
            return False
        inst = driver[1].getInst()
        if a_netlist.kind(inst) == "sequential":
            return True
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if a_netlist.kind(inst) != "logic" or len(inputs) != 1 or inputs[0].getNet() is None:
            return False
        name = plain(inputs[0].getNet().getName())
    return False


for gate in list(spare_gates):
    if reads_logic(gate):
        continue
    readers = [(other, pin) for other in spare_gates for pin, source in sorted(other["inputs"].items())
               if source == {"new": gate["output"]}]
    readers += [(endpoint, None) for endpoint in sorted(endpoints, key=lambda item: (item["inst"], item["pin"]))
                if endpoint["source"] == {"new": gate["output"]}]
    for copy_index in range(1, (len(readers) + fanout_limit - 1) // fanout_limit):
        copy = dict(gate, inputs=dict(gate["inputs"]), output=f"{gate['output']}_{copy_index}")
        spare_gates.append(copy)
        for reader, pin in readers[copy_index * fanout_limit:(copy_index + 1) * fanout_limit]:
            if pin is None:
                reader["source"] = {"new": copy["output"]}
            else:
                reader["inputs"][pin] = {"new": copy["output"]}


# The patch, simulated on A's values where it reads A, must give B's values
# at every changed register, on the walk's own patterns and on a second set
# that the walk never saw.
def simulate(a_side):
    values = {}
    pending = list(spare_gates)

    def source_value(source):
        if "a" in source:
            return a_side.value(source["a"])
        if "const" in source:
            return MASK if source["const"] else 0
        return values.get(source["new"])

    while pending:
        ready = [gate for gate in pending if all(source_value(source) is not None for source in gate["inputs"].values())]
        if not ready:
            fail("the patch has a loop or an input that nothing drives")
        for gate in ready:
            inputs = {pin: source_value(source) for pin, source in gate["inputs"].items()}
            values[gate["output"]] = evaluate(a_side.tree(gate["master"], gate["output_pin"]), inputs)
            pending.remove(gate)
    return values, source_value


patch_values, source_value = simulate(a_netlist)
for endpoint, key in zip(endpoints, changed):
    if at_register(key, source_value(endpoint["source"])) != point_value(b_netlist, b_points, key):
        fail(f"the patch does not give B's values at {endpoint['inst']}/{endpoint['pin']}")
print(f"cones: the patch gives B's values at all {len(endpoints)} changed inputs on {MASK.bit_length()} patterns")


# Proof. The patched inputs, built from A's logic up to its registers, and
# B's, built from B's logic, must agree for every value of the registers,
# macro outputs and ports. A counterexample joins the patterns of the next
# round, and the script exits with 3 to ask for it.
def prove():
    inputs = {}
    lines = []
    gold = b_netlist.export([plain(b_points[key].getNet().getName()) for key in changed], "b", inputs, lines)
    cut_names = sorted({source["a"] for gate in spare_gates for source in gate["inputs"].values() if "a" in source}
                       | {endpoint["source"]["a"] for endpoint in endpoints if "a" in endpoint["source"]} | set(leg_sides()))
    cut = a_netlist.export(cut_names, "a", inputs, lines)
    wires = {gate["output"]: f"n{position}" for position, gate in enumerate(spare_gates)}

    def wire(source):
        if "a" in source:
            return cut[source["a"]]
        if "const" in source:
            return f"1'b{source['const']}"
        return wires[source["new"]]

    body = [f"  wire {name};" for name in wires.values()]
    for gate in spare_gates:
        names = {pin: wire(source) for pin, source in gate["inputs"].items()}
        body.append(f"  assign {wires[gate['output']]} = {verilog(a_netlist.tree(gate['master'], gate['output_pin']), names)};")
    compares = [f"({gold[plain(b_points[key].getNet().getName())]} ^ {chain_verilog(key, wire(endpoint['source']), cut)})"
                for key, endpoint in zip(changed, endpoints)]
    miter = os.path.join(os.path.dirname(os.path.abspath(output)), "eco_miter.v")
    with open(miter, "w") as stream:
        stream.write("// Generated by eco/cones.py: B's changed register inputs against the patch on A\n")
        stream.write(f"module eco_miter({', '.join(list(inputs.values()) + ['bad'])});\n")
        for name in inputs.values():
            stream.write(f"  input {name};\n")
        stream.write("  output bad;\n")
        stream.write("\n".join(body + lines) + "\n")
        stream.write(f"  assign bad = {' | '.join(compares)};\nendmodule\n")
    dump = miter.replace(".v", "_example.json")
    if os.path.exists(dump):
        os.remove(dump)
    script = f"read_verilog {miter}; hierarchy -top eco_miter; proc; opt_clean; sat -prove bad 0 -show-inputs -timeout 900 -dump_json {dump}"
    result = subprocess.run([os.environ.get("YOSYS", "yosys"), "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    log = result.stdout
    if result.returncode != 0 or "timed out" in log.lower() or "Interrupted SAT solver" in log:
        print(log[-3000:], result.stderr[-2000:])
        fail("the proof of the patch did not finish")
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return None
    if "SAT proof finished - model found: FAIL!" not in log:
        print(log[-3000:])
        fail("the proof of the patch gave no verdict")
    # Counterexample from the solver's table of inputs
    keys = {name: key for key, name in inputs.items()}
    example = {}
    for line in log.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0].lstrip("\\") in keys and fields[3] in ("0", "1"):
            example[keys[fields[0].lstrip("\\")]] = int(fields[3])
    if not example:
        print(log[-3000:])
        fail("the proof failed, and its counterexample could not be read")
    return example


example = prove()
if example is not None:
    if len(examples) >= 256:
        fail("256 rounds of counterexamples did not settle the patch")
    examples.append(example)
    # The counterexample must show in simulation too, or the proof and the
    # simulation read the netlists differently.
    a_netlist.values.clear()
    b_netlist.values.clear()
    _, replay = simulate(a_netlist)
    position = 1 << (len(examples) - 1)
    if not any((at_register(key, replay(endpoint["source"])) ^ point_value(b_netlist, b_points, key)) & position
               for endpoint, key in zip(endpoints, changed)):
        fail("the proof's counterexample does not show in simulation")
    with open(examples_path, "w") as stream:
        json.dump(examples, stream)
    print(f"cones: the proof found a counterexample, round {len(examples) + 1} follows")
    sys.exit(3)
print(f"cones: {proofs['held']} of {proofs['tried']} partial matches proved")
print(f"cones: the patch is proved equal to B at all {len(endpoints)} changed register inputs, after {len(examples)} counterexamples")

# The B gate whose output each spare gives, or its inverse. A spare inside
# a merged group takes the name of the first B gate that it feeds.
b_outputs = {}
for name, gate in sorted(gates.items()):
    b_outputs.setdefault(current(name), gate["implements"])
for gate in spare_gates:
    value = patch_values[gate["output"]]
    if value in b_outputs:
        gate["implements"] = b_outputs[value]
    elif ~value & MASK in b_outputs:
        gate["implements"] = "inverse of " + b_outputs[~value & MASK]
for _ in range(len(spare_gates)):
    for gate in spare_gates:
        if "implements" in gate:
            continue
        readers = [other for other in spare_gates if {"new": gate["output"]} in other["inputs"].values() and "implements" in other]
        if readers:
            implements = readers[0]["implements"]
            gate["implements"] = implements if implements.startswith("part of ") else "part of " + implements.replace("inverse of ", "")
for gate in spare_gates:
    gate.setdefault("implements", "part of the changed cones")

# Nets of A that the cones read
read = {}
for gate in spare_gates:
    for source in gate["inputs"].values():
        if "a" in source:
            read[source["a"]] = None
for endpoint in endpoints:
    if "a" in endpoint["source"]:
        read[endpoint["source"]["a"]] = None
nets = []
for name in read:
    source = a_netlist.driver[name]
    driver = "port" if source[0] == "port" else f"{plain(source[1].getInst().getName())}/{source[1].getMTerm().getName()}"
    nets.append({"net": name, "driver": driver})

patch = {
    "base": os.path.abspath(a_path),
    "synth": os.path.abspath(b_path),
    "endpoints": endpoints,
    "gates": spare_gates,
    "reads": nets,
    "decomposed": decompose,
}
with open(output, "w") as stream:
    json.dump(patch, stream, indent=1)

counts = {}
for gate in spare_gates:
    counts[gate["type"]] = counts.get(gate["type"], 0) + 1
print(f"cones: {len(gates)} B gates in the cones, {len(spare_gates)} spare gates, "
      + ", ".join(f"{label} {count}" for label, count in sorted(counts.items())))
print(f"cones: the cones read {len(nets)} nets of A")
for net in nets:
    print(f"cones: reads {net['net']} from {net['driver']}")
print(f"cones: patch written to {output}")
