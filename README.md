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

![Top level after its global-route repair (run G32, the RTL of ab66056): the port buffer strip along the south edge under the four movers, the gather tables and the tracker along the north edge of the band, placed cells in grey, most of them in the band's western two thirds; no metal drawn](runs/hpe-base-placed.png)

**The design is not signed off.** Both revisions of the mover partition
pass their full sign-off runs (28 and 29 checks) after a rebuild from an
empty build folder, signed off from the checkout of `eab482c`, whose RTL is
that of `9db1751`. Both tops were laid out again from synthesis on the RTL
of `9db1751`, which holds the repairs of the six port defects of run record
section 32, with the flow of `3f24fcb` (run record section 34). Their
global routes met within 24 ps (G38 base -23.9 ps, G39 final -23.1 ps, no
overflow) and both routed clean (R16, R17). The base top's ECO round E13
repaired R16 to +0.1 ps on its own wires and then routed every signal net
again, which left -86.4 ps setup and 31 pins over the slew limit at SS; its
sign-off run (from the checkout of `79df350`) reads the same slack and
passes 27 checks. The
final top's ECO round E14 was ended by the kernel's OOM killer while E13's
sign-off ran beside it, so the final top was signed off on its routed
database R17 (-39.7 ps setup, 30 pins over the slew limit, before any ECO
repair): SIGNOFF FAIL with 28 checks passed (frozen outline, pins and
pin order of the base, drc, lvs, clocks and the bench among them), slack,
electrical and record failed. The top's timing views, with the shift
models of `79df350`, pass `scripts/view_check.py` on E13 and on R17. Both tops' scan
input `scan_in[20]` lost its port buffer in the tree stage's scan reorder,
which `b997d74` mends; no tree stage has run with it yet.
What is closed and what is open is listed below.

## Targets and measured results

Figures come from the runs named in the table, described in
`runs/runs.rst`: R4 from the flow of `2cf104a` (rebuilt identically from
the flow of `bc91270`, and again from an empty build folder with that of
`260c8fd`), P7, C7 and R5 from `27b0a4c`, R6 and E1 from the flow of
`95abda4`, E3 from that of `dc5620a`, P8 to E6 from the flows named in the
run record's table with the RTL of `b78d752`, P15 to E8 from the
flows of `15a01de` (placement to routing) and `8bd615b` (E8's ECO round)
with the RTL of `9bec94e`, signed off from a checkout of `a430e2b`, whose
RTL is that of `9bec94e`, and P18 to E9 from the RTL of `85274e4` with the
constraints of `8586ed8`, the tree stage of `6dd344b` and the ECO stage of
`c594157`; P20 to R12 and E10 from the RTL of `b73c3bb`, `275c2d8` and
`0201c4a` with the flow of `5036a20` (run record section 28), and E11
from R12 with the ECO stage of `c7e6e2a`, signed off from a checkout of
that commit, and P24 to E12 from the commits named in run record section
30 (E12 from a checkout of `c529f14` with the ECO stage of `9d900d5`), and
P31 to E13 from the RTL of `9db1751` with the flow of `3f24fcb` (run record
section 34). The
bench, coverage and mutant figures of the
top come from E9's sign-off run, its coverage and mutant figures from CI at `eab482c`. The last CI run from a clean clone passed 16 of 16 steps at `2c17897`; the later commit changes only the records. Timing figures rest on the typical-only SRAM
views, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, mover | 1.0 ns at SS, every mode and corner | base setup +9.6 ps, hold +6.8 ps; final +2.9 ps, +9.4 ps | R4, R6 sign-off slack |
| Core clock, top | 1.0 ns at SS | E13 (base, RTL of `9db1751`, flow of `3f24fcb`): -86.4 ps setup at SS (54 endpoints, 1.21 ns in all), hold passes; G38 -23.9 ps and G39 (final) -23.1 ps after the global-route repair; E12 (RTL of `ab66056`) -48.3 ps | E13 sign-off slack; G38, G39 route stage |
| Collapse of one 2 MiB frame, zero-wait memory | at most 8,300 cycles | 8,228 cycles | bench workload on E9 |
| Host request latency | 5 cycles | 5 cycles, checked on every request | bench latency |
| Host bubbles under migrating traffic | at most 1 in 32 cycles | at least 32 cycles apart in the copy and in the walk (walk: 47 in 1,500 cycles) | bench latency |
| Mover cells, base / final | 19,300 / 21,000 planned | 12,361 / 14,001 synthesized, 15,118 / 16,842 routed | synthesis, R3, R6 |
| Top cells of its own, base | 16,000 planned | 32,219 synthesized (P18), 42,807 at E9; 101,435 with the four movers (E3) | synthesis, E9, E3 |
| Mover starting utilization, final / base | 55% / near 51% | 55.0% / 50.6% | P3, `scripts/level_targets.py` |
| SLVT share | at most 28% of cells | mover 0.2% (R4), 0.3% (R6); the top 11.1%, both levels 4.8% (E9) | `scripts/level_targets.py` |
| Channels between movers | at most 12 um | 10.8 um | P8 floorplan |
| Outline, top / mover | at most 78,000 / 7,600 um2, about 3.5:1 | 499.0 x 155.2 um, 77,464 um2, 3.21:1 / 116.2 x 65.1 um, 7,561.7 um2 | P8 floorplan, R4 |
| Port buffers | one at each port that switches | 4,556 AXI4 port buffers in the strip, one under each pin (floorplan check); every other port buffered by the tree stage, sign-off's port_buffers passes | P8, E9 |
| Core clock skew across the hierarchy | at most 100 ps | across both levels 113.7 ps at SS, 91.3 ps at TT, 81.0 ps at FF on E13; 136.4, 102.4 and 85.8 ps on E11; sign-off's clocks check (clock pin slew, the top's registers, port skew) passes on E13 and R17 | `scripts/flat_sta.py` on E13 and E11; sign-off clocks on E13 and R17 |
| Idle standard-cell power | at most 15% of copy power | mover 0.09% (7.85 mW copying); top 8.87% (4.19 mW idle, 47.23 mW copying) on E13 (E11: 8.79%) | `scripts/idle_power.py` on R4, E13, E11 |
| Idle clock gates | closed after their closing delays | pass on both revisions' RTL | `make gate-idle-check` |
| Static IR drop | 1.0% mover, 2.0% top | both levels pass sign-off's ir | R4, E9 |
| Coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | sign-off coverage in CI at `eab482c` |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 (96.7%), control 20 of 20 on the RTL of `9db1751` with the bench of `eab482c`: the one survivor is the AHB-Lite slave's fabric-reset clear, which no port sequence at the specified clocks can observe; mover 30 of 30 in both revisions with the mover bench | sign-off mutants in CI at `eab482c`, the mover's at `508339c` |
| Final equals base with the enable off | proof | proved at both levels (equiv_induct and ABC dprove) | `scripts/equiv_final.sh` at `605a26c`, the top again at `b78d752` |

The synthesized cell counts differ from the plan's estimates: the mover
keeps only a 7-bit record per read slot, and the top's own storage is
about 4,800 flops, which the plan underestimated. Nothing was padded or cut
to reach the planned figures.

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table;
  the Murphi models (`make model`, outside CI) and the Python reference model.
- Full RTL of both levels; the final revision's patches for both levels
  with their equivalence proofs. Four RTL changes since the freeze, each
  with its reason in its commit: host bubbles at least 32 cycles apart in
  every phase (the latency run's failing check), the tracker's error flag
  decoded ahead of its register (a placed timing path), `copying` loaded
  from the next context state with a kept copy of the candidate subpage for
  the window (placed timing paths; bench, final equivalence and reset check
  pass on it, and an induction proof in a scratch session showed it equal
  to the RTL before it), and the candidate's frame number loaded a cycle
  after the candidate (G16's worst path; bench, final equivalence and
  reset check pass on it). Three more since: the candidate's frame number
  by an AND-OR under the one-hot select and the round robin by a mask of
  the contexts above the last served one (`9bec94e`, E6's two worst
  paths), and the commit decided from registers in the cycle after a
  round's last write response (`85274e4`, the final top's worst path at
  its tree stage); the bench, the final equivalence proof, the reset
  check, the idle gate check and the release proof pass on each. Three
  more, each at the cause of the worst paths of the run before
  (`b73c3bb`, `275c2d8`, `0201c4a`, run record section 28): one-hot
  selects for the R4 context and the table access, a new job offer only
  once `job_valid` is clear, gather ports that capture zero off their
  context so that the redirect ORs their entries, and a copy of the
  written-half select in each gather port. The bench (collapse 8,228
  cycles), the final equivalence proof, the reset check and the idle
  gate check pass on each. Three more (`d153c7b`, `ab66056`, `906ec5f`,
  run record section 30): the window's lookup in two cycles, copies of
  the redirect's `advance` and R5's state for each group of loads, each
  mover's job pages from a copy of its own, and the job pages of a recopy
  and of a new subpage chosen at the job registers; the bench (collapse
  8,228 cycles), the final equivalence proof, the reset check, the idle
  gate check and the release proof pass on each. The movers' RTL did not
  change; both movers pass sign-off again on the RTL of `906ec5f` (28 and
  29 checks, the same figures).
- Sign-off's clocks check on the base top (E11): every clock pin within
  the slew limit at every corner, port skew within 50 ps; hold passes.
- Sign-off's electrical check on the base top (E12, RTL of `ab66056`):
  no pin over the slew or capacitance limit at any corner or mode (E11: 10
  pins over at SS, worst on `job_src[21]`, which `ab66056` gives a copy
  for each mover). E12's clocks check passes too (16 of 16). E12's
  sign-off run: SIGNOFF FAIL, 25 checks passed; slack open, levels failed
  (the movers' sign-off runs predate the top's RTL changes), electrical
  failed only on its stale pending row, since removed.
- The testbench: its runs pass on both revisions' RTL, with 99.5% line
  coverage; mutants pass their bars at both levels. A mover bench at the
  mover's ports checks `busy`; `make gate-idle-check` checks that every
  root and mover clock gate closes when the engine is idle.
- The mover partition in both revisions to SIGNOFF PASS (R4 base, R6
  final), recorded in `runs/signoff.csv`; both movers rebuilt from an
  empty build folder pass their full sign-off runs again with the same
  figures, and again on the RTL of `85274e4` (29 and 30 checks). Routed
  again with the routing stage of `5036a20`, both pass on the RTL of
  `275c2d8` and of `0201c4a` (28 and 29 checks, the same slack).
- The top's false path through each mover's reset pin to its gated
  handshake outputs (Specification 6.4), proved on both revisions by
  `scripts/release_proof.sh`, which fails on two bad inputs. The same
  script proves that the dispatcher holds its candidate through the two
  cycles of the window's lookup before every allocation (Specification
  3.5), and fails on an allocation a cycle early; the bench passes with
  that fault (a listed weakness of the bench).
