# ==============================================================================
# floorplan_check.py  Placed design held to the floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

import odb
from openroad import Design, Tech

root = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(root / "flow"))
import level_settings

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--rev", default=os.environ.get("REV", "base"))
parser.add_argument("--start", help="database at the start of placement, by default 4_1_taps.odb beside it")
parser.add_argument("--selftest", action="store_true", help="break the loaded chains in memory and expect the trace to see it")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
level = block.getName()
settings = level_settings.read(level)
limits = tomllib.loads((root / "signoff" / f"{level}.limits.toml").read_text())
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = 0


def report(passed, name, detail):
    global failures
    failures += 0 if passed else 1
    print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {detail}")


def microns(value):
    return value / units


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(box):
    return microns(box.dx()) * microns(box.dy())


def grown(box, margin):
    return odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if inst.getMaster().isCore()]
halo = int(round(settings["macro_halo"] * units))

# ------------------------------------------------------------------------------
# Utilization at the start of placement
# ------------------------------------------------------------------------------

# Cells from the netlist and the taps count, as they stand before placement
# adds or resizes any. Without that database, the buffers that placement
# added (source type TIMING) are left out of the placed one.
start = arguments.start or str(Path(arguments.database).with_name("4_1_taps.odb"))
if Path(start).is_file():
    start_database = odb.dbDatabase.create()
    odb.read_db(start_database, start)
    start_cells = [inst for inst in start_database.getChip().getBlock().getInsts() if inst.getMaster().isCore()]
    measured = Path(start).name
else:
    start_cells = [inst for inst in cells if inst.getSourceType() != "TIMING"]
    measured = f"{Path(arguments.database).name} less placement buffers"
cell_area = sum(area(rect(inst.getBBox())) for inst in start_cells)
macro_area = sum(area(grown(rect(inst.getBBox()), halo)) for inst in macros)
free_area = area(core) - macro_area
utilization = 100 * cell_area / free_area
target = settings["utilization_final"]
growth = 1.0 if arguments.rev == "final" else settings["final_growth"]
projected = utilization * growth
if target:
    report(abs(projected - target) <= 2.0, "utilization",
           f"{utilization:.1f}% ({cell_area:.0f} um2 over {free_area:.0f} um2, {measured}), "
           f"{projected:.1f}% with the final logic, target {target:.0f} +/- 2")
else:
    report(True, "utilization", f"{utilization:.1f}% ({cell_area:.0f} um2 over {free_area:.0f} um2, {measured}), no target at this level")

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Macro halos, and at the top the channels between movers, hold no cells
keep_outs = [grown(rect(inst.getBBox()), halo) for inst in macros]
blocks = sorted((rect(inst.getBBox()) for inst in macros if inst.getMaster().getName() == "hpe_mover"),
                key=lambda box: box.xMin())
keep_outs += [odb.Rect(first.xMax(), first.yMin(), second.xMin(), first.yMax()) for first, second in zip(blocks, blocks[1:])]
intruders = [inst.getName() for inst in cells
             if any(overlap(rect(inst.getBBox()), box) for box in keep_outs)]
report(not intruders, "keep-outs",
       f"{len(intruders)} cells inside a macro halo or channel" + (f", first {intruders[0]}" if intruders else ""))

def inside(box, outer):
    return (outer.xMin() <= box.xMin() and box.xMax() <= outer.xMax()
            and outer.yMin() <= box.yMin() and box.yMax() <= outer.yMax())


outside = [inst.getName() for inst in macros if not inside(rect(inst.getBBox()), core)]
report(not outside, "macros in core", f"{len(outside)} macros outside the core {outside[:3]}")

# ------------------------------------------------------------------------------
# Macro orientation
# ------------------------------------------------------------------------------

memories = [inst for inst in macros if inst.getMaster().getName().startswith("fake")]
turned = [f"{inst.getName()} {inst.getOrient()}" for inst in memories if inst.getOrient() not in ("R0", "MY")]
report(not turned, "memory orientation", f"{len(memories)} memories, {len(turned)} not R0 or MY {turned[:3]}")


