# ==============================================================================
# cut_report.py  Nets across the gather row, by unit
# ==============================================================================

# Usage: openroad -python -exit scripts/cut_report.py DATABASE
#
# A net crosses the cut when it has pins on both sides of the vertical line
# through the middle of the gather row. The count is a report for placement
# work and judges nothing.

import re
import sys
from collections import Counter

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

# ------------------------------------------------------------------------------
# Gather row
# ------------------------------------------------------------------------------

tables = [instance for instance in block.getInsts()
          if instance.getMaster().isBlock() and "u_gather_port" in instance.getName()]
if not tables:
    sys.exit("cut_report.py: no gather table in the database")
west = min(instance.getBBox().xMin() for instance in tables)
east = max(instance.getBBox().xMax() for instance in tables)
bottom = min(instance.getBBox().yMin() for instance in tables)
cut = (west + east) // 2
print(f"gather row {west / scale:.1f} to {east / scale:.1f} um, cut at x = {cut / scale:.1f} um")

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def unit(name):
    parts = re.split(r"(?<!\\)[./]", name.replace("\\[", "[").replace("\\]", "]"))
    if len(parts) == 1:
        return None
    if parts[0] == "u_engine" and len(parts) > 2:
        return re.sub(r"\[\d+\]", "[*]", parts[1])
    if parts[0].startswith("u_mover") or parts[0].startswith("u_"):
        return re.sub(r"\d+$", "*", parts[0])
    return "engine registers" if parts[0] == "u_engine" else "top"


def pin_x(term):
    found, x, _ = term.getAvgXY()
    if found:
        return x
    box = term.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2

# ------------------------------------------------------------------------------
# Unit of each cell
# ------------------------------------------------------------------------------

# Cells that synthesis made carry no hierarchy. Each takes the unit most
# common among the cells that drive it, from the named registers forward.
owner = {}
for instance in block.getInsts():
    name = instance.getName() + ("/" if instance.getMaster().isBlock() else "")
    found = unit(name)
    if found is not None:
        owner[instance.getName()] = found

pending = [instance for instance in block.getInsts() if instance.getName() not in owner]
while pending:
    left = []
    for instance in pending:
        votes = Counter()
        for term in instance.getITerms():
            net = term.getNet()
            if not term.isInputSignal() or net is None:
                continue
            driver = next((pin for pin in net.getITerms() if pin.isOutputSignal()), None)
            if driver is not None and driver.getInst().getName() in owner:
                votes[owner[driver.getInst().getName()]] += 1
        if votes:
            owner[instance.getName()] = votes.most_common(1)[0][0]
        else:
            left.append(instance)
    if len(left) == len(pending):
        break
    pending = left

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

crossing = Counter()
spanning = Counter()
total = Counter()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    terms = list(net.getITerms())
    if len(terms) < 2:
        continue
    driver = next((term for term in terms if term.isOutputSignal()), None)
    if driver is None:
        continue
    xs = [pin_x(term) for term in terms]
    source = owner.get(driver.getInst().getName(), "top inputs")
    total[source] += 1
    if min(xs) < cut < max(xs):
        crossing[source] += 1
    if min(xs) < west and max(xs) > east:
        spanning[source] += 1

print(f"{'unit of the driver':28s} {'nets':>7s} {'cross':>7s} {'span':>7s}")
for source, count in crossing.most_common():
    print(f"{source:28s} {total[source]:7d} {count:7d} {spanning[source]:7d}")
print(f"{'all':28s} {sum(total.values()):7d} {sum(crossing.values()):7d} {sum(spanning.values()):7d}")
