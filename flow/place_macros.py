# ==============================================================================
# place_macros.py  Macro placement of both levels, found by query
# ==============================================================================

import os
import re
import sys

import odb
import tap
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
import level_settings

level = os.environ["LEVEL"]
settings = level_settings.read(level)
source, target = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def dbu(microns):
    return int(round(microns * units))


def microns(value):
    return value / units


def instances_of(master_name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]


def index_in_name(inst, word):
    match = re.search(word + r"\D*(\d+)", inst.getName())
    if match is None:
        sys.exit(f"no {word} number in the name of {inst.getName()}")
    return int(match.group(1))


def place(inst, x, y, orientation):
    inst.setOrient(orientation)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName():48s} {inst.getMaster().getName():20s} {orientation:3s} {x:9.3f} {y:9.3f}")


def snap(value, grid):
    return round(value / grid) * grid


# Macro rows keep the M4 pins of every SRAM on the M4 tracks
track_pitch = 0.048

# ------------------------------------------------------------------------------
# Mover: staging lanes in four facing pairs over their AXI4 pins
# ------------------------------------------------------------------------------

if level == "hpe_mover":
    lanes = sorted(instances_of("fakeregfile_128x64"), key=lambda inst: index_in_name(inst, "lane"))
    if [index_in_name(inst, "lane") for inst in lanes] != list(range(8)):
        sys.exit("expected staging lanes 0 to 7")

    # Pair j holds lanes 2j (MY, pins east) and 2j+1 (R0, pins west) with
    # their pin edges facing across one channel. Pairs stand back to back, and
    # the outer lanes are flush with the core so that no short rows remain.
    macro_width = microns(lanes[0].getMaster().getWidth())
    core_width = microns(core.dx())
    channel = (core_width - 8 * macro_width) / 4
    pair_pitch = 2 * macro_width + channel
    row_y = snap(microns(core.yMin()) + settings["macro_row_y"], track_pitch)
    print(f"staging pairs: channel {channel:.3f} um, pitch {pair_pitch:.3f} um")

    for pair in range(4):
        left = microns(core.xMin()) + pair * pair_pitch
        right = left + macro_width + channel
        place(lanes[2 * pair], left, row_y, "MY")
        place(lanes[2 * pair + 1], right, row_y, "R0")

    macros = lanes

# ------------------------------------------------------------------------------
# Top: movers over the port buffer strip, gather tables and tracker in the band
# ------------------------------------------------------------------------------

if level == "hpe":
    movers = sorted(instances_of("hpe_mover"), key=lambda inst: index_in_name(inst, "mover"))
    tables = sorted(instances_of("fakeram_256x64"), key=lambda inst: index_in_name(inst, "gather"))
    trackers = instances_of("fakeregfile_128x64")
    if len(movers) != 4 or len(tables) != 8 or len(trackers) != 1:
        sys.exit("expected 4 movers, 8 gather tables and 1 tracker")

    # Movers stand upright and unmirrored, so each one's AXI4 pins keep the
    # order of the top's pins below them.
    mover_width = microns(movers[0].getMaster().getWidth())
    mover_pitch = mover_width + settings["mover_channel"]
    mover_y = microns(core.yMin()) + settings["port_strip"]
    for index, mover in enumerate(movers):
        place(mover, microns(core.xMin()) + index * mover_pitch, mover_y, "R0")

    # Channels between movers take no cells, only wires, so their short rows go
    mover_top = dbu(mover_y) + movers[0].getMaster().getHeight()
    channels = [(movers[index].getBBox().xMax(), movers[index + 1].getBBox().xMin()) for index in range(3)]

    # Gather row: four facing pairs, back to back, flush with the north core
    # edge, so that the select logic sits in the pin channels and under the row
    table_width = microns(tables[0].getMaster().getWidth())
    table_height = microns(tables[0].getMaster().getHeight())
    table_pitch = 2 * table_width + settings["table_channel"]
    row_y = snap(microns(core.yMax()) - table_height, track_pitch)
    row_y = row_y if row_y + table_height <= microns(core.yMax()) else row_y - track_pitch
    for pair in range(4):
        left = settings["table_row_x"] + pair * table_pitch
        right = left + table_width + settings["table_channel"]
        place(tables[2 * pair], left, row_y, "MY")
        place(tables[2 * pair + 1], right, row_y, "R0")

    # Tracker: pins west, facing the redirect and the host pins
    tracker_height = microns(trackers[0].getMaster().getHeight())
    tracker_y = snap(microns(core.yMax()) - tracker_height, track_pitch)
    tracker_y = tracker_y if tracker_y + tracker_height <= microns(core.yMax()) else tracker_y - track_pitch
    place(trackers[0], settings["tracker_x"], tracker_y, "R0")

    macros = movers + tables + trackers

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

halo = dbu(settings["macro_halo"])
for inst in macros:
    inst.setHalo(halo, halo, halo, halo, False)

options = tap.Options()
options.halo_x = halo
options.halo_y = halo
design.getTapcell().cutRows(options)

if level == "hpe":
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMax() <= mover_top and any(left <= box.xMin() and box.xMax() <= right for left, right in channels):
            odb.dbRow_destroy(row)

design.writeDb(target)