# Facing pairs: the west memory of a pair is MY and its east neighbour R0, one channel apart
def facing_pairs(row):
    row = sorted(row, key=lambda inst: inst.getBBox().xMin())
    orients = [inst.getOrient() for inst in row]
    return len(row) % 2 == 0 and orients == ["MY", "R0"] * (len(row) // 2)


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def side_of(bterm):
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMin() == die.yMin():
                sides.add(("south", box.getTechLayer().getName()))
            elif box.yMax() == die.yMax():
                sides.add(("north", box.getTechLayer().getName()))
            elif box.xMin() == die.xMin():
                sides.add(("west", box.getTechLayer().getName()))
            elif box.xMax() == die.xMax():
                sides.add(("east", box.getTechLayer().getName()))
            else:
                sides.add(("inside", box.getTechLayer().getName()))
    return sides


if level == "hpe_mover":
    rules = [(r"axi_", "south"), (r"", "north")]
else:
    rules = [(r"axi\d_", "south"), (r"host_", "west"), (r"scan_", "east"), (r"", "north")]
layer_of_side = {"south": "M5", "north": "M5", "west": "M4", "east": "M4"}

wrong = []
signal_bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_bterms:
    wanted = next(side for pattern, side in rules if re.match(pattern, bterm.getName()))
    if side_of(bterm) != {(wanted, layer_of_side[wanted])}:
        wrong.append(f"{bterm.getName()} {sorted(side_of(bterm))}")
report(not wrong, "pin sides", f"{len(signal_bterms)} pins, {len(wrong)} off their edge or layer {wrong[:3]}")

# ------------------------------------------------------------------------------
# Level floorplan
# ------------------------------------------------------------------------------


def pin_center_x(bterm):
    return microns(bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2


if level == "hpe_mover":
    lanes = {int(re.search(r"lane\D*(\d+)", inst.getName()).group(1)): inst for inst in memories}
    report(sorted(lanes) == list(range(8)) and facing_pairs(memories), "staging pairs",
           "lanes 0 to 7 in four MY and R0 pairs" if facing_pairs(memories) else "pairs broken")

    # Each lane's memory stands over the span of its own R and W data pins
    far = []
    for lane, inst in lanes.items():
        positions = [pin_center_x(block.findBTerm(f"axi_{bus}[{bit}]"))
                     for bus in ("rdata", "wdata") for bit in range(64 * lane, 64 * lane + 64)]
        box = inst.getBBox()
        if microns(box.xMax()) < min(positions) or microns(box.xMin()) > max(positions):
            far.append(lane)
    report(not far, "lanes over their pins", f"lanes away from their pin group: {far}")

if level == "hpe":
    movers = sorted((inst for inst in macros if inst.getMaster().getName() == "hpe_mover"),
                    key=lambda inst: inst.getBBox().xMin())
    strip = int(round(settings["port_strip"] * units))
    lifted = all(inst.getBBox().yMin() == core.yMin() + strip and inst.getOrient() == "R0" for inst in movers)
    channels = [microns(second.getBBox().xMin() - first.getBBox().xMax()) for first, second in zip(movers, movers[1:])]
    report(len(movers) == 4 and lifted and all(0 <= channel <= 12.0 for channel in channels), "mover row",
           f"{len(movers)} movers, R0 and {settings['port_strip']:.3f} um over the south core edge: {lifted}, "
           "channels " + ", ".join(f"{channel:.2f}" for channel in channels) + " um (at most 12)")

    # Each AXI4 port meets one buffer in the strip, under its mover pin, which
    # drives or is driven by that pin alone
    unbuffered = []
    for bterm in block.getBTerms():
        if not re.match(r"axi\d_", bterm.getName()):
            continue
        net = bterm.getNet()
        iterms = list(net.getITerms()) if net else []
        buffer = iterms[0].getInst() if len(iterms) == 1 else None
        ok = buffer is not None and buffer.getMaster().getName().startswith("BUF") \
            and buffer.getBBox().yMax() <= core.yMin() + strip \
            and abs(microns(buffer.getBBox().xMin() + buffer.getBBox().xMax()) / 2 - pin_center_x(bterm)) < 2.0
        if ok:
            inner = [iterm.getNet() for iterm in buffer.getITerms() if iterm.getNet() and iterm.getNet() != net
                     and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
            loads = [iterm for iterm in inner[0].getITerms() if iterm.getInst() != buffer] if len(inner) == 1 else []
            ok = len(loads) == 1 and loads[0].getInst().getMaster().getName() == "hpe_mover"
        if not ok:
            unbuffered.append(bterm.getName())
    report(not unbuffered, "axi port buffers",
           f"{len(unbuffered)} AXI4 ports without their own buffer in the strip under the pin {unbuffered[:3]}")

    # The top's AXI4 pins lie straight below the mover pins of the same name
    offset = []
    for index, mover in enumerate(sorted(movers, key=lambda inst: int(re.search(r"mover\D*(\d+)", inst.getName()).group(1)))):
        for iterm in mover.getITerms():
            name = iterm.getMTerm().getName()
            if not name.startswith("axi_"):
                continue
            bterm = block.findBTerm(f"axi{index}_{name[4:]}")
            box = iterm.getBBox()
            if bterm is None or abs(microns(box.xMin() + box.xMax()) / 2 - pin_center_x(bterm)) > 0.001:
                offset.append(name)
    report(not offset, "axi pins below movers", f"{len(offset)} pins not straight below their mover pin {offset[:3]}")

    tables = [inst for inst in memories if inst.getMaster().getName() == "fakeram_256x64"]
    rows = {inst.getBBox().yMin() for inst in tables}
    span = microns(max(inst.getBBox().xMax() for inst in tables) - min(inst.getBBox().xMin() for inst in tables))
    report(len(tables) == 8 and len(rows) == 1 and facing_pairs(tables), "gather row",
           f"{len(tables)} tables in {len(rows)} row, {span:.1f} um long, facing pairs: {facing_pairs(tables)}")

    aspect = microns(die.dx()) / microns(die.dy())
    report(3.2 <= aspect <= 3.8, "outline", f"{microns(die.dx()):.1f} x {microns(die.dy()):.1f} um, aspect {aspect:.2f} (about 3.5)")

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

tech_layers = block.getTech()
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
routing_top = tech_layers.findRoutingLayer(block.getMaxRoutingLayer()).getName()
report(settings["max_routing_layer"] == top_layer and routing_top == top_layer, "routing layers",
       f"flow {settings['max_routing_layer']}, database {routing_top}, limit {top_layer}")

supply = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            supply |= {box.getTechLayer().getName() for box in bpin.getBoxes()}
report(supply == {supply_layer} and settings["supply_pin_layer"] == supply_layer, "supply pins",
       f"supply pins on {sorted(supply)}, limit {supply_layer}")

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The reset synchronizers keep their asynchronous-reset flops, for which the
# kit has no scan twin, and stay out of the chains
sequential = [inst for inst in cells if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")]
synchronizers = [inst for inst in sequential if inst.getMaster().getName().startswith("DFFASR")]
flops = [inst for inst in sequential if not inst.getMaster().getName().startswith("DFFASR")]
plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDF")]
report(not plain, "scan flops", f"{len(flops)} flops, {len(plain)} without scan, {len(synchronizers)} reset synchronizer flops left out"
       + (f", first {plain[0].getName()}" if plain else ""))

chains = 4 if level == "hpe_mover" else 21
scan_in = [bterm for bterm in signal_bterms if re.match(r"scan_in(\[\d+\])?$", bterm.getName())]
scan_out = [bterm for bterm in signal_bterms if re.match(r"scan_out(\[\d+\])?$", bterm.getName())]


def is_buffer(inst):
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return (not inst.getMaster().isSequential() and not inst.getMaster().isBlock()
            and len(inputs) == 1 and len(outputs) == 1 and outputs[0].getNet() is not None)


def chain_successors(net, visited):
    """SI pins and block scan inputs reached from a net, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SI" or (inst.getMaster().isBlock() and pin.startswith("scan_in")):
            found.append(iterm)
        elif is_buffer(inst) and inst.getName() not in visited:
            visited.add(inst.getName())
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            found += chain_successors(output.getNet(), visited)
    return found


def reaches_port(net, name, visited):
    if any(bterm.getName() == name for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst) and inst.getName() not in visited:
            visited.add(inst.getName())
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if reaches_port(output.getNet(), name, visited):
                return True
    return False


# Each chain is followed from its input port by SI pins alone, flop by flop
# and through the blocks' own chains, to the output port of the same index.
# A flop whose D pin shares a net with the chain is passed over, not taken.
def trace_chain(index):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    members = []
    crossings = 0
    while net is not None:
        following = chain_successors(net, set())
        if len(following) != 1:
            break
        iterm = following[0]
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            crossings += 1
            net = inst.findITerm(iterm.getMTerm().getName().replace("scan_in", "scan_out")).getNet()
            continue
        if inst.getName() in members:
            break
        members.append(inst.getName())
        output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
        net = output.getNet() if output else None
    ended = net is not None and reaches_port(net, f"scan_out[{index}]", set())
    return members, crossings, ended


def check_chains():
    traced = [trace_chain(index) for index in range(len(scan_in))]
    stitched = {name for members, _, _ in traced for name in members}
    open_chains = [index for index, (_, _, ended) in enumerate(traced) if not ended]
    lengths = [len(members) for members, _, _ in traced]
    crossings = sum(crossing for _, crossing, _ in traced)
    report(len(scan_in) == chains and len(scan_out) == chains and not open_chains
           and len(stitched) == sum(lengths) == len(flops), "scan chains",
           f"{len(scan_in)} chains (want {chains}), {len(stitched)} of {len(flops)} flops stitched, "
           f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, {crossings} through blocks, "
           f"{len(open_chains)} not reaching their scan_out" + (f" {open_chains[:4]}" if open_chains else ""))


check_chains()

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# On the loaded database only: the second flop of chain 0 also takes the
# first one's output on its D pin, which the trace must pass over, and then
# the SI pin of a flop in the middle of the last chain is cut, which it must
# report
if arguments.selftest:
    first_members, _, _ = trace_chain(0)
    first = block.findInst(first_members[0])
    second = block.findInst(first_members[1])
    shared = next(term for term in first.getITerms() if term.isOutputSignal()).getNet()
    second.findITerm("D").disconnect()
    second.findITerm("D").connect(shared)
    failures_before = failures
    check_chains()
    shared_passed = failures == failures_before

    last_members, _, _ = trace_chain(len(scan_in) - 1)
    block.findInst(last_members[len(last_members) // 2]).findITerm("SI").disconnect()
    check_chains()
    cut_caught = failures == failures_before + 1

    print(f"selftest: chain sharing a D net {'passed' if shared_passed else 'FAILED'}, "
          f"cut chain {'caught' if cut_caught else 'NOT CAUGHT'}")
    print(f"floorplan_check selftest: {'PASS' if shared_passed and cut_caught else 'FAIL'}")
    sys.exit(0 if shared_passed and cut_caught else 1)

print(f"{level}-{arguments.rev}: {'FAIL' if failures else 'PASS'} ({failures} failed)")
sys.exit(1 if failures else 0)
