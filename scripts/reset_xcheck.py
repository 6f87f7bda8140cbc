#!/usr/bin/env python3
# ==============================================================================
# reset_xcheck.py  Icarus reset simulation with unknown output check
# ==============================================================================

import argparse
import pathlib
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tests" / "reset_xcheck_tb.sv"


def fail(message):
    print(f"reset_xcheck: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(
    description="Simulate both resets in four-state logic and fail when a listed output is X or Z afterwards.")
parser.add_argument("sources", nargs="+", type=pathlib.Path, help="design files, packages first")
parser.add_argument("--top", required=True, help="top module")
parser.add_argument("--clock", action="append", required=True, metavar="NAME:PERIOD_NS[:PHASE_NS]")
parser.add_argument("--reset", action="append", required=True, metavar="NAME:CLOCK=CYCLES[,CLOCK=CYCLES]",
                    help="active-low reset, held for at least these cycles of each clock and "
                         "released after an edge of the first clock")
parser.add_argument("--check", nargs="+", required=True, metavar="OUTPUT", help="outputs that must be known")
parser.add_argument("--set", action="append", default=[], metavar="INPUT=VALUE",
                    help="constant input value, Verilog syntax; other inputs are 0")
parser.add_argument("--cycles", type=int, default=64, help="cycles of the slowest clock to observe")
parser.add_argument("--build", type=pathlib.Path, help="output folder")
parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
arguments = parser.parse_args()

build = arguments.build or REPOSITORY / "build" / "reset-xcheck" / arguments.top
build.mkdir(parents=True, exist_ok=True)

for source in arguments.sources:
    if not source.is_file():
        fail(f"missing source {source}")

# ------------------------------------------------------------------------------
# Port list
# ------------------------------------------------------------------------------

ports_file = build / "ports.txt"
read_command = f"read_slang {' '.join(str(source) for source in arguments.sources)} --top {arguments.top}"
result = run(["yosys", "-q", "-p", f"{read_command}; hierarchy -top {arguments.top}; "
              f"tee -q -o {ports_file} portlist {arguments.top}"], build / "yosys.log", arguments.timeout)
if result.returncode != 0 or not ports_file.is_file():
    fail(f"yosys could not read the design, see {build / 'yosys.log'}")

ports = {}
for line in ports_file.read_text().splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0] in ("input", "output", "inout"):
        high = int(fields[1].strip("[]").split(":")[0])
        ports[fields[2]] = (fields[0], high + 1)
if not ports:
    fail("no ports found")

# ------------------------------------------------------------------------------
# Clocks, resets and constant inputs
# ------------------------------------------------------------------------------

clocks = {}
for text in arguments.clock:
    fields = text.split(":")
    name = fields[0]
    period = round(float(fields[1]) * 1000)
    phase = round(float(fields[2]) * 1000) if len(fields) > 2 else 0
    if ports.get(name, ("", 0))[0] != "input":
        fail(f"clock {name} is not an input of {arguments.top}")
    clocks[name] = (period, phase)

resets = {}
for text in arguments.reset:
    name, _, lengths = text.partition(":")
    if ports.get(name, ("", 0))[0] != "input":
        fail(f"reset {name} is not an input of {arguments.top}")
    counts = []
    for length in lengths.split(","):
        clock, _, cycles = length.partition("=")
        if clock not in clocks:
            fail(f"reset {name} counts cycles of {clock}, which is not a clock")
        counts.append((clock, int(cycles)))
    resets[name] = counts

constants = {}
for text in arguments.set:
    name, _, value = text.partition("=")
    if ports.get(name, ("", 0))[0] != "input":
        fail(f"--set {name} is not an input of {arguments.top}")
    constants[name] = value

for name in arguments.check:
    if ports.get(name, ("", 0))[0] != "output":
        fail(f"checked signal {name} is not an output of {arguments.top}")

