# ==============================================================================
# scan_replace.py  Swap plain flops for scan flops
# ==============================================================================

import re
import sys
from collections import Counter

import odb

source, target = sys.argv[1:3]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# ------------------------------------------------------------------------------
# Shift enable
# ------------------------------------------------------------------------------

port = block.findBTerm("scan_en")
if port is None:
    sys.exit("scan_replace.py: the design has no scan_en port")
scan_enable = port.getNet()
if scan_enable is None:
    scan_enable = odb.dbNet.create(block, "scan_en")
    port.connect(scan_enable)

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# DFFHQNx1 to x3 have a twin SDFHx1 to x3 with the same QN output. The
# asynchronous flops of the reset synchronizers have none, and stay.
plain = re.compile(r"DFFHQNx([123])_ASAP7_75t_(R|L|SL)")
swapped = Counter()

for instance in list(block.getInsts()):
    master = instance.getMaster().getName()
    match = plain.fullmatch(master)
    if not match:
        continue

    size, flavour = match.groups()
    scan_master = database.findMaster(f"SDFHx{size}_ASAP7_75t_{flavour}")
    if scan_master is None:
        sys.exit(f"scan_replace.py: SDFHx{size}_ASAP7_75t_{flavour} is not loaded")

    name = instance.getName()
    nets = {}
    for pin in instance.getITerms():
        if pin.getNet() is not None and pin.getSigType() not in ("POWER", "GROUND"):
            nets[pin.getMTerm().getName()] = pin.getNet()
    odb.dbInst.destroy(instance)

    scan_flop = odb.dbInst.create(block, scan_master, name)
    for pin_name in ("CLK", "D", "QN"):
        if pin_name in nets:
            scan_flop.findITerm(pin_name).connect(nets[pin_name])
    scan_flop.findITerm("SE").connect(scan_enable)

    # The flop shifts its own output until the chains are stitched, so that
    # no input floats
    if "QN" in nets:
        scan_flop.findITerm("SI").connect(nets["QN"])

    swapped[master] += 1

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

for master, count in sorted(swapped.items()):
    print(f"{master:28s} {count:6d} swapped")

left = Counter()
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        continue
    if master.isSequential() and not master.getName().startswith(("SDFH", "DFFASRHQN", "ICG")):
        left[master.getName()] += 1
if left:
    for master, count in sorted(left.items()):
        print(f"{master:28s} {count:6d} left without a scan twin")
    sys.exit("scan_replace.py: plain flops are left")

odb.write_db(database, target)
