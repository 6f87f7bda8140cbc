================================================================================
Run Record
================================================================================

1. Table of runs
================================================================================

Every run below was made with ``make`` from the commit named in its row, at
NUM_THREADS as stated, on ASAP7 at the slow corner (SS, 0.63 V, 100 C) with
5% OCV, the project's SDC and estimated parasitics. Figures that rest on the
typical-only SRAM views are estimates. Hold, overflow and DRC have no figure
before the clock tree and routing stages.

=====  ==========  ====  =========  ========  ===========  =====  ========  =====  ==========
Run    Level       Rev   Stage      WNS (ps)  TNS (ps)     Hold   Overflow  DRC    Area (um2)
=====  ==========  ====  =========  ========  ===========  =====  ========  =====  ==========
P1     hpe_mover   base  placement  -57.2     -785.9       n/a    n/a       n/a    4,428
P2     hpe         base  placement  -612.9    -2,317,500   n/a    n/a       n/a    40,873
P3     hpe_mover   base  placement  -30.0     -77.6        n/a    n/a       n/a    4,429
P4     hpe         base  placement  -45.9     -16,365      n/a    n/a       n/a    41,114
R1     hpe_mover   base  routed     +8.5      0            +8.9   0         0      n/a
P5     hpe         base  placement  -87.2     -21,440      n/a    n/a       n/a    41,084
C3     hpe         base  tree       -5.8      -4.9         +10.0  8,059     n/a    41,319
R3     hpe_mover   base  routed     +21.8     0            +7.0   0         0      4,695
P6     hpe         base  placement  -76.2     -52,077      n/a    51        n/a    41,205
C4     hpe         base  tree       -151.8    -16,293      +1.6   n/a       n/a    41,509
R4     hpe_mover   base  routed     +9.6      0            +6.8   0         0      4,711
P7     hpe         base  placement  -40.1     -8,740       n/a    71        n/a    41,184
C5     hpe         base  tree       -153.2    -1,158       -2.5   105,286   n/a    41,499
C7     hpe         base  tree       -24.8     -56.3        +1.5   142       n/a    41,446
G7     hpe         base  global     -104.5    n/a          +4.7   0         n/a    n/a
R5     hpe         base  routed     -119.3    -66,808      -13.6  0         0      41,538
R6     hpe_mover   final routed     +2.9      0            +9.4   0         0      4,917
E1     hpe         base  ECO        -117.9    -19,250      -31.1  0         0      41,604
E3     hpe         base  ECO        -128.7    -53,140      -41.7  0         0      41,843
P8     hpe         base  placement  -71.7     -29,829      n/a    n/a       n/a    41,677
C8     hpe         base  tree       -73.0     -2,468       +6.8   n/a       n/a    42,041
C9     hpe         base  tree       -25.7     -307         +4.2   n/a       n/a    42,005
G9     hpe         base  global     -330.3    n/a          -130.5 0         n/a    n/a
C10    hpe         base  tree       -32.1     -227         +3.8   n/a       n/a    42,027
G10    hpe         base  global     -338.1    n/a          -49.0  0         n/a    n/a
C11    hpe         base  tree       -45.6     -2,396       +4.9   n/a       n/a    42,005
G11    hpe         base  global     -297.3    n/a          -60.8  0         n/a    n/a
=====  ==========  ====  =========  ========  ===========  =====  ========  =====  ==========

P8 to G11 are made at NUM_THREADS 8 with the wire estimates of section 18;
G9, G10 and G11 are read before their repair. C11 and G11 come from the
flow of the commit that adds their rows; P8, C10 and G10 from the
flow of commit ``bc91270``, C8 and C9 from its working versions.

2. P1 and P3: mover placement and its port budgets
================================================================================

P1 placed the mover (12,361 synthesized cells, 8 staging macros, 116.2 x
65.1 um, 50.6% utilization at the start of placement) from commit 259f45b.
Register-to-register paths met timing. The worst paths were port paths from
``core_rst_n`` through the reset gate of the valid and ready outputs:

.. code-block:: text

   300.0  300.0 v input external delay
    21.0  321.0 v core_rst_n (in)
    22.4  425.7 v _19868_/Y (AND2x4_ASAP7_75t_SL)
   -600.0  370.0   output external delay
   worst slack max -57.2

The input budget of 300 ps assumed one reset synchronizer at the top,
across the die. The top now releases each mover's reset through a release
stage of its own placed beside the mover, so the mover's ``core_rst_n`` input
budget is lowered to 200 ps, the flop's clock to output plus the wire. P3 is
the placement with that budget, rebuilt by CI from a clean clone of commit
ba10254: WNS -30.0 ps, TNS -77.6 ps. The same path still binds, now
through four synthesis buffers on the high-fanout reset ahead of the AND
gate (about 140 ps), which placement repair does not rebuild:

.. code-block:: text

   200.0  200.0 ^ input external delay
    33.7  251.1 ^ _14138_/Y (BUFx2_ASAP7_75t_SL)
    38.5  360.1 ^ _14197_/Y (BUFx4f_ASAP7_75t_SL)
    38.3  398.4 ^ _19868_/Y (AND2x2_ASAP7_75t_SL)
   -600.0  370.0   output external delay
   slack -30.0

The next fix is a separate reset net for the seven output gates, so that
they do not share the buffered tree of the synchronous resets.

3. P2 and P4: top placement and RTL pipelining
================================================================================

P2 placed the top (29,921 synthesized cells of its own, 4,813 flops, four
mover abstracts, 9 macros, 479.5 x 136.9 um) from a copy of commit 259f45b
with the mover's parameter stripped from the netlist. It missed by 613 ps.
The worst paths showed two structural causes in the RTL:

