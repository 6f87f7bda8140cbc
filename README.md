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

![Top level after detailed routing and an ECO round, four movers on the south edge (run E3)](runs/hpe-base-routed.png)

**The design is not signed off.** Both revisions of the mover partition
are signed off: the base mover (run R4) and the final mover (run R6) each
give SIGNOFF PASS in a full sign-off run. The base top level is placed
(P7), has its clock tree (C7), is routed (R5) and has been through ECO
rounds, with GDS and full sign-off runs of both modes. The latest (E3)
passes drc, lvs, routing and most other checks, but misses setup by
128.7 ps and hold by 41.7 ps, and its AXI4 ports have no port buffers. The
RTL is frozen (Specification 1.3). What is closed and what is open is
listed below.

## Targets and measured results

Figures come from the runs named in the table, described in
`runs/runs.rst`: R4 from the flow of `2cf104a`, P7, C7 and R5 from
`27b0a4c` (rebuilt unchanged from the same flow at `50d16c4`), R6 and E1
from the flow of `95abda4` and its parent commits, E3 from that of the
commit that adds its record, the bench and mutant
figures from `fad54be`. The last CI run from a clean clone passed 14 of 14 steps at
`ad84beb`, and `make own-selftests` passed there too. Timing figures rest on the typical-only SRAM views, so they are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, mover | 1.0 ns at SS, every mode and corner | base setup +9.6 ps, hold +6.8 ps; final +2.9 ps, +9.4 ps | R4, R6 sign-off slack |
| Core clock, top | 1.0 ns at SS | placement -40.1 ps; routed -119.0 ps; after ECO rounds setup -117.9 ps (E1, 654 endpoints) and -128.7 ps (E3), hold -31.1 ps and -41.7 ps at FF | P7, R5, E1, E3 sign-off slack |
| Collapse of one 2 MiB frame, zero-wait memory | at most 8,300 cycles | 8,225 cycles | bench workload |
| Host request latency | 5 cycles | 5 cycles, checked on every request | bench latency |
| Host bubbles under migrating traffic | at most 1 in 32 cycles | 1 in 41.5 (context 0), 1 in 85 to 102 (contexts 1 to 7) | bench latency |
| Mover cells, base / final | 19,300 / 21,000 planned | 12,361 / 14,001 synthesized, 15,118 / 16,842 routed | synthesis, R3, R6 |
| Top cells of its own, base | 16,000 planned | 32,538 synthesized, 37,921 routed (E1); 101,435 with the four movers (E3) | synthesis, E1, E3 |
| Mover starting utilization, final / base | 55% / near 51% | 55.0% / 50.6% | P3, `scripts/level_targets.py` |
| SLVT share | at most 28% of cells | mover 0.2% (R4), 0.3% (R6); top 10.7% (E1), both levels 4.1% (E3) | `scripts/level_targets.py` on R4, R6, E1, E3 |
| Channels between movers | at most 12 um | 10.8 um | P7 floorplan |
| Outline | about 3.5:1 | 499.0 x 150.9 um, 3.31:1 (band raised for routing, Specification 7.3) | P7 floorplan |
| Core clock skew across the hierarchy | at most 100 ps | 99.1 ps SS on E1; 120.4 ps SS, 108.7 ps TT, 101.0 ps FF over 19,293 registers on E3 | `scripts/flat_sta.py` on E1, E3 |
| Idle standard-cell power | at most 15% of copy power | mover 0.09% (7.85 mW copying); top 5.15% (44.89 mW copying) | `scripts/idle_power.py` on R4, E3 |
| Static IR drop | 1.0% mover, 2.0% top | both levels pass sign-off's ir | R4, E1 |
| Coverage | 90% of lines and branches | 99.5% lines, 98.8% branches | sign-off coverage in CI at `ba572ec` |
| Mutants | 26 of 30, 14 of 20 in control | top passes (E1 run); mover 29 of 30 in both revisions | sign-off mutants at `fad54be` |
| Final equals base with the enable off | proof | proved at both levels (equiv_induct and ABC dprove) | `scripts/equiv_final.sh` |

The synthesized cell counts differ from the plan's estimates: the mover
keeps only a 7-bit record per read slot, and the top's own storage is
about 4,800 flops, which the plan underestimated. Nothing was padded or cut
to reach the planned figures.

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table;
  the Murphi models (`make model`, outside CI) and the Python reference model.
- Full RTL of both levels, frozen; the final revision's patches for both
  levels with their equivalence proofs.
