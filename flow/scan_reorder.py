# ==============================================================================
# scan_reorder.py  Chain list traced again after the clock tree
# ==============================================================================

import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import level_settings

source, chain_file = sys.argv[1:3]
level = os.environ["LEVEL"]

if not level_settings.read(level).get("scan_reorder"):
    print(f"scan_reorder.py: the chains of {level} keep their stitched order")
    sys.exit(0)

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()


def fail(message):
    sys.exit(f"scan_reorder.py: {message}")


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def stage(instance):
    """Output net of a cell with one input and one output, else None."""
    master = instance.getMaster()
    if master.isSequential() or master.isBlock():
        return None
    inputs = [pin for pin in instance.getITerms() if pin.isInputSignal()]
    outputs = [pin for pin in instance.getITerms() if pin.isOutputSignal()]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return outputs[0].getNet()


def inverts(instance):
    return instance.getMaster().getName().startswith("INV")


def reached(net):
    """Scan inputs and output ports reached from a net, each with the
    inversions on its way."""
    found = []
    work = [(net, 0)]
    seen = set()
    while work:
        net, inversions = work.pop()
        found += [(port, inversions) for port in net.getBTerms()]
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            instance = pin.getInst()
            name = pin.getMTerm().getName()
            if name == "SI" or (instance.getMaster().isBlock() and name.startswith("scan_in")):
                found.append((pin, inversions))
                continue
            output = stage(instance)
            if output is not None and instance.getName() not in seen:
                seen.add(instance.getName())
                work.append((output, inversions + inverts(instance)))
    return found


def trace(index):
    """Flops of a chain from scan_in to scan_out, and the inversions between them."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    flops = []
    inversions = 0
    while True:
        found = reached(net)
        inputs = [(pin, count) for pin, count in found if isinstance(pin, odb.dbITerm)]
        ports = [(port, count) for port, count in found
                 if isinstance(port, odb.dbBTerm) and port.getName() == f"scan_out[{index}]"]
        if len(inputs) > 1:
            fail(f"chain {index} forks after {flops[-1] if flops else 'its input port'}")
        if not inputs:
            if len(ports) != 1:
                fail(f"chain {index} does not reach scan_out[{index}] after {flops[-1] if flops else 'its input port'}")
            return flops, inversions + ports[0][1]
        pin, count = inputs[0]
        instance = pin.getInst()
        if instance.getMaster().isBlock() or instance.getName() in flops:
            fail(f"chain {index} meets {instance.getName()} a second time or passes a block")
        flops.append(instance.getName())
        inversions += count
        net = instance.findITerm("QN").getNet()


# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

# The file is written only once every chain holds the flops, length and
# inversion that the stitch recorded
with open(chain_file) as channel:
    chains = json.load(channel)

for record in chains["chains"]:
    flops, inversions = trace(record["index"])
    strangers = len(set(flops) - set(record["flops"]))
    if strangers or len(flops) != record["length"]:
        fail(f"chain {record['index']} holds {len(flops)} flops, {strangers} of them not stitched into it, "
             f"against {record['length']} stitched")
    # Every flop inverts, since SDFH has QN alone
    if (len(flops) + inversions) % 2 != int(record["inverting"]):
        stitched = "inverting" if record["inverting"] else "upright"
        fail(f"chain {record['index']} was stitched {stitched} and no longer is")
    links = set(zip(["port"] + record["flops"], record["flops"]))
    changed = sum(1 for link in zip(["port"] + flops, flops) if link not in links)
    record["flops"] = flops
    print(f"chain {record['index']:2d}  {record['clock']:10s}  {len(flops):5d} flops"
          f"  {'inverting' if record['inverting'] else 'upright':9s}  {changed:5d} shift paths changed")

with open(chain_file, "w") as channel:
    json.dump(chains, channel, indent=1)
    channel.write("\n")
