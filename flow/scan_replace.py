# Swap every plain flop for its scan twin
import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()

scan_enable = block.findNet(os.environ["SCAN_ENABLE"])
if scan_enable is None:
    raise SystemExit(f"scan_replace: no net {os.environ['SCAN_ENABLE']}")

flop_name = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)")
flops = [inst for inst in block.getInsts() if flop_name.fullmatch(inst.getMaster().getName())]

# SDFH has no Q, so SI is held on the flop's own QN until the chains are
# stitched after placement. That keeps the shift path local and adds no
# tie net that would pull flops together in global placement.
for flop in flops:
    drive, vt = flop_name.fullmatch(flop.getMaster().getName()).groups()
    twin = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
    if twin is None:
        raise SystemExit(f"scan_replace: no scan twin for {flop.getMaster().getName()}")
    nets = {pin: flop.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    name = flop.getName()
    flop.rename(name + "__plain")
    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    odb.dbInst_destroy(flop)
    scan_flop.findITerm("SE").connect(scan_enable)
    if nets["QN"] is not None:
        scan_flop.findITerm("SI").connect(nets["QN"])
    else:
        scan_flop.findITerm("SI").connect(scan_enable)

left = [inst.getName() for inst in block.getInsts()
        if inst.getMaster().getName().startswith(("DFFHQ", "DFFL", "ASYNC_DFF", "DHL", "DLL"))]
if left:
    raise SystemExit(f"scan_replace: {len(left)} flops or latches without a scan twin, first {left[0]}")

print(f"scan_replace: {len(flops)} flops swapped to SDFH")
odb.write_db(db, os.environ["OUTPUT"])