- The testbench: its runs pass on both revisions' RTL, on the RTL as Yosys
  reads it and on the netlists, with 99.5% line coverage; mutants pass
  their bars at both levels and in both revisions of the mover.
- The mover partition in both revisions: synthesis, scan, floorplan, clock
  tree, routing to zero violations, GDS and views, and a full sign-off run
  with SIGNOFF PASS (R4 base, R6 final). Figures in `runs/signoff.csv`.
- The project's own scripts (flat timing, skew, level targets, scan shift,
  idle power, the reset check), each with a bad input that it fails on
  (`make own-selftests`). All pass on both movers.
- The top's first full pass: floorplan, scan chains (21 chains shifted
  through both levels), clock tree, routing, ECO rounds, GDS and full
  sign-off runs of both modes (E1, E3). In E3, drc (160 of 800 windows
  drawn), lvs, routing, parasitics, grid, ir, equiv, rtl, crossings,
  structure, gatesim, bench, coverage, mutants, power, macros, corners and
  placement pass.

Open, each with its reason in `signoff/pending` where sign-off judges it:
- Top timing: after the ECO rounds setup misses by 117.9 ps (E1, TNS
  -19.25 ns) to 128.7 ps (E3, TNS -53.14 ns) at SS, and hold by 31.1 to
  41.7 ps at FF. The ECO stage moves the launch clock of registers that
  start many failing paths and re-aims the mover pins, but on extracted
  parasitics the resizer cannot rebuffer, and routing the tree's nets
  afresh in each round moves capture branches by 25 ps and more, so a hold
  repair made before the round does not hold after it. A round that kept
  the tree's wires (E2) did not route.
- Electrical: the 4,542 AXI4 ports run straight into the mover pins with
  no port buffer, because the movers stand flush with the south edge and
  no rows lie between them; this needs a floorplan change. In E3, 41 pins
  exceed the slew limit at SS (380 ps worst, limit 320 ps).
- The top's flat timing fails with its sign-off slack, and the skew
  across both levels, 99.1 ps at SS on E1, is 120.4 ps on E3 (limit
  100 ps). Idle power passes (5.15% of copy power, E3), as do scan shift
  and the level targets.
- Final revision of the top: its bench passes and its equivalence proofs
  hold, but it has not been taken through the flow.
- One mutant survives in each mover revision (`busy` held at 1), which only
  keeps an idle mover's clock gate open and shows at no port or register.
  Three mutant survivors of the top have no test, for the same reason: the
  AHB-Lite payload clear (its registers are read only after a new transfer
  loads them), mover 3's clock gate term (idle power only), and an
  inverted bit of an in-flight entry's recopy countdown (it can only delay
  a recopy by up to about 16 cycles, which section 5.4 of the interface
  specification allows).
- Host bubbles during the dispatcher's walk over invalid gather entries:
  with every cycle's request in a migrating context, about one bubble in
  24 cycles (63 in 1,500), against the one in 32 that the requirements and
  the interface specification section 5.7 state for migrating traffic.
  The latency run prints the walk's rate and checks only the bubbles'
  spacing (at least 18 cycles) there; the bound of one in 32 is met during
  the copy. Neither the RTL nor the specification has been changed for it.

## Building and testing

The test command is `bash .ci/run`. It installs what it uses, runs
`signoff run --only lock,design,bench` on both levels, the top's mutants
and coverage, the reference model's tests, the mover's flow through
placement with its stage checks, the floorplan check, and `signoff run
--early` on both levels, and ends with a line of passed and failed steps.

| Command | What it does |
|---|---|
| `make synth LEVEL=hpe_mover REV=base` | synthesis; then `floorplan`, `pdn`, `place` |
| `make place LEVEL=hpe REV=base` | the top, which needs the mover's views |
| `make model` | both Murphi models (rumur, a few minutes) |
| `make bench` | the testbench through `signoff run --only design,bench` |
| `make views LEVEL=hpe_mover` | the mover to GDS and hand-off views; `make final LEVEL=hpe NUM_THREADS=12` for the top |
| `make own LEVEL=...` | the project's own sign-off scripts; `make own-selftests` feeds them bad inputs |
| `signoff run signoff/hpe_mover.toml` | the full sign-off run of a level (about 25 minutes); `hpe_mover_final.toml`, `hpe.toml` and `hpe_final.toml` for the others |

A stage is rebuilt when the content of its inputs or its settings change,
the thread count included: the recorded runs were made with NUM_THREADS 6
for the base mover, 3 for the final mover and 12 for the top. `build/` is
the work folder and is not committed.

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
