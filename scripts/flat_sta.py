#!/usr/bin/env python3
# ==============================================================================
# flat_sta.py  Flat timing and clock skew sessions of a level
# ==============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = {"timing": "scripts/flat_timing.tcl", "skew": "scripts/clock_skew.tcl"}
CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(message):
    print(f"flat_sta: FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs of a level
# ------------------------------------------------------------------------------

def first_file(*candidates):
    return next((path for path in candidates if path and Path(ROOT / path).is_file()), None)


def level_inputs(arguments, corner):
    """Netlist, parasitics and blocks of the level, by the flow's file names."""
    build = f"build/{arguments.level}-{arguments.rev}"
    if arguments.level == "hpe_mover":
        netlist = arguments.netlist or f"{build}/7_final.v"
        spef = arguments.spef or f"{build}/hpe_mover.spef"
        blocks = {}
    else:
        netlist = arguments.netlist or first_file(f"{build}/7_final.v", f"{build}/6_final.v") or f"{build}/7_final.v"
        spef = arguments.spef or first_file(f"{build}/hpe.spef",
                                            f"build/signoff/hpe/parasitics/{CORNER_CODES[corner]}.spef")
        mover = f"build/hpe_mover-{arguments.rev}"
        blocks = {"hpe_mover": (f"{mover}/hpe_mover.v", f"{mover}/hpe_mover.spef")}
    if arguments.dry_run and not arguments.spef:
        spef = ""
    return netlist, spef, blocks


def exported_netlist(database, arguments):
    """Verilog of a placed database, for a dry run before the level is routed."""
    target = ROOT / arguments.build / (Path(database).stem + ".v")
    if target.is_file() and target.stat().st_mtime > (ROOT / database).stat().st_mtime:
        return str(target.relative_to(ROOT))
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {target}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], cwd=ROOT,
                            capture_output=True, text=True, timeout=arguments.timeout)
    if result.returncode != 0 or not target.is_file():
        fail(f"openroad could not write the netlist of {database}: {result.stderr.strip()[-400:]}")
    return str(target.relative_to(ROOT))


# ------------------------------------------------------------------------------
# One session
# ------------------------------------------------------------------------------

def session(arguments, script, mode, corner):
    name = f"{script}_{mode}_{corner}"
    log = ROOT / arguments.build / f"{name}.log"
    netlist, spef, blocks = level_inputs(arguments, corner)

    needed = [netlist] + ([spef] if spef else []) + [path for pair in blocks.values() for path in pair]
    if arguments.sdc:
        needed.append(arguments.sdc)
    missing = [path for path in needed if not (ROOT / path).is_file()]
    if spef is None:
        missing.append(f"parasitics of {arguments.level} at {corner}")
    if missing:
        return name, False, [f"{name}: FAIL: missing {', '.join(missing)}"]

    environment = dict(os.environ,
                       LEVEL=arguments.level, REV=arguments.rev, NUM_THREADS=str(arguments.threads),
                       SIGNOFF_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=arguments.level,
                       FLAT_NETLIST=netlist, FLAT_SPEF=spef,
                       FLAT_BLOCK_NETLISTS=" ".join(pair[0] for pair in blocks.values()),
                       FLAT_BLOCK_SPEFS=" ".join(f"{block} {pair[1]}" for block, pair in blocks.items()),
                       FLAT_SDC=arguments.sdc or f"constraints/{arguments.level}.sdc",
                       FLAT_DRY_RUN="1" if arguments.dry_run else "0")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", SCRIPTS[script]]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return name, False, [f"{name}: FAIL: sta timed out after {arguments.timeout} s"]
    output = result.stdout + result.stderr
    log.write_text(output)

    lines = [line for line in output.splitlines() if line.startswith(("flat:", "skew:"))]
    verdicts = [line for line in output.splitlines() if line.startswith(("flat_timing ", "clock_skew "))]
    passed = result.returncode == 0 and len(verdicts) == 1 and verdicts[0].endswith(": PASS")
    if not verdicts:
        errors = [line for line in output.splitlines() if line.startswith("Error")]
        verdicts = [f"{name}: FAIL: sta exited with {result.returncode} and no verdict"
                    + (f" ({errors[-1]})" if errors else "") + f", see {log.relative_to(ROOT)}"]
    return name, passed, lines + verdicts