slowest = max(clocks, key=lambda name: clocks[name][0])
reset_time = sum(max(cycles * clocks[clock][0] for clock, cycles in counts) for counts in resets.values())
time_limit = 4 * (reset_time + (arguments.cycles + 8) * clocks[slowest][0]) + 100000

# ------------------------------------------------------------------------------
# Generated include
# ------------------------------------------------------------------------------

lines = [f"// Generated by scripts/reset_xcheck.py for {arguments.top}. Do not edit.", ""]

for name, (direction, width) in ports.items():
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if direction == "output":
        lines.append(f"wire  {vector}{name};")
    elif name in clocks or name in resets:
        lines.append(f"logic {vector}{name};")
    else:
        lines.append(f"wire  {vector}{name} = {constants.get(name, '0')};")
lines.append("")

connections = ",\n".join(f"  .{name} ({name})" for name in ports)
lines += [f"{arguments.top} dut (", connections, ");", ""]

for name, (period, phase) in clocks.items():
    lines += [
        "initial begin",
        f"  {name} = 1'b0;",
        f"  #{phase};",
        f"  forever #{period // 2} {name} = ~{name};",
        "end",
        "",
    ]

lines += [f"localparam int RESETS = {len(resets)};", "logic [RESETS-1:0] released = '0;", ""]
for index, (name, counts) in enumerate(resets.items()):
    own_clock, own_cycles = counts[0]
    flags = []
    for clock, cycles in counts[1:]:
        flag = f"{name}_{clock}_counted"
        flags.append(flag)
        lines += [
            f"logic {flag} = 1'b0;",
            f"initial begin repeat ({cycles}) @(posedge {clock}); {flag} = 1'b1; end",
        ]
    wait = " && ".join(flags) if flags else "1'b1"
    lines += [
        "initial begin",
        f"  {name} = 1'b0;",
        f"  repeat ({own_cycles}) @(posedge {own_clock});",
        f"  while (!({wait})) @(posedge {own_clock});",
        f"  #{clocks[own_clock][0] // 10};",
        f"  {name} = 1'b1;",
        f"  released[{index}] = 1'b1;",
        "end",
        "",
    ]

lines += [
    f"localparam int CLOCKS = {len(clocks)};",
    f"wire [CLOCKS-1:0] clocks = {{{', '.join(clocks)}}};",
    f"wire observe_clock = {slowest};",
    f"localparam longint TIME_LIMIT = {time_limit};",
    "",
    f"localparam int WATCHED = {len(arguments.check)};",
    "wire [WATCHED-1:0] watched;",
]
for index, name in enumerate(arguments.check):
    lines.append(f"assign watched[{index}] = ^{name};")
lines += ["", "task automatic name_output(input int index);", "  case (index)"]
for index, name in enumerate(arguments.check):
    lines.append(f'    {index}: $write("{name}");')
lines += ["  endcase", "endtask", ""]

(build / "reset_xcheck_dut.svh").write_text("\n".join(lines))

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

simulation = build / "reset_xcheck.vvp"
result = run(["iverilog", "-g2012", "-o", str(simulation), "-I", str(build), "-s", "reset_xcheck_tb",
              f"-Preset_xcheck_tb.OBSERVE_CYCLES={arguments.cycles}", str(BENCH)]
             + [str(source) for source in arguments.sources], build / "iverilog.log", arguments.timeout)
if result.returncode != 0:
    fail(f"iverilog failed, see {build / 'iverilog.log'}")

result = run(["vvp", "-n", str(simulation)], build / "vvp.log", arguments.timeout)
print(result.stdout, end="")
if result.returncode != 0:
    fail(f"vvp exited with {result.returncode}")
if "RESET XCHECK PASS" not in result.stdout or "RESET XCHECK FAIL" in result.stdout:
    fail(f"unknown control outputs after reset in {arguments.top}")
print(f"reset_xcheck: PASS: {arguments.top}")
