#!/usr/bin/env python3
# ==============================================================================
# view_check.py  Setup and hold checks at the inputs of timing views
# ==============================================================================

# Usage: scripts/view_check.py [--sdc-dir DIR] LIB...
#
# Every input pin of a timing view but its clocks needs a setup or recovery
# group and a hold or removal group against the clock of its input delay.
# With --sdc-dir, the plain SDC of each view's mode (DIR/NAME.sdc for NAME.lib)
# excuses the ports that the mode holds constant, and the groups that a false
# path from the port removes. A port held constant in one view must then be
# checked in another, unless every view holds it and they disagree on its
# value, which makes it the pin that selects the mode.

import argparse
import re
import sys
from pathlib import Path

SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES  = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}

# A group opening, a group closing or a simple attribute
TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);')


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_liberty(path):
    """Pins of the cell, each with its direction, clock flag and timing groups."""
    pins = {}
    stack = []
    bus_direction = None
    pin = None
    timing = None
    for match in TOKEN.finditer(path.read_text()):
        group, argument, attribute, value = match.groups()
        if group:
            stack.append(group)
            if group == "pin":
                pin = {"direction": bus_direction, "clock": False, "capacitance": None, "timing": []}
                pins[argument.strip().strip('"')] = pin
            elif group == "timing" and pin is not None:
                timing = {}
                pin["timing"].append(timing)
        elif attribute:
            value = value.strip().strip('"')
            if stack[-1] == "timing" and timing is not None:
                timing[attribute] = value
            elif stack[-1] == "pin" and attribute in ("direction", "clock", "capacitance"):
                pin[attribute] = value == "true" if attribute == "clock" else value
            elif stack[-1] == "bus" and attribute == "direction":
                bus_direction = value
        elif stack:
            closed = stack.pop()
            if closed == "timing":
                timing = None
            elif closed == "pin":
                pin = None
            elif closed == "bus":
                bus_direction = None
    return pins


# ------------------------------------------------------------------------------
# Plain SDC, as write_sdc gives it
# ------------------------------------------------------------------------------

def port_names(text):
    return [name for group in re.findall(r"get_ports\s+\{([^}]*)\}", text) for name in group.split()]


def read_sdc(path):
    """Constant ports, ports cut from setup or hold, and the clock pins of each input."""
    clock_ports = {}
    constants = {}
    no_setup = set()
    no_hold = set()
    input_clocks = {}
    for command in path.read_text().replace("\\\n", " ").splitlines():
        words = command.split()
        if not words:
            continue
        if words[0] == "create_clock":
            clock_ports[re.search(r"-name\s+(\S+)", command).group(1)] = port_names(command)
        elif words[0] == "set_case_analysis":
            for port in port_names(command):
                constants[port] = words[1]
        elif words[0] == "set_false_path" and "-from" in words and "-to" not in words and "-through" not in words:
            ports = port_names(command)
            if "-setup" not in words:
                no_hold.update(ports)
            if "-hold" not in words:
                no_setup.update(ports)
        elif words[0] == "set_input_delay":
            clock = re.search(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]", command)
            for port in port_names(command):
                input_clocks.setdefault(port, set()).add(clock.group(1) if clock else "")
    related = {port: {pin for clock in clocks for pin in clock_ports.get(clock, [])}
               for port, clocks in input_clocks.items()}
    return constants, no_setup, no_hold, related


# ------------------------------------------------------------------------------
# Checks of each view
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("views", nargs="+", type=Path)
parser.add_argument("--sdc-dir", type=Path, help="plain SDC of each view's mode, as NAME.sdc for NAME.lib")
arguments = parser.parse_args()

failures = []
held = {}
timed_names = set()

for view in arguments.views:
    if not view.exists():
        sys.exit(f"view_check: {view} is missing")
    pins = read_liberty(view)
    clocks = {name for name, pin in pins.items() if pin["clock"]}

    constants, no_setup, no_hold, related = {}, set(), set(), {}
    if arguments.sdc_dir:
        sdc = arguments.sdc_dir / f"{view.stem}.sdc"
        if not sdc.exists():
            sys.exit(f"view_check: {sdc}, the constraints of {view.name}, is missing")
        constants, no_setup, no_hold, related = read_sdc(sdc)

    timed = 0
    constant = 0
    unloaded = []
    for name, pin in sorted(pins.items()):
        if pin["direction"] not in ("input", "inout") or pin["clock"]:
            continue
        if pin["capacitance"] is not None and float(pin["capacitance"]) == 0:
            unloaded.append(name)
            continue
        if name in constants:
            held.setdefault(name, {})[view.name] = constants[name]
            constant += 1
            continue
        timed += 1
        timed_names.add(name)
        against = related.get(name) or clocks
        types = {timing.get("timing_type") for timing in pin["timing"] if timing.get("related_pin") in against}
        missing = []
        if name not in no_setup and not types & SETUP_TYPES:
            missing.append("setup")
        if name not in no_hold and not types & HOLD_TYPES:
            missing.append("hold")
        if missing:
            clock_names = " or ".join(sorted(against)) or "a clock pin"
            failures.append(f"{view.name}: {name} has no {' and no '.join(missing)} group against {clock_names}")
    print(f"view_check: {view.name}: {timed} inputs timed, {constant} held constant by the mode, "
          f"{len(unloaded)} without load ({' '.join(unloaded) or 'none'})")

# ------------------------------------------------------------------------------
# Ports held constant
# ------------------------------------------------------------------------------

for name, values in sorted(held.items()):
    if name in timed_names:
        continue
    if len(values) == len(arguments.views) and len(set(values.values())) > 1:
        continue
    where = ", ".join(f"{view} ({value})" for view, value in values.items())
    failures.append(f"{name} is held constant in {where} and checked in no other view")

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    print(f"view_check: FAIL, {len(failures)} missing checks")
    sys.exit(1)
print("view_check: PASS")
