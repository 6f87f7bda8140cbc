# ==============================================================================
# place_pins.py  Pin placement of both levels, found by query
# ==============================================================================

import os
import re
import sys

import odb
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
die = block.getDieArea()
die_width = die.dx() / units
die_height = die.dy() / units
layers = {name: block.getTech().findLayer(name) for name in ("M4", "M5")}

# M5 tracks run north at x = 0.012 + n * 0.048 um, M4 tracks east at
# y = 0.012 + n * 0.048 um, both from the die origin
track_offset = 0.012
track_pitch = 0.048
pin_width = 0.024
pin_length = settings["pin_length"]


def dbu(microns):
    return int(round(microns * units))


def on_track(position):
    return track_offset + round((position - track_offset) / track_pitch) * track_pitch


def bus(name):
    """Ports of one bus in bit order, or the single port of that name."""
    pattern = re.compile(re.escape(name) + r"(\[(\d+)\])?$")
    found = []
    for bterm in block.getBTerms():
        match = pattern.match(bterm.getName())
        if match:
            found.append((int(match.group(2) or 0), bterm))
    if not found:
        sys.exit(f"no port {name}")
    return [bterm for _, bterm in sorted(found, key=lambda pair: pair[0])]


def place_pin(bterm, edge, position):
    """One pin on an edge: M5 on the north and south edges, M4 on the others."""
    position = on_track(position)
    low, high = position - pin_width / 2, position + pin_width / 2
    if edge == "south":
        layer, box = layers["M5"], (low, 0, high, pin_length)
    elif edge == "north":
        layer, box = layers["M5"], (low, die_height - pin_length, high, die_height)
    elif edge == "west":
        layer, box = layers["M4"], (0, low, pin_length, high)
    else:
        layer, box = layers["M4"], (die_width - pin_length, low, die_width, high)
    for bpin in bterm.getBPins():
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, *(dbu(value) for value in box))
    bpin.setPlacementStatus("FIRM")
    placed.add(bterm.getName())


def place_row(edge, bterms, center, pitch, anchor=None):
    """A row of pins at a pitch, centred on a position or with one pin on it."""
    first = center - (len(bterms) - 1) * pitch / 2
    if anchor is not None:
        first = center - bterms.index(anchor) * pitch
    for index, bterm in enumerate(bterms):
        place_pin(bterm, edge, first + index * pitch)
    return first, first + (len(bterms) - 1) * pitch


def place_groups(edge, groups, pitch, limit):
    """Groups of pins in order along an edge, each near its wanted centre."""
    position = 0.0
    spans = []
    for bterms, center in groups:
        start = max(center - (len(bterms) - 1) * pitch / 2, position)
        end = start + (len(bterms) - 1) * pitch
        spans.append((start, end))
        for index, bterm in enumerate(bterms):
            place_pin(bterm, edge, start + index * pitch)
        position = end + pitch
    if position - pitch > limit:
        sys.exit(f"{edge} pins end at {position - pitch:.3f} um, past {limit:.3f} um")
    return spans


def interleave(*buses):
    return [bterm for bits in zip(*buses) for bterm in bits]


def box_center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / units


placed = set()
pitch = settings["pin_pitch"]

# ------------------------------------------------------------------------------
# Mover
# ------------------------------------------------------------------------------