- ``host_fwd_ready`` drove the pipeline advance unregistered, reaching the
  enables of nine macros, about 600 flops and the table-access state.
- The allocation ran from the round-robin choice through the window lookup
  into the new entry's dirty vector in one cycle.

The fix registers ``host_fwd_ready`` at the port, absorbed by the skid
buffer, and splits the allocation over two cycles with the allocation bypass
extended to the added cycle. Two intermediate runs read -247 ps and -333 ps,
because repair stopped on the single worst path (the walk pointer loop, then
the scan enable buffer chain) and left every other group unrepaired. The
walk pointer's skip and candidate flags were then registered, and scan_en
got a written bound in the flow's mode (a static test signal, bounded to a
fifth of the 10 ns shift period) in place of the functional 400 ps budget.
P4 is the result at commit 7f7cc00, unchanged at ba10254:

.. code-block:: text

   worst slack max -45.9
   tns max -16365.2
   Startpoint: u_engine.r4_write
   Endpoint:   job_src[3] of a mover job register

The top's stage check still stops P4 with 2,448 unconstrained endpoints,
the axi ports driven by the movers, because the mover has no Liberty view
before its clock tree. The area column is the placed standard-cell area
with the four mover abstracts counted as macros.

The area figures include the macros. Areas and slacks rest on the
typical-only SRAM views and are estimates.

4. R1: first routing of the mover
================================================================================

R1 took the stitched mover (commit d125c57 stages, NUM_THREADS 6) through the
clock tree and global routing, with repair at global route, and into
detailed routing. Global routing had no overflow (30.5% of the routing
resource used, 147,519 um of wire), and repair closed setup at global route:

.. code-block:: text

   Iter | ... |  WNS    | Viol | Worst
      0 | ... | -21.883 |  16  | u_reader.slots_used[5]/D
  final | ... |   1.324 |   0  | u_jobs.count[1]/D

Ten hold violations were found and repaired there. Detailed routing went
from 4,880 to 0 violations in 7 passes (38 minutes). A full sign-off run on
the final database (configuration pointed at 7_final) gave, with extracted
parasitics: setup slack +8.5 ps (SS), +43.6 (TT), +62.2 (FF); hold slack
+22.7 (SS), +8.9 (FF) in func and +8.9 (FF) in shift; clock skew 65 ps;
15,118 placed cells at 65.7%; router violations 0; DRC and LVS with no
violation; equiv, rtl, crossings, clocks and electrical passing their
items. The run's verdict was FAIL only through stale pending rows, now
removed, and it stays open on bench-dependent checks (the mover's bench
configuration lacks the fakeram_256x64 model), structure (12 constant
address outputs not yet listed) and record.

5. P5: top placement against the mover's views
================================================================================

Once the mover had Liberty views, the top's placement timed every path
through the movers, and three causes showed in turn:

- ``repair_design`` had buffered ``scan_en`` as a chain along its wire, 870
  ps through 15 buffers inside the mover, which the mover's view carries as
  a setup arc of 713 ps at its ``scan_en`` pin (WNS -806 ps). Placement now
  builds a tree by tiles (a leaf buffer per 12 or 14 um tile, a trunk buffer
  per four tiles, repeaters on the root net from repair): the top's
  ``scan_en`` then reached the movers in 742 ps against its 2 ns flow bound.
- The movers' six line-offset address bits are constant and have no arc in
  the view, which left 48 AXI4 address ports unconstrained at the stage
  check. The top's SDC declares them constant at the mover pins.
- Chains 0 to 15 run from the east scan pins straight to the mover pins,
  up to 400 um away (WNS -254 ps at ``scan_out[3]``, -208 ps at
  ``u_mover0/scan_in[3]``). They serve in shift alone, so outside shift the
  SDC holds those inputs at 0 and leaves those outputs untimed.

Before the tree the flow gives each mover pin its 165 ps lead as ideal
latency. P5 (commit be03e30) then placed with a clean stage check:

.. code-block:: text

   worst slack max -87.2
   tns max -21440.1
   Endpoint: ctx_finished[59]    (tracker write data through five OR3 levels)
   Endpoint: u_tracker_port.u_ram/raddr_in[1]   (-84 ps)

6. C1 to C3: the top's clock tree
================================================================================

The top's tree starts at six root clock gates (redirect, dispatcher and one
per mover) under the core_clk pin, with 811 free-running flops beside them.
The first trial (C1) showed three faults of the flow, each fixed in the
top's own clock-tree steps (``flow/cts_hpe.tcl``):

- The tree builder starts each gated branch at the middle of its sinks and
  left the wire from the gate there unbuffered, up to 130 um. The later
  repair buffered it as a signal net. The trunks now get tree buffers
  every 40 um (20 repeaters).
- The SDC's pre-tree latency of the mover pins stayed in the session after
  the SDC was read again with the tree built, so the session timed the
  mover pins as ideal. It reported WNS -472 ps at ``u_mover0/axi_wready``
  and TNS -1,070 ns where a fresh session on the same database read
  -194 ps and -130 ns. On that view the hold repair inserted 7,892 hold
  buffers and setup repair changed nothing. The latency is now removed
  before the tree is built, and C3 repairs from WNS -186 ps and TNS
  -146 ns.
- Global routing of the C1 database (with its 7,892 hold buffers) had not
  removed its overflow after 10 of 50 extra iterations (20 minutes) and was
  stopped.

