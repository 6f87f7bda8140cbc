#!/usr/bin/env python3
# ==============================================================================
# gate_idle_check.py  Icarus simulation of the top's clock gates in idle
# ==============================================================================

import argparse
import pathlib
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
BENCH = [REPOSITORY / "tests" / "gate_idle" / "gate_idle_tb.sv",
         REPOSITORY / "tests" / "gate_idle" / "gate_idle_memory.sv"]


def fail(message):
    print(f"gate_idle_check: FAIL: {message}")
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


parser = argparse.ArgumentParser(
    description="Simulate a short workload on the top and fail when a root or mover clock gate passes an "
                "edge while the engine is idle.")
parser.add_argument("sources", nargs="+", type=pathlib.Path,
                    help="design files, packages first, with the macro and clock gate models")
parser.add_argument("--build", type=pathlib.Path, help="output folder")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
arguments = parser.parse_args()

build = arguments.build or REPOSITORY / "build" / "gate-idle" / "hpe"
build.mkdir(parents=True, exist_ok=True)

for source in arguments.sources + BENCH:
    if not source.is_file():
        fail(f"missing source {source}")

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

simulation = build / "gate_idle.vvp"
result = run(["iverilog", "-g2012", "-o", str(simulation), "-s", "gate_idle_tb"]
             + [str(source) for source in arguments.sources + BENCH], build / "iverilog.log", arguments.timeout)
if result.returncode != 0:
    fail(f"iverilog failed, see {build / 'iverilog.log'}")

result = run(["vvp", "-n", str(simulation)], build / "vvp.log", arguments.timeout)
print(result.stdout, end="")
if result.returncode != 0:
    fail(f"vvp exited with {result.returncode}")
if "GATE IDLE PASS" not in result.stdout or "GATE IDLE FAIL" in result.stdout:
    fail("a clock gate passed an edge while the engine was idle, or the run did not finish")
print("gate_idle_check: PASS: hpe")
