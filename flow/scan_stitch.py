# ==============================================================================
# scan_stitch.py  Scan chains by location, one clock each
# ==============================================================================

import json
import os
import re
import sys
from collections import defaultdict

import odb

source, target, chain_file = sys.argv[1:4]
level = os.environ["LEVEL"]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# ------------------------------------------------------------------------------
# Chains of each level
# ------------------------------------------------------------------------------

# Chains 0 to 15 of the top pass through the movers' own scan ports
chains_by_clock = {
    "hpe_mover": {"core_clk": [0, 1, 2, 3]},
    "hpe":       {"core_clk": [16, 17, 18, 19], "fabric_clk": [20]},
}[level]

band_height = 1.08   # four rows


def microns(value):
    return value / block.getDbUnitsPerMicron()


def center(instance):
    box = instance.getBBox()
    return microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2


def output_net(instance):
    for pin in instance.getITerms():
        if pin.isOutputSignal():
            return pin.getNet()
    return None


# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------

# The clock pin is followed back through buffers, inverters and clock gates
# to the port that drives it
def clock_port(pin):
    net = pin.getNet()
    for _ in range(64):
        if net is None:
            return None
        for port in net.getBTerms():
            return port.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        instance = driver.getInst()
        if instance.getMaster().getName().startswith("ICG"):
            net = instance.findITerm("CLK").getNet()
            continue
        inputs = [term for term in instance.getITerms() if term.isInputSignal()]
        if len(inputs) != 1 or instance.getMaster().isSequential():
            return None
        net = inputs[0].getNet()
    return None


flops = [instance for instance in block.getInsts()
         if instance.getMaster().getName().startswith("SDFH")]

domain = {}
for flop in flops:
    clock = clock_port(flop.findITerm("CLK"))
    if clock not in chains_by_clock:
        sys.exit(f"scan_stitch.py: {flop.getName()} is clocked from {clock}, which has no chain")
    domain[flop.getName()] = clock

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that its output reaches no other flop and never a scan port.
# The reset synchronizers' asynchronous flops have no scan twin and stay out.
def next_flop(net, depth=0):
    if net is None or depth > 4:
        return None
    for pin in net.getITerms():
        if not pin.isInputSignal():
            continue
        instance = pin.getInst()
        if instance.getMaster().getName().startswith("SDFH") and pin.getMTerm().getName() == "D":
            return instance
        inputs = [term for term in instance.getITerms() if term.isInputSignal()]
        if len(inputs) == 1 and not instance.getMaster().isSequential():
            found = next_flop(output_net(instance), depth + 1)
            if found is not None:
                return found
    return None


second_stage = {}
for flop in flops:
    if re.search(r"_sync\.stage1\b", flop.getName()):
        follower = next_flop(flop.findITerm("QN").getNet())
        if follower is None:
            sys.exit(f"scan_stitch.py: no second stage found after {flop.getName()}")
        second_stage[flop.getName()] = follower

paired = {follower.getName() for follower in second_stage.values()}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# A unit is one flop, or a synchronizer's two stages in order
units = defaultdict(list)
for flop in flops:
    name = flop.getName()
    if name in paired:
        continue
    members = [flop] + ([second_stage[name]] if name in second_stage else [])
    units[domain[name]].append(members)


def unit_center(members):
    points = [center(member) for member in members]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def snake(column, downward):
    """Rows of bands, alternating in x, from the top or from the bottom."""
    bands = defaultdict(list)
    for members in column:
        bands[int(unit_center(members)[1] // band_height)].append(members)
    ordered = []
    for step, band in enumerate(sorted(bands, reverse=downward)):
        ordered += sorted(bands[band], key=lambda members: unit_center(members)[0], reverse=step % 2 == 1)
    return ordered


def port_center(name):
    box = block.findBTerm(name).getBBox()
    return microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2


chains = []
for clock, indices in chains_by_clock.items():
    members_list = sorted(units[clock], key=lambda members: unit_center(members)[0])
    total = sum(len(members) for members in members_list)

    # Strips across the die with equal flop counts, west to east
    strips = [[] for _ in indices]
    count = 0
    for members in members_list:
        strips[min(len(indices) - 1, count * len(indices) // total)].append(members)
        count += len(members)

    # Chains take the strips in the order of their input pins, west to east
    ordered_indices = sorted(indices, key=lambda index: port_center(f"scan_in[{index}]"))
    for index, strip in zip(ordered_indices, strips):
        pin_x, pin_y = port_center(f"scan_in[{index}]")

        # Out along the column nearer the pin, back along the other one
        middle = sorted(unit_center(members)[0] for members in strip)[len(strip) // 2]
        west = [members for members in strip if unit_center(members)[0] < middle]
        east = [members for members in strip if unit_center(members)[0] >= middle]
        first, second = (west, east) if pin_x < middle else (east, west)
        top = microns(block.getDieArea().yMax())
        from_top = pin_y > top / 2
        order = snake(first, from_top) + snake(second, not from_top)
        chains.append((index, clock, [flop for members in order for flop in members]))

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

def port_net(name):
    port = block.findBTerm(name)
    net = port.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        port.connect(net)
    return port, net


records = []
for index, clock, order in sorted(chains):
    _, previous = port_net(f"scan_in[{index}]")
    for flop in order:
        scan_input = flop.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        previous = flop.findITerm("QN").getNet()

    # The port keeps the buffer that synthesis put before it, which now
    # drives the chain's last flop out in place of a constant
    port, net = port_net(f"scan_out[{index}]")
    driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
    inputs = [term for term in driver.getInst().getITerms() if term.isInputSignal()] if driver else []
    if driver is not None and len(net.getITerms()) == 1 and len(inputs) == 1 \
            and driver.getInst().getMaster().getName().startswith("BUF"):
        inputs[0].disconnect()
        inputs[0].connect(previous)
    else:
        port.disconnect()
        port.connect(previous)

    # SDFH has QN alone, so every flop inverts. Flop k holds scan_in
    # inverted k times, and scan_out is scan_in inverted once per flop.
    records.append({
        "index": index,
        "scan_in": f"scan_in[{index}]",
        "scan_out": f"scan_out[{index}]",
        "clock": clock,
        "length": len(order),
        "inverting": len(order) % 2 == 1,
        "flops": [flop.getName() for flop in order],
    })

# ------------------------------------------------------------------------------
# Constants left without loads
# ------------------------------------------------------------------------------

for instance in list(block.getInsts()):
    if not instance.getMaster().getName().startswith("TIE"):
        continue
    net = output_net(instance)
    if net is not None and len(net.getITerms()) == 1 and not net.getBTerms():
        odb.dbInst.destroy(instance)
        odb.dbNet.destroy(net)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

for record in records:
    first = record["flops"][0]
    last = record["flops"][-1]
    if last in second_stage:
        sys.exit(f"scan_stitch.py: chain {record['index']} ends on the first stage {last}")
    print(f"chain {record['index']:2d}  {record['clock']:10s}  {record['length']:5d} flops"
          f"  {'inverting' if record['inverting'] else 'upright':9s}  {first} ... {last}")

stitched = sum(record["length"] for record in records)
if stitched != len(flops):
    sys.exit(f"scan_stitch.py: {stitched} of {len(flops)} scan flops stitched")
print(f"{len(records)} chains, {stitched} flops, {len(second_stage)} synchronizer pairs")

with open(chain_file, "w") as channel:
    json.dump({"level": level, "chains": records}, channel, indent=1)
    channel.write("\n")

odb.write_db(database, target)