On a fresh reading of the C2 database the branches met as follows at the
slow corner, before repair: free flops 590 ps, redirect branch 586 ps,
dispatcher branch 585 ps, gather and tracker macros 619 to 622 ps, and the
mover pins 369 to 382 ps. With the mover's own 142 to 187 ps, the movers'
flops come about 50 ps ahead of the top's, and the spread across the
hierarchy is about 145 ps against the 100 ps target.

7. R2: the mover with the new scan enable tree
================================================================================

R2 rebuilt the mover from placement (commit be03e30 stages, NUM_THREADS 4):
placement WNS -30.1 ps, TNS -77.8 ps (the same reset path as P3), routed to
0 router violations, and the ECO stage's extraction read +21.8 ps setup and
+7.0 ps hold, so it kept the routed database. The sign-off run on it
stopped in rtl, structure, crossings, equiv, power and ir: the scan enable
tree had named each net after its buffer, and Yosys refuses a netlist that
declares one name as both a cell and a wire. The nets now take a ``_net``
suffix.

8. R3: the mover's full sign-off run
================================================================================

R3 rebuilt the mover from placement at commit c9eb188 (NUM_THREADS 6). It
came out as R2 did (0 router violations, ECO extraction +21.8 ps setup and
+7.0 ps hold), and its Liberty and abstract views are byte for byte those of
R2. The full sign-off run (``signoff run signoff/hpe_mover.toml --record``)
passed 24 checks and failed one, electrical:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      all runs on the synthesised and the routed netlist
   PASS  mutants      caught at least 26 of 30 and 14 of 20 (three survivors noted)
   PASS  coverage, bench, equiv, rtl, crossings, clocks, power, ir, drc, lvs
   FAIL  electrical   slew/func/SS: 2698 pins over; worst
         u_staging.fill_data[140]/SE 1.016 ns (at most 0.32)
   figures: setup_slack_ns=0.02184 hold_slack_ns=0.006964 power_mw=32.003
            cell_area_um2=2404.9 wire_length_um=1.2181e+05

The scan enable tree is kept from repair, and its BUFx4 leaves on 12 um
tiles drive about 70 scan enable pins each. BUFx12f leaves on 8 um tiles
read 147 ps at most on the mover's placement, with no pin over the limit;
that change is committed for the next mover run. The figures of R3 are in
``runs/signoff.csv``.

9. P6: the top placed by its routing estimate
================================================================================