def run(arguments):
    (ROOT / arguments.build).mkdir(parents=True, exist_ok=True)
    if arguments.netlist and arguments.netlist.endswith(".odb"):
        arguments.netlist = exported_netlist(arguments.netlist, arguments)
    jobs = []
    for script in arguments.scripts:
        modes = arguments.modes if script == "timing" else ["func"]
        jobs += [(script, mode, corner) for mode in modes for corner in arguments.corners]

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: session(arguments, *job), jobs))

    failed = []
    for name, passed, lines in results:
        print("\n".join(lines))
        if not passed:
            failed.append(name)
    label = f"{arguments.level}-{arguments.rev}" + (" (dry run)" if arguments.dry_run else "")
    if failed:
        print(f"flat_sta {label}: FAIL ({len(failed)} of {len(results)} sessions: {', '.join(failed)})")
        return 1
    print(f"flat_sta {label}: PASS ({len(results)} sessions)")
    return 0


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Each broken input must fail: a setup budget that no path meets, a clock net
# to one register made 200 ps late, and a parasitics file that is not there
def selftest(arguments):
    cases = [
        (["timing"], {"sdc": "tests/cases/flat_setup_short.sdc"}, "FAIL: setup WNS"),
        (["skew"], {"sdc": "tests/cases/flat_clock_late.sdc"}, "(at most 100): FAIL"),
        (["timing"], {"spef": "build/hpe_mover-base/missing.spef"}, "FAIL: missing build/hpe_mover-base/missing.spef"),
    ]
    wrong = 0
    for scripts, changes, expected in cases:
        case = argparse.Namespace(**vars(arguments))
        case.level, case.rev, case.corners, case.modes, case.scripts = "hpe_mover", "base", ["slow"], ["func"], scripts
        case.netlist, case.spef, case.sdc, case.dry_run = None, None, None, False
        case.build = str(Path(arguments.build) / "selftest")
        for key, value in changes.items():
            setattr(case, key, value)
        with tempfile.TemporaryFile("w+") as capture:
            saved = sys.stdout
            sys.stdout = capture
            try:
                status = run(case)
            finally:
                sys.stdout = saved
            capture.seek(0)
            output = capture.read()
        verdict = output.strip().splitlines()[-1]
        caught = status != 0 and expected in output
        wrong += 0 if caught else 1
        print(f"selftest {scripts[0]} with {changes}: {'caught' if caught else 'NOT CAUGHT'}: {verdict}")
    if wrong:
        print(f"flat_sta selftest: FAIL ({wrong} broken inputs passed)")
        return 1
    print(f"flat_sta selftest: PASS ({len(cases)} broken inputs failed)")
    return 0


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Flat OpenSTA sessions of a level, one corner and mode each.")
parser.add_argument("level", nargs="?", choices=["hpe", "hpe_mover"], default="hpe")
parser.add_argument("--rev", default=os.environ.get("REV", "base"))
parser.add_argument("--scripts", nargs="+", choices=sorted(SCRIPTS), default=["timing", "skew"])
parser.add_argument("--corners", nargs="+", choices=list(CORNER_CODES), default=["slow", "typical", "fast"])
parser.add_argument("--modes", nargs="+", choices=["func", "shift"], default=["func", "shift"])
parser.add_argument("--netlist", help="the level's netlist, or a placed .odb to write it from")
parser.add_argument("--spef", help="the level's own parasitics")
parser.add_argument("--sdc", help="constraints in place of constraints/LEVEL.sdc")
parser.add_argument("--dry-run", action="store_true", help="the level's own nets without parasitics")
parser.add_argument("--jobs", type=int, default=3, help="sessions at once")
parser.add_argument("--threads", type=int, default=1, help="threads of each session")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
parser.add_argument("--build", default="build/ownchecks/flat")
parser.add_argument("--selftest", action="store_true")
arguments = parser.parse_args()
if not arguments.selftest:
    arguments.build = f"{arguments.build}/{arguments.level}-{arguments.rev}"

sys.exit(selftest(arguments) if arguments.selftest else run(arguments))
