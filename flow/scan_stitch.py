# Scan chains stitched by location, one clock domain per chain
import fnmatch
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# SCAN_CHAINS maps each clock port to its chain numbers, "clk:0,1,2,3"
chains_of = {}
for entry in os.environ["SCAN_CHAINS"].split():
    clock, numbers = entry.split(":")
    chains_of[clock] = [int(number) for number in numbers.split(",")]
sync_first = os.environ["SYNC_FIRST_STAGE"].split()


def clock_root(flop):
    """Clock port behind a flop, through buffers, inverters and gates."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        cell = drivers[0].getInst()
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        clock_inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("CLK", "A")]
        if not clock_inputs:
            return None
        net = clock_inputs[0].getNet()
    return None


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"scan_stitch: no port {name}")
    return bterm


def serpentine(flops, band):
    """Order flops row band by row band, alternating direction."""
    def key(flop):
        x, y = flop.getLocation()
        row = y // band
        return (row, x if row % 2 == 0 else -x)
    return sorted(flops, key=key)


def port_distance(flop, name):
    box = port_net(name).getBPins()[0].getBBox()
    x, y = flop.getLocation()
    return abs(x - (box.xMin() + box.xMax()) // 2) + abs(y - (box.yMin() + box.yMax()) // 2)


def fresh_net(name):
    net = block.findNet(name)
    suffix = 0
    while net is not None:
        suffix += 1
        net = block.findNet(f"{name}_{suffix}")
    return odb.dbNet_create(block, name if suffix == 0 else f"{name}_{suffix}")


def drop_dead_driver(net):
    """Remove tie cells and buffers left driving nothing."""
    while net is not None and not any(iterm.isInputSignal() for iterm in net.getITerms()) \
            and not list(net.getBTerms()):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return
        cell = drivers[0].getInst()
        if not cell.getMaster().getName().startswith(("TIE", "BUF")):
            return
        inputs = [iterm.getNet() for iterm in cell.getITerms() if iterm.isInputSignal()]
        odb.dbInst_destroy(cell)
        odb.dbNet_destroy(net)
        net = inputs[0] if inputs else None


# Flops by clock domain
domains = {clock: [] for clock in chains_of}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    clock = clock_root(inst)
    if clock not in domains:
        raise SystemExit(f"scan_stitch: {inst.getName()} is clocked from {clock}, which has no chain")
    domains[clock].append(inst)

band = int(5.4 * dbu)
report = open(os.path.join(os.environ["REPORT_DIR"], "scan_chains.txt"), "w")
for clock, numbers in chains_of.items():
    flops = sorted(domains[clock], key=lambda flop: flop.getLocation()[0])
    if len(flops) < len(numbers):
        raise SystemExit(f"scan_stitch: {len(flops)} flops on {clock} for {len(numbers)} chains")

    # Columns of equal length, west to east
    size = -(-len(flops) // len(numbers))
    for index, number in enumerate(numbers):
        chain = serpentine(flops[index * size:(index + 1) * size], band)

        # The ends of a chain are port registers. Where SCAN_ENDS_AT_PORTS
        # is set, the chain is rotated to end on its flop nearest scan_out,
        # because a tail far out in a channel sat 75 ps off the other port
        # registers' clock. The old ends are then joined by one long hop.
        if os.environ.get("SCAN_ENDS_AT_PORTS") == "1":
            nearest = min(range(len(chain)), key=lambda k: port_distance(chain[k], f"scan_out[{number}]"))
            chain = chain[nearest + 1:] + chain[:nearest + 1]

        # A chain never ends on a synchroniser's first stage
        while any(fnmatch.fnmatch(chain[-1].getName(), pattern) for pattern in sync_first):
            chain.insert(0, chain.pop())

        for flop in chain:
            flop.findITerm("SI").disconnect()
        chain[0].findITerm("SI").connect(port_net(f"scan_in[{number}]").getNet())
        for previous, flop in zip(chain, chain[1:]):
            output = previous.findITerm("QN")
            if output.getNet() is None:
                output.connect(fresh_net(previous.getName() + "_scan"))
            flop.findITerm("SI").connect(output.getNet())

        scan_out = port_net(f"scan_out[{number}]")
        old = scan_out.getNet()
        scan_out.disconnect()
        drop_dead_driver(old)
        last = chain[-1].findITerm("QN")
        if last.getNet() is None:
            last.connect(fresh_net(f"scan_out[{number}]"))
        scan_out.connect(last.getNet())

        print(f"scan_stitch: chain {number} on {clock}, {len(chain)} flops")
        report.write(f"chain {number} {clock} {len(chain)}\n")
        for flop in chain:
            report.write(f"  {flop.getName()}\n")
report.close()

odb.write_db(db, os.environ["OUTPUT"])
