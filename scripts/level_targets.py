# ==============================================================================
# level_targets.py  Utilization, SLVT share and cell counts of a level
# ==============================================================================

import argparse
import os
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import level_settings

# ------------------------------------------------------------------------------
# Targets of the requirements
# ------------------------------------------------------------------------------

# Starting utilization of the mover: 55% with the final logic, near 51% with
# the base logic. "Near" is taken as 2 points either way, as in the
# floorplan check.
UTILIZATION = {"hpe_mover": {"base": 51.0, "final": 55.0}}
UTILIZATION_TOLERANCE = 2.0
SLVT_SHARE_MAX = 28.0

# Placed cell estimates, reported beside the counts and not judged
ESTIMATES = {
    "hpe_mover": {"base": 19300, "final": 21000},
    "hpe":       {"base": 16000, "final": 16600},
    "total":     {"base": 93000, "final": 101000},
}

LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def read_block(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


# ------------------------------------------------------------------------------
# Figures of one database
# ------------------------------------------------------------------------------

def logic_cells(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getType() in LOGIC_TYPES]


def flavour_counts(cells):
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    for inst in cells:
        suffix = inst.getMaster().getName().rsplit("_", 1)[-1]
        if suffix not in FLAVOURS:
            raise ValueError(f"{inst.getName()} has master {inst.getMaster().getName()} of no known threshold voltage")
        counts[FLAVOURS[suffix]] += 1
    return counts


# Standard-cell area, taps included, over the core less macros and halos
def utilization(block, halo):
    margin = int(round(halo * block.getDbUnitsPerMicron()))
    cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
    cell_area = sum(area(block, inst.getBBox()) for inst in cells)
    macro_area = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macro_area += (microns(block, box.xMax() - box.xMin() + 2 * margin)
                           * microns(block, box.yMax() - box.yMin() + 2 * margin))
    free_area = area(block, block.getCoreArea()) - macro_area
    return 100.0 * cell_area / free_area, cell_area, free_area


# ------------------------------------------------------------------------------
# Judgement of a level
# ------------------------------------------------------------------------------

def judge(level, rev, start, placed, final, blocks):
    """Lines of figures and the list of failures."""
    lines, failures = [], []
    settings = level_settings.read(level)

    target = UTILIZATION.get(level, {}).get(rev)
    percent, cell_area, free_area = utilization(start, settings["macro_halo"])
    text = f"{percent:.1f}% ({cell_area:.0f} um2 over {free_area:.0f} um2 at the start of placement)"
    if target is None:
        lines.append(f"utilization   {text}, no target at this level")
    else:
        passed = abs(percent - target) <= UTILIZATION_TOLERANCE
        lines.append(f"utilization   {text}, target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}: {'pass' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"utilization {percent:.1f}% against {target:.0f}%")

    final_cells = logic_cells(final)
    counts = flavour_counts(final_cells)
    share = 100.0 * counts["SLVT"] / len(final_cells)
    passed = share <= SLVT_SHARE_MAX
    lines.append(f"SLVT share    {share:.1f}% of {len(final_cells)} cells "
                 f"(RVT {counts['RVT']}, LVT {counts['LVT']}, SLVT {counts['SLVT']}), "
                 f"at most {SLVT_SHARE_MAX:.0f}%: {'pass' if passed else 'FAIL'}")
    if not passed:
        failures.append(f"SLVT share {share:.1f}%")

    placed_count = len(logic_cells(placed)) if placed else None
    estimate = ESTIMATES[level][rev]
    lines.append(f"cells         {len(logic_cells(start))} at the start of placement, "
                 + (f"{placed_count} placed, " if placed_count is not None else "")
                 + f"{len(final_cells)} final (estimate {estimate:,} placed)")

    # The hierarchy counts every copy of each block with the block's own
    # final cells, and its placed cells where both levels are placed
    if blocks:
        copies = {}
        for inst in final.getInsts():
            name = inst.getMaster().getName()
            if name in blocks:
                copies[name] = copies.get(name, 0) + 1
        total_counts = dict(counts)
        total = len(final_cells)
        placed_total = placed_count
        for name, (block_placed, block_final) in blocks.items():
            block_cells = logic_cells(block_final)
            total += copies.get(name, 0) * len(block_cells)
            for flavour, count in flavour_counts(block_cells).items():
                total_counts[flavour] += copies.get(name, 0) * count
            if placed_total is not None and block_placed is not None:
                placed_total += copies.get(name, 0) * len(logic_cells(block_placed))
            else:
                placed_total = None
        share = 100.0 * total_counts["SLVT"] / total
        passed = share <= SLVT_SHARE_MAX
        lines.append(f"hierarchy     {total} final cells with "
                     + ", ".join(f"{count} x {name}" for name, count in copies.items())
                     + (f", {placed_total} placed" if placed_total is not None else "")
                     + f" (estimate {ESTIMATES['total'][rev]:,} placed), SLVT {share:.1f}%: {'pass' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"SLVT share of the hierarchy {share:.1f}%")
    return lines, failures


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A copy of the mover's final database with two cells in five swapped to
# their SLVT masters must fail the SLVT share
def selftest(arguments):
    build = ROOT / f"build/hpe_mover-{arguments.rev}"
    start = read_block(build / "4_1_taps.odb")
    final = read_block(build / "7_final.odb")
    libraries = final.getDataBase().getLibs()
    swapped = 0
    for index, inst in enumerate(logic_cells(final)):
        name = inst.getMaster().getName()
        if index % 5 < 2 and not name.endswith("_SL"):
            stem = name.rsplit("_", 1)[0]
            master = next((lib.findMaster(f"{stem}_SL") for lib in libraries if lib.findMaster(f"{stem}_SL")), None)
            if master is not None and inst.swapMaster(master):
                swapped += 1
    lines, failures = judge("hpe_mover", arguments.rev, start, None, final, {})
    print("\n".join(f"  {line}" for line in lines))
    caught = any(failure.startswith("SLVT share") for failure in failures)
    print(f"selftest: {swapped} cells swapped to SLVT: {'caught' if caught else 'NOT CAUGHT'}")
    print(f"level_targets selftest: {'PASS' if caught else 'FAIL'}")
    return 0 if caught else 1


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Starting utilization, SLVT share and cell counts of a level.")
parser.add_argument("level", nargs="?", choices=["hpe", "hpe_mover"], default="hpe_mover")
parser.add_argument("--rev", default=os.environ.get("REV", "base"))
parser.add_argument("--start", help="database at the start of placement (default 4_1_taps.odb)")
parser.add_argument("--final", help="final database (default 7_final.odb, else 6_final.odb)")
parser.add_argument("--selftest", action="store_true")
arguments = parser.parse_args()

if arguments.selftest:
    sys.exit(selftest(arguments))

build = ROOT / f"build/{arguments.level}-{arguments.rev}"
final_path = arguments.final or next((str(build / name) for name in ("7_final.odb", "6_final.odb")
                                      if (build / name).is_file()), str(build / "7_final.odb"))
try:
    start = read_block(arguments.start or build / "4_1_taps.odb")
    placed = read_block(build / "4_place.odb") if (build / "4_place.odb").is_file() else None
    final = read_block(final_path)
    blocks = {}
    if arguments.level == "hpe":
        mover = ROOT / f"build/hpe_mover-{arguments.rev}"
        blocks["hpe_mover"] = (read_block(mover / "4_place.odb") if (mover / "4_place.odb").is_file() else None,
                               read_block(mover / "7_final.odb"))
    lines, failures = judge(arguments.level, arguments.rev, start, placed, final, blocks)
except (FileNotFoundError, ValueError, KeyError) as error:
    print(f"level_targets {arguments.level}-{arguments.rev}: FAIL: {error}")
    sys.exit(1)

print(f"final database {Path(final_path).relative_to(ROOT) if Path(final_path).is_absolute() else final_path}")
print("\n".join(lines))
if failures:
    print(f"level_targets {arguments.level}-{arguments.rev}: FAIL ({'; '.join(failures)})")
    sys.exit(1)
print(f"level_targets {arguments.level}-{arguments.rev}: PASS")