The C3 database could not be globally routed (8,059 overflows, nearly all
horizontal, at x = 160 to 220 um across the band's height). The placement
had packed the logic into the band's west two thirds, around the gather
row, whose 512 bits of read data turn east toward the dispatcher there.
Two placements from the same floorplan were taken to global routing with
the route stage's layer capacities:

==============================  =========  ==========  ========
Placement                       WNS (ps)   TNS (ps)    Overflow
==============================  =========  ==========  ========
timing-driven, density 0.45     -87.2      -21,440     8,059 (after the tree)
routability-driven, 0.45        -109.6     -23,992     4,572
routability-driven, 0.30        -76.2      -52,077     51
==============================  =========  ==========  ========

The last spreads the logic to x = 420 um and is the top's placement from
commit ba572ec (P6). Its clock tree (C4) ended at WNS -151.8 ps, TNS -16.3
ns and hold +1.6 ps, with 823 hold buffers, worse than C3 on the packed
placement. The worst paths are AXI4 ready inputs into the mover pins, which
the tree reaches about 230 ps before the top's mean arrival, and on which
hold repair placed HB4 delay cells of about 220 ps:

.. code-block:: text

   500.0 1116.8 v input external delay
  218.6 1367.2 v hold18710/Y (HB4xp67_ASAP7_75t_R)
   14.0 1381.3 v u_mover1/axi_arready (hpe_mover)
   0.1 1383.6 ^ u_mover1/core_clk (hpe_mover)     (capture clock)
       -151.8   slack (VIOLATED)

Its global routing did not reach zero overflow in 50 extra iterations
(about 55 minutes), then began taking the clock nets' non-default rules
off, and was stopped. The top's next placement must leave the horizontal
routing more room than density 0.30 alone gives, and the mover pins' lead
must come back to the mover's own 165 ps.

10. R4: the mover with sized scan enable leaves
================================================================================

R4 rebuilt the mover from placement at commit 2cf104a (NUM_THREADS 6), with
BUFx12f scan enable leaves on 8 um tiles. Placement read as before (WNS
-30.1 ps), routing ended with 0 violations, and the ECO stage's extraction
read +9.6 ps setup and +6.8 ps hold. Its sign-off run passed every check it
judges, electrical included (2,698 scan enable pins over the slew limit in
R3, none in R4).

11. The mover's sign-off
================================================================================

The R4 database was then judged in full from the project's checkout
(``signoff run signoff/hpe_mover.toml --record``, 27 checks):

.. code-block:: text

   SIGNOFF PASS hpe_mover: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.009629 hold_slack_ns=0.006778 power_mw=32.003
            cell_area_um2=2420.6 wire_length_um=1.2213e+05

Its figures replace those of R3 in ``runs/signoff.csv``. The SRAM timing
views are typical only, so the slack figures are estimates.

12. P7 and C5: the taller band and the mover pins' lead
================================================================================

Counted on the P6 database, 1,100 to 1,225 nets cross each vertical cut
through the gather row, which blocks M2 to M4 over 42 um of the band's
69.66 um. P7 widens the channels between movers to 10.8 um and the band to
83.7 um (die 499.0 x 150.9 um, 3.31:1), so that 41.7 um of rows lie under
the row instead of 26 um; placement settings are those of P6. It was built
from synthesis (NUM_THREADS 8) with the floorplan settings of the commit
that adds this section, and placed at WNS -40.1 ps, TNS -8.7 ns, within 5%
of the period. Global routing of the placed database alone (scratch run,
three congestion iterations, the route stage's layer capacities) left 71
overflows, against 51 for P6. The overflow figures of C5 and C7 in the
table come from the same short scratch run on their databases.

The clock tree on P7 (C5) read WNS -153.2 ps and TNS -1.2 ns at the slow
corner and hold -2.5 ps at the fast one, with 1,489 hold buffers. The worst
paths are again AXI4 ready inputs into the movers, each behind a hold cell:

.. code-block:: text

   500.0 1086.4 ^ input external delay
   178.1 1298.6 ^ hold18036/Y (HB2xp67_ASAP7_75t_R)
    14.2 1312.7 ^ u_mover1/axi_wready (hpe_mover)
  -195.1 1159.6   library setup time
        -153.2   slack (VIOLATED)

The mover pins led the top's mean arrival by 154 to 176 ps at the slow
corner, as aimed (the "230 ps" read from C4's path report was the capture
path's early arrival against the launch path's late one, which the 5%
derate sets apart). At the fast corner they led by only 48 ps: the top's
tree is 0.48 as long at the fast corner as at the slow one, the mover's
branch 0.54 and the mover's own tree about 0.6. The mover's fast views
carry hold constraints up to 60 ps on ``axi_rdata`` and 69 ps on ``job_*``,
so each AXI4 input into a mover missed hold by about 20 ps, and each delay
cell that mends 20 ps at the fast corner costs four to five times that at
the slow one. No delay cell can serve both corners on these paths; the
clock must. The next tree aims the mover pins at a lead of 200 ps at the
slow corner (about 74 ps at the fast one), which meets the mover's fast
hold constraints without delay cells and leaves the slowest setup
constraint (``axi_wready``, 199 ps) about 10 ps.

The same short global route of C5 left 105,286 overflows, nearly all
vertical on M3 and M5. Each ``axiK_*`` pin lies about 1 um under its mover
pin, and there are no rows between them: the 1,489 hold cells, most of them
on AXI4 inputs, were legalized in the band or the channels, up to 65 um
away, and each of their nets ran up and back down.

C7 is the tree with both fixes (flow/cts_hpe.tcl at the commit that adds
this section, NUM_THREADS 8). The mover pins lead by 197.7 to 204.5 ps at
the slow corner; mover 0's clock gate was moved one tree net up to reach
it. The 4,556 nets between the south pins and the movers are kept out of
repair (a do-not-touch mark that stays in the database for the later
stages). Its figures, with estimated parasitics:

=====  ========  =========  =========  ===========  ============  ==========
Tree   WNS (ps)  TNS (ps)   Hold (ps)  Hold cells   Mover lead    Overflow
=====  ========  =========  =========  ===========  ============  ==========
C5     -153.2    -1,158     -2.5       1,489        154 to 176    105,286
C7     -24.8     -56.3      +1.5       793          198 to 205    142
=====  ========  =========  =========  ===========  ============  ==========

The worst setup paths of C7 are inside the top (dispatcher and gather
ports), no longer at the movers. Each stage's stamp holds NUM_THREADS, so
asking for the route stage at NUM_THREADS 12 rebuilt the top from its
floorplan at 12. Placement and the tree came out with the same figures as
at 8 (-40.1 ps and -8,739.6 ps placed, -24.8 ps, -56.3 ps, +1.5 ps and 793
hold cells after the tree, and the same four mover leads).

The route stage's global routing of C7 (G7 in the table) converged after
five extra iterations with no overflow on any layer, the top's first
database to do so:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2      772262     230317   29.82%      0
   M4      1029090    274027   26.63%      0
   M6      808423     199182   24.64%      0
   Total   5565379    992664   17.84%      0

With global-route parasitics, before repair, the slow corner read WNS
-104.5 ps and the fast corner hold +4.7 ps; the stage's repair on those
parasitics brought setup to -47.4 ps (TNS -1.9 ns). Detailed routing
(NUM_THREADS 12, about 25 GB) then went as below:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 14305.      (16.7 minutes)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 2959.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   route: 0 router violations

The routed top (R5, about 88 minutes of detailed routing) has no router or
antenna violation. Its parasitics were then extracted in a scratch session
with the kit's extraction rules, both corners loaded as in the ECO stage,
and read worse than at global route:

=========  ===========  ============  ===========
Corner     Setup (ps)   Hold (ps)     TNS (ps)
=========  ===========  ============  ===========
slow       -119.3       -13.6         -66,808
fast       +143.6       -4.9          -19.8 (hold)
=========  ===========  ============  ===========

The ECO stage, ``make final``, the views and the full sign-off run of the
top were not run in this session. The setup figure is 72 ps worse than
the global route's after repair (-47.4 ps) and the TNS about 35 times
larger, so the next step is to read the extracted paths before any ECO
round.

13. R5 read again: one register behind most of the setup
================================================================================

The build folder was lost between sessions, so the mover (R4, NUM_THREADS 6)
and the top (P7 to R5, NUM_THREADS 12) were rebuilt from the same commits'
flow. Each stage came out with the figures recorded above: the mover's ECO
stage read +9.6 ps and +6.8 ps, the top's placement -40.1 ps and TNS
-8,739.6 ps, its tree 793 hold cells and the same four mover leads, its
global route -47.4 ps after repair, and detailed routing ended with no
violation. A scratch extraction of R5, one corner loaded a session, read
-119.0 ps and TNS -66.4 ns at the slow corner, as before.

Of the 1,733 failing endpoints, 1,042 are registers of the in-flight table
reached from one register, ``ctx_state[7]`` (TNS -48.4 ns). That register
is clocked from the late end of the free-running tree, while the gated
branches that hold its loads start about 130 ps earlier:

.. code-block:: text

     632.7 ^ ctx_state[7]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
      40.2 fF  wire16134/Y (BUFx6f_ASAP7_75t_SL)   275.7 ps slew at the next pin
    1545.5     data arrival time
     503.0     clock network delay of u_engine.u_inflight.host_base[3] (early)
     -83.8     slack (VIOLATED)

Mean slow-corner clock arrival of the registers by branch (late delays,
scratch sessions on the tree database with placement estimates and on R5
with extracted parasitics) was:

=====================  =========  ===============  ===============
Branch                 Registers  C7 (ps)          R5 (ps)
=====================  =========  ===============  ===============
dispatch gate          820        587.1            582.2 (546 to 642)
redirect gate          3,526      610.7            580.6 (561 to 634)
free-running           811        613.8            600.4 (580 to 636)
mover pins             4 pins     383 to 393       337 to 360
=====================  =========  ===============  ===============

The whole tree is about 30 ps faster once extracted, the mover pins 36 ps,
and mover 3's pin 55 ps. The branches' own spread (56 to 96 ps) is
already there at the tree stage. The register's own D input has 232 ps of
setup to spare, and its shortest paths out hold by 27.7 ps at the fast
corner (a scan path) and 84.9 ps (a functional one).

14. R6: the final revision's mover
================================================================================

R6 is the final revision's mover (the base RTL with the patches of
``eco/final``), built from synthesis with the base mover's flow and
floorplan at NUM_THREADS 3. It synthesized to 14,001 cells and placed at
-21.8 ps (TNS -24.9 ps); the tree added 1,615 hold buffers, detailed
routing ended with no violation, and the ECO stage's extraction read
+2.9 ps setup and +8.5 ps hold, so no repair was made.

Judged with the base mover's configuration, its rtl check compared the
netlist with the base RTL and failed. The final revision has a
configuration of its own (``signoff/hpe_mover_final.toml``), which reads
the final RTL, freezes the base revision's outline, pins and pin order, and
drops the two structure entries that only the base revision needs
(``job_zero`` unread, ``done_zero`` constant). Its first full run caught 24
of 30 mutants (80%, bar 85%). Two bench faults let five of them pass: both
data kinds had bit 7 of every lane's kind field at 0, so a stuck data
bit 63 went unseen, and no run gave a failing read or a nonzero line to
every read slot. With both mended, 29 of 30 are caught (base mover also 29
of 30). The survivor holds ``busy`` at 1, which only keeps the idle
mover's root clock gate open; no port or register shows it.

The run with the mended bench (``signoff run signoff/hpe_mover_final.toml
--record``, NUM_THREADS 2 for the checks) gave:

.. code-block:: text

   SIGNOFF PASS hpe_mover-final: 28 passed; not applicable: antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.002853 hold_slack_ns=0.009446 power_mw=32.14
            cell_area_um2=2626.4 wire_length_um=1.3199e+05

Its figures are in ``runs/signoff.csv``. The SRAM timing views are typical
only, so the slack figures are estimates.

15. E1: the first ECO round
================================================================================

The ECO stage (``flow/eco.tcl`` with the top's own clock steps in
``flow/eco_hpe.tcl``, NUM_THREADS 12, about 50 minutes, 29 GB) works on the
extracted parasitics of R5. Its clock steps took the clock of
``ctx_state[7]``, ``ctx_state[6]`` and ``tracker_access_word[4]`` from a
net higher up their own tree (86, 86 and 63 ps earlier), and put one lead
buffer in front of each mover pin. The design repair then buffered 351
nets with slow edges (487 buffers), the setup repair resized 1,064 cells
and cloned 28 (on extracted parasitics it could not rebuffer, RSZ-0075),
and the hold repair added 173 buffers. Every signal and clock wire was
then routed again; detailed routing went from 2,034 to 0 violations in
three passes.

=====================  ===========  ===========  ===========  ===========
Figure                 R5           E1 before    E1 after     E1 routed
                                    repair       repair       and extracted
=====================  ===========  ===========  ===========  ===========
Setup, SS (ps)         -119.0       -108.3       -90.2        -117.9
Setup TNS, SS (ns)     -66.4        n/a          n/a          -19.7
Hold, FF (ps)          -4.9         -24.7        n/a          -31.1
=====================  ===========  ===========  ===========  ===========

The worst setup path is now launched by ``u_dispatcher.candidate[0]``, a
flop 22.5 um from its leaf buffer whose clock pin sees 108.6 ps of slew;
the nearer leaves of its branch arrive 37 ps later, so it keeps its leaf.
The worst hold path is a scan path into ``u_gather_port.dispatch_word[7]``,
whose capture branch came 25 ps later once the tree's nets were routed
afresh after the hold repair.

The sign-off run of E1 found two faults of the round itself: the lead nets
of movers 0 and 3 had no wires (LVS opens, nets without parasitics), since
they were made before the incremental global route and got no guide, and
the router reported no violation for them. The single tie cell of each kind
also drove its loads across the whole die (1.25 ns of slew at the movers'
reset synchronizers). The next round therefore makes its own changes inside
the incremental global route, gives each tie load its own tie cell, keeps
the wires of every clock net whose pins it leaves alone, and stops if any
net with two or more pins has no wire; run on the E1 database, that last
check lists exactly the two lead nets.

The full sign-off run of E1 (``signoff run signoff/hpe.toml``, NUM_THREADS
10 for the checks, 27 minutes) ended:

.. code-block:: text

   SIGNOFF FAIL hpe (not signed off): 17 passed; failed: gatesim, routing,
   power, ir, drc, lvs, parasitics, goals; open: slack, clocks, electrical,
   levels, record
   figures: setup_slack_ns=-0.11789 hold_slack_ns=-0.031063 power_mw=41.544
            cell_area_um2=5318.6 wire_length_um=5.8481e+05

Of the failed checks, gatesim, power, ir, drc (160 of 800 windows drawn),
goals and the levels check (once the mover's own run had been made again)
failed only because their pending rows were still listed, and the rows are
dropped. Routing, lvs and parasitics fail on the two lead nets. Electrical
also lists 4,542 AXI4 ports with no buffer between the port and the mover
pin: the movers stand flush with the south edge, so no row lies between,
and a port buffer needs a floorplan change. Clocks lists seven register
clock pins over the 60 ps slew limit at the typical corner, among them the
two ``ctx_state`` registers that the round tied to an upper tree net.

The project's own scripts on E1 (``make own-hpe`` and its parts):

==================  ==========================================  ========
Script              Result                                      Verdict
==================  ==========================================  ========
reset_xcheck        29 outputs known for 64 cycles after reset  PASS
flat_sta, timing    setup -124.7 ps (SS), hold -31.1 ps (FF)    FAIL
flat_sta, skew      99.1 ps SS, 85.7 ps TT, 78.8 ps FF          FAIL
level_targets       SLVT 10.7% of the top's cells, 4.2% of all  PASS
scan_shift          21 chains through both levels               PASS
idle_power          idle 2.29 mW, 5.11% of 44.84 mW copying     PASS
==================  ==========================================  ========

Both flat_sta results fail also because the two lead nets have no
parasitics. The idle power script first measured a window of no cycles on
the top, because the netlist's flops start at random values and raised
``arvalid`` and ``irq`` at time 0; its window now opens after the core
reset, and an empty window fails. Over all 19,293 registers of both levels the skew stays within
100 ps at every corner.

16. E2: a round that kept the tree's wires
================================================================================

The second round made its changes inside the incremental global route,
gave each tie load its own tie cell (26 TIEHI and 12 TIELO), gave each
register that it clocks earlier a leaf buffer of its own (six registers),
and kept the wires of the 617 clock nets whose pins it left alone, so that
the hold repair would hold after routing. Detailed routing then ended its
first pass at 73,978 violations (2,034 in E1) and stopped with DRT-0206
(checkConnectivity), so the round has no database. The next round routes
every net again, as E1 did, with a hold margin of 30 ps for the arrivals
that this moves.

17. E3: every wire routed again, hold margin 30 ps
================================================================================

E3 is the second round's changes with every net routed again and a hold
margin of 30 ps in place of 15 (NUM_THREADS 12, 42 minutes). The hold
repair added 3,415 buffers (173 in E1), detailed routing went from 15,268
violations to none in five passes, and no net was left without wires. Its
full sign-off run (``signoff run signoff/hpe.toml``, NUM_THREADS 13 for
the checks) passes routing, lvs and parasitics, which E1 failed, and the
tie cells' slew is gone. Its verdict and figures:

.. code-block:: text

   SIGNOFF OPEN hpe (not signed off): 26 passed; open: slack, clocks,
   electrical, record
   figures: setup_slack_ns=-0.12866 hold_slack_ns=-0.04167 power_mw=169.58
            cell_area_um2=5557.2 wire_length_um=5.8823e+05

The power figure now counts each mover with its own run's power (about
32 mW each), which the E1 run could not, since the mover's own run was
made again only after it. Clocks lists three register clock pins over the
slew limit at TT (97.8 ps at ``u_dispatcher.candidate[0]``) and
``u_redirect.ready``, a port register, clocked 78.6 ps after the mean of
the port registers (at most 50). Timing is worse than E1:

=====================  ===========  ===========
Figure                 E1           E3
=====================  ===========  ===========
Setup, SS (ps)         -117.9       -128.7
Setup TNS, SS (ns)     -19.25       -53.14
Failing endpoints      654          1,762
Hold, FF (ps)          -31.1        -41.7
Hold cells added       173          3,415
Slew over, SS (pins)   17           41
=====================  ===========  ===========

The worst hold path is the same scan path as in E1
(``u_window.slot_unmatched[30]`` to ``dispatch_word[7]/SI``): the repair
sees it within its margin on R5's parasitics, and the tree's nets, routed
again, move its capture branch further each round. A round that keeps the
tree's wires (E2) did not route. Closing hold at the top therefore needs
the tree's routing held fixed across ECO rounds, or the repair done on the
routed tree's own parasitics and the signal nets alone rerouted; neither
has been made to work yet.

The project's own scripts on E3:

==================  ==========================================  ========
Script              Result                                      Verdict
==================  ==========================================  ========
flat_sta, timing    func setup -128.7 ps (SS), hold -41.7 ps    FAIL
                    (FF); shift hold -5.1 ps at FF, inside a
                    mover, which the mover alone does not show
flat_sta, skew      120.4 ps SS, 108.7 ps TT, 101.0 ps FF       FAIL
level_targets       SLVT 4.1% of both levels' 101,435 cells     PASS
scan_shift          21 chains through both levels               PASS
idle_power          idle 2.31 mW, 5.15% of 44.89 mW copying     PASS
==================  ==========================================  ========

The skew across both levels grew from 99.1 ps (E1) to 120.4 ps at SS,
from the mover 3 reset synchronizer (513.1 ps) to ``ctx_finished[20]``
(633.4 ps) on the free-running tree, which the rerouted tree moved.

18. The placement estimate against E3's extraction
================================================================================

Setup on E3 read -71.0 ps (TNS -3.3 ns) with the placement estimate and
-128.7 ps (TNS -53.3 ns) with its extracted parasitics, in scratch sessions
on the routed database (slow corner, one corner a session). Over 1,833
sampled signal nets the extraction had 11% more wire capacitance than the
estimate, 12% to 17% on nets over 2 fF, and over 485 clock nets 3% more.
Over the 800 worst endpoints of the extraction, the estimate's slack was
19 ps better at the median (10th and 90th percentiles -64 and +84 ps; the
spread is the tree's routing, section 20).

=====================  ==========  ============  ========
Nets                   Sampled     Extracted /   Median
                                   estimated     ratio
=====================  ==========  ============  ========
Signal, all            895         1.11          0.94
Signal, 2 to 10 fF     139         1.12          n/a
Signal, 10 to 50 fF    30          1.17          n/a
Clock                  485         1.03          0.98
=====================  ==========  ============  ========

The top's placement, tree and global-route stages now scale the kit's
signal wire capacitance by 1.12 on every routing layer
(``flow/wire_rc.tcl``, ``signal_cap_scale``) and repair setup to a margin
of 20 ps (``repair_setup_margin``). The resistance was not compared.

19. P8: the port buffer strip and the new RTL
================================================================================

The top now stands 4.32 um taller: twelve rows under the movers, below
their halo, hold one BUFx2 for each of the 4,556 south ports, straight
under its mover pin in the rows in turn, fixed before placement. The die is
499.0 x 155.2 um (77,464 um2, goal at most 78,000). The floorplan check
has two new items, the mover row's height over the strip and a buffer of
its own under each AXI4 pin; both fail on E3's database (4,556 ports
without a buffer, movers flush with the edge) and pass on P8.

The RTL now holds bubbles 32 cycles apart and registers the tracker's
error flag (commit ``2356dc8``). Placement (NUM_THREADS 8) reads -71.7 ps
and TNS -29.8 ns with the scaled wires and the 20 ps margin, which P7
(-40.1 ps) had neither of. The worst path is an in-flight table dirty bit
behind ``allocate_subpage[7]``'s buffer tree and a five-level compare.

20. Gate clones and balanced groups
================================================================================

R5's tree had 600 ps of insertion at the slow corner, 56 to 96 ps of
spread within each branch and 130 ps between branches (section 13). The
redirect and dispatcher gates each fed a die-wide tree of their own, the
tree builder balanced the trees by a chain of 54 delay buffers at the root,
and the flow then re-hung each gate on the free-running tree by estimate.
The tree stage now clones each of the two gates into groups of at most
120 registers (30 and 7 clones, k-means on the register locations), builds
the tree from the clock pin with the clones as sinks, and balances every
group itself (``flow/cts_hpe.tcl``). Tree-only sessions on E3's placement
(X1 to X5) and on P8 gave:

==========================  ===============  =======================================
Session                     Insertion (ps)   Outcome
==========================  ===============  =======================================
X1, builder's balancing     714 to 858       133 delay buffers, padded to the
                                             slowest estimate
X1b, no balancing           300 to 1,218     groups 407 to 558 ps; four clones at
                                             895 to 1,218 ps, their macro clock
                                             pins hung on the bare gate output
X1e, own balancing          438 to 516       mover pins 302 to 398 ps, so they led
                                             the registers by 70 to 160 ps only
X4, X5                      none             crashed: an empty load list, then
                                             EST-0104 after pins moved by odb
C8 (P8)                     516 to 582       one free leaf shared with a clone kept
                                             its own arrival: -73.0 ps
==========================  ===============  =======================================

The target arrival follows from the movers (Specification 7.7): with their
gates on a root buffer of their own and the tree builder's buffers under
each trunk removed, the far movers' pins come at 359 ps, and the
registers must follow 165 ps later. The 200 ps lead that the pins had
before was for hold at the AXI4 inputs, whose repair cells had no rows
near the pins; in the strip they have, and the lead is the mover's own
latency again. C8 ended with group means from 515.7 to 582.4 ps (10th to
90th percentile 528.6 to 574.7 ps), the mover pins leading by 161 to
174 ps, and after repair -73.0 ps at SS and +6.8 ps hold at FF, with 1,111
hold buffers. The failing path was launched from a free leaf with six
balance buffers (583.5 ps) and captured on a leaf shared with a clone
(360.7 ps), which the balancing had left as built.

C9 gave such registers a buffer of their own on the shared leaf (moving
the clone up a net instead, in a first try, loaded the upper nets and left
six groups 100 to 150 ps late), measured the balance step (24.2 ps for a
BUFx4, against 20 assumed) and took buffers out of groups past the target.
Its groups ended from 509.4 to 583.8 ps (10th to 90th percentile 514.0 to
545.3 ps, median 524.0 ps against the target of 524.1 ps), the mover pins
leading by 153 to 175 ps; 37 free-running registers that share a net with
a gate or macro kept their own arrival. After the stage's repair the tree
database read -25.7 ps setup (TNS -0.31 ns) at SS and +4.2 ps hold at FF,
with 965 hold buffers (C8: -73.0 ps, 1,111).

=====================  ===========  ===========  ===========
Figure                 C7 (R5)      C8           C9
=====================  ===========  ===========  ===========
Setup, SS (ps)         -24.8        -73.0        -25.7
Setup TNS, SS (ns)     -0.06        -2.47        -0.31
Hold, FF (ps)          +1.5         +6.8         +4.2
Hold buffers           793          1,111        965
Group arrivals (ps)    546 to 642   516 to 582   509 to 584
Wire estimate          kit's        x 1.12       x 1.12
=====================  ===========  ===========  ===========

Global route of C9 (G9) had no overflow, but before repair it read
-330.3 ps setup and -130.5 ps hold at FF. A scratch session on the C9
database showed why the setup moved: an upper net of the tree that
gates had been moved onto read 89.6 fF at global route, and the clone that
it clocked arrived 224 ps after its input (at 119 ps of slew), while the
placement estimate had the same branch within the groups' spread. The
global-route repair then started from -220.8 ps; the run was stopped
there. C10 moves no gate up the tree.

C10 moves no gate up the tree. Its groups ended from 509.5 to 592.1 ps
(10th to 90th percentile 514.3 to 551.7 ps), the mover pins leading by 155
to 168 ps, and after the stage's repair it read -32.1 ps setup (TNS
-0.23 ns) at SS and +3.8 ps hold at FF, with 1,329 hold buffers; the
largest hold repair was at the movers' reset pins (-130.5 ps before it),
whose release registers now sit on the trunk beside the pins.