- The project's own scripts (flat timing, skew, level targets, scan shift,
  idle power, the reset check on both revisions, the idle gate check), each
  with a bad input that it fails on. All pass on both movers.
- `make signoff` builds and signs off every level of both revisions with
  one verdict line each, and `make handoff REV=base|final` collects the
  hand-off views (integration notes, section 9); neither has been run
  whole.
- The top's floorplan now has the port buffer strip (Specification 7.3)
  and its tree stage clones the root gates and balances the register
  groups (Specification 7.7).
- From E8's sign-off run: a buffer at every port that switches, the root
  gate clones' scan enables on their nearest leaves, and the mover reset
  release registers balanced with the top's registers (port skew 241 ps
  at E6, 38.8 ps at E8); equivalence, gate-level simulation, LVS, DRC,
  power and IR drop pass, and again on E9.
- From E9's sign-off run: every exception matches paths (the reset pin
  false path now starts at the release stages, `8586ed8`), and the clock
  pin slew passes at every corner with each SRAM clock pin on a buffer of
  its own from the tree stage (E8: three pins at 63.3 ps at TT).
- The top's scan chains are reordered by clock leaf once its tree is
  built, and the chain file is traced again from the database and checked
  (C16: leaf changes in the top's own chains from 2,416 to 581).
- Six defects at the ports of `hpe` and in its views (run record section
  32), each with a test that fails before its repair: ZERO_EN taken by a
  collapse context at its fresh START for both its WRITTEN marks and its
  zero jobs (`683d9a3`, final revision); the AHB-Lite response held through
  a core reset, context commands judged on the state they change, and
  CTX_STATUS.ERROR kept through a resume START (`1b6e640`); R3's read data
  kept in the table ports so that a stall of `host_fwd_ready` leaves the
  ports free, and at most one host bubble in 32 cycles (`9febbe4`); the
  top's Liberty models written for each signed-off mode, with a check of
  every input's setup and hold after the views (`adf23cd`). On the RTL of
  `9febbe4` the bench passes 16 of 16 on both revisions, and the final
  equivalence proof, the reset and idle gate checks on both revisions and
  the release proof pass.
- A recopy round starts whatever a write in R4 marks in its cycle, and that
  write goes into the round's new dirty vector (`e1f29bd`), which takes
  E12's failing classes off the job registers (G35's tree stage: +169.6 ps).
