================================================================================
Huge-Page Engine Design Review
================================================================================

The plan of the huge-page engine was reviewed before design work began, by
reviewers who had no part in it and worked from the requirements and the plan
alone. They worked concrete cases through the plan step by step and reported
only faults that they could show with a failing case. The plan was then
corrected for every finding. A second review of the interface contract found
six more cases, which are rows 13 to 18, and their outcomes are decided in the
Huge-Page Engine Interface Specification.

1. Findings
================================================================================

A finding is serious when its case loses or corrupts data, hangs the engine
or misses a target by a wide margin, and moderate otherwise. The findings are
listed below with their fixes and the runs that cover them.

===  ==================  ================================  ========  ================================  ================  ======
No.  Finding             Failing case                      Severity  Fix, or reason for none           Covered by        Status
===  ==================  ================================  ========  ================================  ================  ======
1    Eight in-flight     With one subpage per mover and a  serious   Each subpage is striped over the  host_traffic,     passed
     entries capped the  T_VIS wait before the first                 four movers, 16 lines each, and   workload
     copy rate           read, an entry lived 32 + 64 +              T_VIS is met by a window of
                         L_read + L_write + 10 cycles. At            recent writes instead of a wait.
                         L_read + L_write of 100 a mover             An entry then lives 16 + L_read
                         copied 0.62 lines a cycle, and a            + L_write + 10 cycles, so full
                         collapse took about 13,000                  rate holds to about 100 cycles
                         cycles.                                     (Specification 3.6).

2    T_VIS counted from  A write marked in R4 at cycle c   serious   T_VIS counts from the cycle the   make model        passed
     R4 instead of       can leave host_fwd several                  write leaves host_fwd. A line in  (pipeline
     host_fwd            cycles later under backpressure.            the window or in R4 or R5 stays   model), races
                         A recopy read at c + 32 can then            dirty at allocation and at every
                         miss it, and the subpage commits            round start.
                         without it.

3    Recopy rounds       A host write to one line of an    serious   The dirty vector is taken as a    make model        passed
     postponed forever   in-flight subpage every 20                  snapshot at each round start.     (message model),
                         cycles restarted the wait each              After RECOPY_LIMIT recopy         races
                         time. No round started, the                 rounds, host writes to the
                         entry was never freed and a STOP            subpage are held in R1 until it
                         never finished.                             commits.

4    Zero job overwrote  Subpage 300 is flagged zero. A    serious   Only round 1 of a zero-flagged    zero              passed
     a host write        host write reaches its old page             subpage writes zeros, and only
     (final)             before allocation, or during the            if no line starts dirty. Recopy
                         zero job, and the zero lines                rounds always read. Row 15
                         written without a read overwrite            changes how the host write is
                         it.                                         recorded.

5    Root gates kept     At power-up the dispatcher        serious   Every root gate is forced on      resets, four-     open
     the movers out of   resets on the first edge and the            while its domain is in reset,     state reset
     reset               root gates close. The movers,               and the minimum reset length      simulation,
                         reset synchronously, see no edge            gives every gated branch two      sign-off gatesim
                         while core_rst_n is low, and                edges (Specification 2.4).
                         their AXI4 valid flops keep
                         random values.

6    Core reset left     core_rst_n asserts with reads     serious   core_rst_n is the reset of both   resets            passed
     AXI4 transactions   and an AW outstanding. After                sides of every AXI4 and host
     in the fabric       release an old R lands in a new             request interface, as AXI
                         slot and an old B counts against            requires of ARESETn. Accepted
                         a new entry, which commits a                requests not yet forwarded are
                         page that was never copied.                 dropped, and the integration
                                                                     notes say so.

7    Handshake           core_rst_n falls just after an    moderate  Every valid and ready output is   resets            passed
     completed after     edge. host_req_ready and                    gated by the asynchronously
     reset asserted      axi0_arvalid stay 1 until the               asserted reset of its domain.
                         next edge, so a request is
                         accepted and an AR issued while
                         the logic behind them resets.

8    A commit wrote NEW  Line 9 returns SLVERR, and the    moderate  Each entry has a sticky error     errors            passed
     over an error       last write response arrives with            bit, and a commit with the bit
                         no dirty line. The commit writes            set writes ERROR.
                         NEW, so host reads go to a bad
                         copy.