Global route of C10 (G10, the route stage stopped after it) again had no
overflow and read -338.1 ps setup at SS and -49.0 ps hold at FF before
repair. A scratch session compared every one of the 927 clock nets'
wire capacitance at placement (``set_wire_rc -clock -layer M5``, as the
tree stage estimates them) and at global route (median ratio 1.25, 2,715
against 3,357 fF in all). The nets that grew most lie across or beside the
gather row, where the tree's wires must climb over the tables or go round
them:

=================================  ==========  ==========  ==============
Net                                Placement   Global      Driver at (um)
                                   (fF)        route (fF)
=================================  ==========  ==========  ==============
``clknet_leaf_18_core_clk``        18.4        57.7        221.0, 128.0
``clknet_3_3_0_core_clk``          26.8        43.9        137.1, 104.5
``clknet_3_2_0_core_clk``          39.9        55.0        137.1, 104.8
mover 0 trunk, one stage           6.4         14.3        193.9, 123.1
=================================  ==========  ==========  ==============

In G10 ``clkbuf_leaf_18_core_clk`` took 182 ps and the clone behind it
220 ps, and the worst paths start or end on such branches. The tree is
therefore balanced on an estimate that misses its own wires near the
macros. What follows from it, and has not been run: the tree builder's
obstruction-aware mode, so that the tree's wires avoid the gather row; the
clock wire estimate scaled as the signal one is (by about 1.25); and the
groups balanced on global-route parasitics, inside the tree stage, before
the repair.

