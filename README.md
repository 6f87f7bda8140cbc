# Sulafat-HPE

Sulafat-HPE is the huge-page collapse and split engine of a tiered CXL
memory-expander controller. It copies the 512 scattered 4 KiB pages of a
context into one 2 MiB frame (collapse), or a frame back out to 512 pages
(split), for up to eight contexts, while host CXL.mem requests keep flowing
and are steered to the old or new copy of each subpage. The block is built
in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a top level `hpe` (redirect
pipeline, gather tables, completion tracker, dispatcher, AHB-Lite port) with
four copies of a hardened AXI4 mover partition `hpe_mover`, and 41 SRAM
macros. It is delivered in a base and a final RTL revision; the final one
adds zero-subpage handling as a patch in `eco/final/`.

![Mover partition after placement (run P3)](runs/hpe_mover-base-place.png)

**The design is not signed off.** Both levels are placed at 1.0 GHz on their
designed floorplans; clock tree, routing and the full sign-off run are the
next work. What is closed and what is open is listed below.

## Targets and measured results

Figures come from commit `ba10254` and the runs named in
`runs/runs.rst`. Timing figures are at placement with estimated parasitics
and rest on the typical-only SRAM views, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 ns at SS | mover WNS -30.0 ps, top WNS -45.9 ps (placement) | P3, P4 |
| Collapse of one 2 MiB frame, zero-wait memory | at most 8,300 cycles | 8,225 cycles | bench workload |
| Host request latency | 5 cycles | 5 cycles, checked on every request | bench latency |
| Host bubbles under migrating traffic | at most 1 in 32 cycles | 1 in 31.3 (miss) | bench latency |
| Mover cells, base / final | 19,300 / 21,000 planned | 12,361 / 14,001 synthesized | synthesis |
| Top cells of its own, base | 16,000 planned | 32,239 synthesized | synthesis |
| Mover starting utilization, final / base | 55% / near 51% | 55.0% / 50.6% | P3 |
| Channels between movers | at most 12 um | 4.32 um | P4 floorplan |
| Outline | about 3.5:1 | 479.5 x 136.9 um, 3.50:1 | P4 floorplan |
| SLVT share | at most 28% of cells | 0% at synthesis | synthesis |
| Final equals base with the enable off | proof | mover level proved (equiv_induct and ABC dprove); top level not run | `scripts/equiv_final.sh hpe_mover` |
| Setup and hold in every mode, both corners | no negative slack | not measured: no clock tree or routing yet | |
| Static IR drop | 1.0% mover, 2.0% top | not measured by sign-off | |
| Idle standard-cell power | at most 15% of copy power | not measured | |
| Core clock skew across the hierarchy | at most 100 ps | not measured | |

The synthesized cell counts differ from the plan's estimates: the mover
keeps only a 7-bit record per read slot, and the top's own storage is
about 4,800 flops, which the plan underestimated. Nothing was padded or cut
to reach the planned figures.

## Closed and open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes and the design review table, with the six cases of the
  second review settled in the interface.
- Murphi models of the copy protocol and the redirect pipeline (`make model`,
  outside CI) and a Python reference model with its tests.
- Full RTL of both levels, the final revision's mover patch and its
  equivalence proof at the mover level.
- Constraints by mode, synthesis, scan replacement, floorplan, pins, power
  grid and placement of both levels at 1.0 GHz.

Open, each with its reason in `signoff/pending`:
- The testbench's latency run misses the bubble bound (one bubble in 31.3
  cycles against at most one in 32). The other ten runs pass.
- The final revision's patches for the top level (zero jobs, tracker marks,
  ZERO commits) and the top-level equivalence proof.
- The mover is routed to zero violations with GDS and views (run R1 in
  `runs/runs.rst`: setup +8.5 ps and hold +8.9 ps at the worst corners, DRC
  and LVS clean), but its sign-off stays open on the bench-dependent checks,
  structure and record. The top's clock tree and routing are not run. Scan stitching puts all 3,532
  mover flops in four chains of 883 (CI's floorplan check from a clean
  build); the top's chains are not yet stitched in a passing run; every sign-off check after placement; the project's own
  checks of flat timing, skew, SLVT share, idle power and the scan shift
  simulation.
- Mutants and coverage are not yet run in CI. A first mutant run stopped
  before drawing any mutant: with no mutant on, the workload run fails on
  the RTL as Yosys reads it (a subpage reads tracker code OLD where NEW is
  expected), although it passes under Verilator. Some construct is read
  differently by Yosys, which synthesis shares, so gate-level simulation
  is expected to show it too. It is not yet found.

## Building and testing

The test command is `bash .ci/run`. It installs what it uses, runs
`signoff run --only lock,design,bench` on both levels, the reference model's
tests, the mover's flow through placement with its stage checks, the
floorplan check, and `signoff run --early` on both levels, and ends with a
line of passed and failed steps.

| Command | What it does |
|---|---|
| `make synth LEVEL=hpe_mover REV=base` | synthesis; then `floorplan`, `pdn`, `place` |
| `make place LEVEL=hpe REV=base` | the top, which needs the mover's views |
| `make model` | both Murphi models (rumur, a few minutes) |
| `make bench` | the testbench through `signoff run --only design,bench` |

A stage is rebuilt when the content of its inputs changes. `build/` is the
work folder and is not committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, yosys-abc, rumur (Debian's package) and Python 3 with pytest, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/`, `proto/` | Python reference model, Murphi models |
| `constraints/`, `flow/` | SDC by mode, flow stages |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `eco/final/` | the final revision as patches on the base RTL |
| `scripts/`, `tests/` | the project's own checks and their inputs |
| `doc/`, `runs/` | specification and run records |