9    A stolen table      With every request hitting the    moderate  host_req_ready drops one cycle    latency           passed
     cycle made a        migrating context, the                      before a stolen cycle, so the
     request late        dispatcher took the gather port             bubble comes before acceptance.
                         and R1 stalled, so an accepted              Word reads and a prefetch need
                         request took 6 cycles.                      at most one bubble in 32 cycles.

10   Rotated gather      Rotated R90, four tables faced    moderate  The tables stand unrotated (R0    floorplan check,  open
     tables missed the   the movers and their M4 supply              and MY) in facing pairs, so       sign-off grid
     grid                stripes ran parallel to the M5              their M4 stripes cross the M5     and macros
                         straps, so some tables got no               straps.
                         supply via.

11   Macro power in the  The kit's Liberty gives a         moderate  The grids are sized for the       sign-off ir at    open
     drop was            fakeregfile_128x64 about 5.4 mW             Liberty power plus the stated     each level
     understated         at 1 GHz, and sign-off adds the             macro power, so the judged drop
                         stated 1.5 mW to it. A mover's              is conservative. The
                         macros draw about 55 mW, not 12             specification gives both figures
                         mW.                                         (Specification 7.5).

12   Sizes were          Every SRAM input needs hold       moderate  Sizes are compared at the first   size table        passed
     compared at         buffers at every corner, about              placement, before the clock tree  (Specification
     synthesis           640 inputs a mover, which adds              and hold repair, and the buffers  5), run records
                         thousands of cells after                    added later are reported beside
                         synthesis.                                  them.

13   Write before START  In a split with host base equal   serious   Steering starts at the START. A   races             passed
     missed by the copy  to frame base, a host write                 fresh start allocates its first
                         forwarded just before the START             subpage only after every write
                         matched no context. It was not              past the match at the START has
                         counted against the copy, which             left host_fwd and T_VIS has
                         could read the line before the              passed (Interface 5.1).
                         write was visible and lose it.

14   Periodic writes     A line written every 20 cycles    serious   Host writes are also held once a  races, make       passed
     hung the engine     is always in the 32-cycle                   scheduled recopy has waited       model (message
                         window, so its recopy never                 RECOPY_WAIT cycles (Interface     model)
                         starts. The round count never               5.4).
                         reaches RECOPY_LIMIT and the
                         context never finishes.

15   Zero-flag clear     The fix of row 4 cleared the      serious   A host write to a zero-flagged,   zero              passed
     came too late       zero flag in a single-port                  uncommitted collapse subpage
     (final)             gather table that the redirect              writes tracker code WRITTEN from
                         holds. The clear could land                 R4, and the dispatcher reads the
                         after the zero job was issued,              code just before it issues the
                         and the job then overwrote host             subpage (Interface 5.8).
                         data.

16   Split subpage       A split subpage that committed    moderate  A write steered to a ZERO         zero              passed
     stayed ZERO after   ZERO kept the code after a host             subpage rewrites its code as NEW
     a write (final)     write, so the tracker reported a            from R4 (Interface 5.8).
                         page as all zero when it was
                         not.

17   Request over an     A request that read the tracker   serious   A retained entry steers by the    races             passed
     ERROR commit went   before an ERROR commit landed               code it committed (Interface
     to the new page     was steered by the retained                 5.4).
                         entry as if the subpage were
                         NEW, and reached the failed
                         copy.

18   Restart discarded   START on a stopped context        serious   START from STOPPED or DONE        stop_resume       passed
     host writes         cleared the tracker. Subpages               resumes the context and keeps
                         already copied were copied again            the tracker (Interface 4.1 and
                         from the old pages, over host               5.5).
                         writes made to the new pages.
===  ==================  ================================  ========  ================================  ================  ======

The status is that of the testbench runs at commit eb2aabb, of ``make
model``, of the mover's full sign-off run R3 and of the top's runs up to its
clock tree (C3). Rows 4, 15 and 16 pass in the zero run of the final
revision. A row stays open while a run that covers it has not been made:
row 5 waits for gate-level simulation of the top, and rows 10 and 11 for
the top's sign-off grid, macros and ir checks, which need a routed top. The
mover passes its own grid, macros and ir checks.


2. Covering runs
================================================================================

Bench runs are named as in the Huge-Page Engine Specification, section 8.2.
``make model`` runs the message model and the pipeline model of the copy
protocol. The floorplan check is the project's own, and the remaining checks
are those of the sign-off command.

A row stays open until its covering runs have passed on the current revision
of the RTL or layout. A row for the final revision needs its runs on the
final revision.