- The documents state one rule for each zero-subpage mark, the recopy hold
  as built, the outcome of an IRQ_STATUS W1C meeting its context's end, when
  a mover read is issued, and the mover's port budgets as constrained
  (`40bfa4d`).
- The top's global route leaves M3 and the layers above more room
  (`3f24fcb`): with the placer's reductions it removed 1,914 overflows by
  detours around the movers (G35: 696,537 um of wire and -2,554.8 ps before
  repair, and the same cause in G30 and in the GRT-0229 stop on
  `906ec5f`); with the new ones the same database routed with no overflow
  at 617,588 um and -84.3 ps.

Open, each with its reason in `signoff/pending` where sign-off judges it:
- Top timing closure. The base top on the RTL of `9db1751` (E13) misses
  setup by 86.4 ps at SS and has 31 pins over the slew limit, both from its
  ECO round's new route of every signal net after a repair that had met on
  R16's wires (run record section 34); `scan_in[20]` lost its port buffer
  after the tree stage. E13's sign-off run: SIGNOFF FAIL, 27 checks passed
  (drc, lvs, clocks, ir and the bench among them), electrical failed, slack
  and record open. Own scripts on E13: level targets, scan shift and idle
  power (8.87% of copy power) pass;
  flat timing fails (setup -86.40 ps at SS, hold -7.34 ps at FF inside
  mover 1), and the skew across both levels is 113.7 ps at SS (at most
  100). The next ECO round must route only the nets that its repair
  touches.