if level == "hpe_mover":
    lanes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "fakeregfile_128x64":
            lanes[int(re.search(r"lane\D*(\d+)", inst.getName()).group(1))] = inst

    # South: each lane's R and W data bits, interleaved, under its pair, with
    # the address and control groups in the gaps between the pairs
    rdata, wdata = bus("axi_rdata"), bus("axi_wdata")
    lane_pins = [interleave(rdata[64 * lane:64 * lane + 64], wdata[64 * lane:64 * lane + 64])
                 for lane in range(8)]
    pair_centers = [(box_center(lanes[2 * pair]) + box_center(lanes[2 * pair + 1])) / 2
                    for pair in range(4)]
    lane_span = 128 * pitch
    read_group = (bus("axi_araddr") + bus("axi_arid") + bus("axi_arvalid") + bus("axi_arready"))
    response_group = (bus("axi_rvalid") + bus("axi_rready") + bus("axi_rid") + bus("axi_rresp")
                      + bus("axi_wvalid") + bus("axi_wready") + bus("axi_wlast")
                      + bus("axi_bvalid") + bus("axi_bready") + bus("axi_bid") + bus("axi_bresp"))
    write_group = (bus("axi_awaddr") + bus("axi_awid") + bus("axi_awvalid") + bus("axi_awready"))
    gaps = [(pair_centers[pair] + pair_centers[pair + 1]) / 2 for pair in range(3)]

    groups = []
    for pair in range(4):
        groups.append((lane_pins[2 * pair], pair_centers[pair] - lane_span / 2))
        groups.append((lane_pins[2 * pair + 1], pair_centers[pair] + lane_span / 2))
        if pair < 3:
            groups.append(([read_group, response_group, write_group][pair], gaps[pair]))
    spans = place_groups("south", groups, pitch, die_width - 1.0)
    for lane in range(8):
        start, end = spans[3 * (lane // 2) + lane % 2]
        print(f"lane {lane}: pins {start:8.3f} to {end:8.3f} um, macro at {box_center(lanes[lane]):8.3f} um")

    # North: job and completion ports face the top's dispatcher, clock at the middle
    north = (bus("job_src") + bus("job_dst") + bus("job_mask") + bus("job_entry")
             + bus("job_zero") + bus("job_valid") + bus("job_ready")
             + bus("core_clk") + bus("core_rst_n")
             + bus("done_valid") + bus("done_entry") + bus("done_error") + bus("done_zero") + bus("busy")
             + bus("scan_en") + bus("scan_in") + bus("scan_out"))
    place_row("north", north, die_width / 2, settings["north_pin_pitch"], anchor=bus("core_clk")[0])

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

if level == "hpe":
    movers = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "hpe_mover"),
                    key=lambda inst: int(re.search(r"mover\D*(\d+)", inst.getName()).group(1)))

    # South: each mover's AXI4 pins straight below its own, from the abstract
    for index, mover in enumerate(movers):
        origin_x = mover.getBBox().xMin() / units
        for mterm in mover.getMaster().getMTerms():
            if not mterm.getName().startswith("axi_"):
                continue
            box = mterm.getBBox()
            position = origin_x + (box.xMin() + box.xMax()) / 2 / units
            place_pin(block.findBTerm(f"axi{index}_" + mterm.getName()[4:]), "south", position)

    # West: host requests in and steered requests out, beside the redirect
    host = (bus("host_req_valid") + bus("host_req_ready") + bus("host_req_addr")
            + bus("host_req_opcode") + bus("host_req_tag")
            + bus("host_fwd_valid") + bus("host_fwd_ready") + bus("host_fwd_addr")
            + bus("host_fwd_opcode") + bus("host_fwd_tag"))
    place_row("west", host[::-1], settings["host_pins_y"], pitch)

    # North: clocks and resets at the middle, AHB-Lite over its slave
    place_row("north", bus("core_rst_n") + bus("core_clk"), die_width / 2, 2 * pitch,
              anchor=bus("core_clk")[0])
    ahb = (bus("fabric_clk") + bus("fabric_rst_n") + bus("irq")
           + bus("ahb_hsel") + bus("ahb_htrans") + bus("ahb_hwrite") + bus("ahb_hsize")
           + bus("ahb_hready") + bus("ahb_hreadyout") + bus("ahb_hresp")
           + bus("ahb_haddr") + interleave(bus("ahb_hwdata"), bus("ahb_hrdata")))
    place_row("north", ahb, settings["ahb_pins_x"], pitch)

    # East: scan
    scan = bus("scan_en") + interleave(bus("scan_in"), bus("scan_out"))
    place_row("east", scan, settings["scan_pins_y"], 2 * pitch)

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

missing = [bterm.getName() for bterm in block.getBTerms()
           if bterm.getName() not in placed and bterm.getSigType() not in ("POWER", "GROUND")]
if missing:
    sys.exit(f"{len(missing)} ports without a pin, first {missing[:5]}")

design.writeDb(target)