Two tree-only sessions on P8 then tried the first and the last. The tree
builder's ``-obstruction_aware`` gave the same tree as without it; measured
at global route, C10's groups arrived from 303 to 772 ps (10th to 90th
percentile 563 to 724 ps), against 509 to 592 ps on the placement
estimate. C11 measures the groups on global-route parasitics inside the
tree stage (``tree_parasitics`` in ``flow/cts_hpe.tcl``: one global route,
kept up to date incrementally while the balance buffers go in):

=====================  ===============  ===============
Figure                 C10 / G10        C11 / G11
=====================  ===============  ===============
Groups as built (ps)   292 to 497       312 to 709
Target (ps)            524.1            591.2
Groups balanced (ps)   509 to 592 (a)   577 to 846 (b)
10th to 90th (ps)      514 to 552 (a)   578 to 680 (b)
Tree stage setup (ps)  -32.1            -45.6
Tree stage hold (ps)   +3.8             +4.9
Global route setup     -338.1           -297.3
Global route hold, FF  -49.0            -60.8
=====================  ===============  ===============

(a) on the placement estimate; (b) on global-route parasitics. Seven groups
stay 90 to 255 ps late at global route (redirect clones 12, 15 to 17, 20,
21 and dispatcher clone 5), which no balance buffer can bring earlier; their
gates' inputs are the nets beside the gather row above. The tree's own
structure there (where its upper buffers stand and how its wires cross the
row) is the cause left. The route stage's repair on G11 ended at
-395.5 ps setup at SS and -50.9 ps hold at FF, worse than before it, since
the hold cells that the late groups need lie on paths that miss setup; the
run was stopped at the start of detailed routing, and the top was not
routed from either tree.

21. What was not run
================================================================================

The rebuilt top (P8 to G11) has not been routed, taken through the ECO
stage or signed off, and the project's own scripts have not run on it; its
timing, clocks and electrical rows stay in the pending list with E3's
figures. The ECO stage's new rerouting of touched nets alone has not run.
The units of the top have not been placed by data flow, and the cut under
the gather row has not been counted by unit. The scan chains are not
reordered after the tree. The final revision's top has not been through
the flow. ``make signoff`` and ``make handoff`` have not been run whole;
the hand-off collection ran on the base revision of both levels with views
written in a scratch copy for the top.

The base mover was rebuilt from the current flow (``make views
LEVEL=hpe_mover REV=check NUM_THREADS=6``) and gave the same netlist, DEF
and abstract as R4, and Liberty and SPEF equal but for their date lines;
its full sign-off run with the new mover bench ended SIGNOFF PASS, 28
checks, and was recorded.

The top's views were not written, since no level above it reads them.