- The project's own scripts on E11: level targets, scan shift through
  all 21 chains and idle power (8.79% of copy power) pass, and so do the
  reset check, the idle gate check and the release proof; flat timing
  fails (setup -69.46 ps at SS; hold -8.38 ps at FF flat, +3.4 ps through
  the movers' Liberty views), and so does the skew across both levels at
  SS and TT (136.4 and 102.4 ps, at most 100; FF 85.8 ps). The earliest
  register, `cleared_read`, came 74 ps ahead of its tree balance once the
  ECO round moved its gate's far loads behind a buffer; the ECO stage of
  `9d900d5` puts all of that gate's loads behind the buffer and holds the
  register's clock, and has not been run on a routed top.
- Placement of the top's units by data flow was not tried: the cut under
  the gather row is 1,192 to 1,258 nets at every density, 60% of it from
  the gather ports and the engine's own registers, which serve tables on
  both sides (`scripts/cut_report.py`).
- Final revision of the top: its bench, equivalence proofs and reset check
  pass on the RTL of `85274e4`; it placed at -59.7 ps (P17), read +5.9 ps
  and -4.6 ps at its tree stage (C22), and -228.3 ps (TNS -14.0 ns) and
  -26.8 ps hold after its global-route repair (G22), and routed clean
  (R10) at -184.0 ps setup and -12.8 ps hold on its extraction, worst the
  tracker's access word into `mem_read_data`. With the tree stage of
  `6dd344b` it read -18.5 ps at its tree stage (C25), with five redirect
  clones 52 to 137 ps past the balance target, and -311.6 ps (TNS
  -87.7 ns) after its global-route repair (G25), worst the same class and
  the gather ports' SRAM write data; it was not routed again. On the RTL
  of `0201c4a` it placed at -59.7 ps (P23), read +17.7 ps and +1.1 ps at
  its tree stage (C29) and -288.5 ps (TNS -45.6 ns) after its global-route
  repair (G29), worst the same window lookup as the base through eight
  wire repeaters; it was stopped before detailed routing. On the RTL of
  `d153c7b` (the window's two-cycle lookup) it placed at -59.7 ps (P25),
  read -3.5 ps and +16.0 ps at its tree stage (C31) and -105.4 ps (TNS
  -24.6 ns) after its global-route repair (G31), worst `r4_valid` through
  the marks and the recopy choice into the job pages, which `906ec5f`
  takes off the frame base lookup: on `906ec5f` it reads -74.6 ps (TNS
  -12.0 ns) after its global-route repair (G33), worst the same start
  point through the marks and the recopy choice into `job_dst` and
  `job_valid`. On `9febbe4` it reads +169.8 ps and +7.1 ps at its tree
  stage (C37) and -25.5 ps (TNS -0.31 ns) and -2.1 ps hold after its
  global-route repair (G37), worst `allocate_context` into `job_src`; it
  was stopped when detailed routing began. On `9db1751` it reads -1.6 ps
  and +8.1 ps at its tree stage (C39) and -23.1 ps (TNS -0.05 ns) and
  +2.4 ps hold after its global-route repair (G39), routed clean (R17) at
  -39.7 ps and +1.8 ps on its extraction. Its ECO round E14 was killed
  twice by the OOM killer beside sign-off runs; R17's own sign-off run fails
  slack (-39.7 ps) and electrical (30 slew pins, `scan_in[20]`).
- The formal proof found that the mover's `outstanding` counters have no
  reset, so a write response sent by the fabric after a reset could
  complete a job that was never issued. Item 6 of the design review makes
  `core_rst_n` the reset of both sides of every AXI4 interface, which
  keeps the fabric from sending one, and the RTL is unchanged.
- The RTL change of `b78d752` rests on the bench and an argument in its
  commit: a scratch proof of it against the RTL before it was undecided
  (run record section 22).
- Weaknesses of the tests of section 32's defects: a metastable split of
  the AHB-Lite slave's flops cannot be produced in a zero-delay simulation,
  so the bench tests the response's deterministic symptoms only; the
  dispatcher's table reads through a stall and AHB-Lite gather reads in a
  stall are not visible at the ports. A scratch stress simulation showed
  the dispatcher waiting 226 to 349 cycles behind back-to-back AHB-Lite
  tracker reads and other contexts, before and after `9febbe4`, because
  each bubble serves one user of a port; the bound of Interface
  Specification 6 holds for the AHB-Lite access.
- The bench's read ring check is narrower than Specification 8.2: it lets
  a read skip whole zero jobs of 16 slots only while the bench's own
  zero-enable flag is set. In the final revision the zero test keeps that
  flag set from before its first START until after the last read of
  its last collapse, so no test as written reads past a skip with the
  flag clear; a sequence that clears the flag after a zero context's
  release and then runs another collapse would be reported as a fault
  that the design does not have.
- The top bench leaves one mutant alive: the fabric reset's clear of the
  AHB-Lite slave's held address and data. The core side reads them only when
  it accepts a request, the request falls at the first fabric edge of the
  reset and the clear lands two fabric edges later (5.0 ns), while the core's
  synchronizer sees the request low within about 2 ns, so the cleared value
  is never read at the specified clocks. It would show only with a core
  clock slower than about 2.5 ns.
  The mover's `busy` mutant is killed by the mover bench, which sign-off
  does not count at a release.

## Building and testing

The test command is `bash .ci/run`. It installs what it uses, runs
`signoff run --only lock,design,bench` on both levels, the top's mutants
and coverage, the formal proofs behind the top's reset pin exception with
their self-test, the reference model's tests, the mover's flow through
placement with its stage checks, the floorplan check, and `signoff run
--early` on both levels, and ends with a line of passed and failed steps.

| Command | What it does |
|---|---|
| `make synth LEVEL=hpe_mover REV=base` | synthesis; then `floorplan`, `pdn`, `place` |
| `make place LEVEL=hpe REV=base` | the top, which needs the mover's views |
| `make model` | both Murphi models (rumur, a few minutes) |
| `make bench` | the testbench through `signoff run --only design,bench` |
| `make views LEVEL=hpe_mover NUM_THREADS=6` | the mover to GDS and timing views; `make final LEVEL=hpe NUM_THREADS=8` for the top |
| `make own LEVEL=...` | the project's own sign-off scripts; `make own-selftests` feeds them bad inputs |
| `make reset-check REV=...`, `make gate-idle-check REV=...` | the four-state reset check and the idle clock gate check of the top |
| `scripts/release_proof.sh [FOLDER]` | SymbiYosys proofs that no clock edge reaches a mover's handshake outputs through its reset pin, and that the dispatcher's candidate holds through the window's two-cycle lookup, on both revisions (`--selftest` for the bad inputs) |
| `openroad -no_init -python -exit scripts/cut_report.py DATABASE` | nets across the gather row, by the unit that drives them (a report) |
| `make signoff` | every level of both revisions from a clean checkout to GDS, signed off, with the own scripts; hours |
| `make handoff REV=base` | the hand-off views of both levels of a revision into `build/handoff-REV` |
| `signoff run signoff/hpe_mover.toml` | the full sign-off run of a level (about 25 minutes); `hpe_mover_final.toml`, `hpe.toml` and `hpe_final.toml` for the others |

A stage is rebuilt when the content of its inputs or its settings change,
the thread count included: the recorded runs were made with NUM_THREADS 6
for the base mover, 3 for the final mover, 12 for the top up to E3 and 8
from P8 on, the counts that `make signoff` pins. `build/` is
the work folder and is not committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD, Yosys (with read_slang), SymbiYosys with ABC's pdr
and Yices, Verilator, Icarus Verilog, KLayout, yosys-abc, rumur (Debian's package) and Python 3 with pytest, and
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
