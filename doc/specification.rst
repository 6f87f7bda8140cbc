================================================================================
Huge-Page Engine Specification
================================================================================

The huge-page engine (HPE) is the page-migration block of a tiered CXL
memory-expander controller. It copies the 512 scattered 4 KiB pages of a
context into one 2 MiB frame (collapse), or copies a 2 MiB frame back out to
512 pages (split). Up to eight contexts can be loaded and active at once.
Host CXL.mem requests keep flowing through the block while pages move, and a
redirect pipeline steers each request to the old or the new copy of its 4 KiB
subpage.

The block is implemented in ASAP7 at 1.0 GHz. It holds about 101,000 placed
cells in the final revision and 41 SRAM macros. Everything that can be seen at
its ports and registers is given in the Huge-Page Engine Interface
Specification, which this document cites as "Interface" with a section number.
Figures marked as estimates rest on first-order arithmetic or on the kit's
typical-only SRAM models, and are replaced by measured figures as runs record
them.

1. Design
================================================================================

1.1 Data flow
--------------------------------------------------------------------------------

Software loads a context over AHB-Lite with its mode, host base, frame base and
gather table (512 page frame numbers), and then starts it. The dispatcher walks
the context's subpages in order. Each subpage to copy takes one of eight
in-flight entries and is striped over the four movers, 16 lines each. The
movers read the source lines and write them to the destination over their
AXI4 manager ports. When every write of a subpage has been answered and no
host write touched it meanwhile, the entry commits the subpage's code to the
completion tracker.

Host requests enter on the west edge. The redirect compares each address with
the host bases of the active contexts, reads the gather table and the tracker,
and forwards the request to the old or the new page five cycles later. A host
write that hits a subpage in flight marks its line dirty, which forces the
line to be copied again.

1.2 Levels
--------------------------------------------------------------------------------

Two levels are hardened and signed off. The mover is hardened once and placed
four times under the top. The levels are listed below.

=============  ==============================================  =========  ======  =====
Level          Contents                                        Instances  Macros  Metal
=============  ==============================================  =========  ======  =====
``hpe``        redirect, 8 gather tables, tracker, in-flight   1          9       M1-M7
               table, visibility window, dispatcher, context
               registers, AHB-Lite slave and crossing, root
               clock gates
``hpe_mover``  one AXI4 manager with READ_SLOTS read slots     4          8       M1-M6
               and its staging buffer
=============  ==============================================  =========  ======  =====

1.3 Revisions
--------------------------------------------------------------------------------

Two RTL revisions are delivered, because the zero-subpage handling awaits the
customer's driver approval. The base revision has no zero-subpage handling.
The final revision adds it (section 3.9) behind one enable bit, CTRL.ZERO_EN
(Interface 4). It keeps the base revision's outline, pins and macro list. The
final revision is the base RTL plus a patch in ``eco/``, which make applies to
a copy of the RTL, and its sign-off configuration holds the base outline and
pins as frozen.

With ZERO_EN held at 0, the final RTL must be sequentially equivalent to the
base RTL. Section 8.4 gives the proof and what it assumes.

The base RTL is frozen from the first full pass of both levels. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
and the commit that makes it names that reason. The final revision changes
only through the patches in ``eco/final``.

2. Clocks, modes and resets
================================================================================

2.1 Clocks and modes
--------------------------------------------------------------------------------

The block has two asynchronous clocks, each tied to its interfaces. Their
periods and uncertainties are given below.

==============  =======  ========  ================  ==============================
Clock           Func     Shift     Setup / hold      Logic
                period   period    uncertainty
==============  =======  ========  ================  ==============================
``core_clk``    1.0 ns   10 ns     30 / 8 ps         redirect, tables, tracker,
                                                     dispatcher, movers, registers
``fabric_clk``  2.5 ns   10 ns     75 / 8 ps         AHB-Lite slave, ``irq``
==============  =======  ========  ================  ==============================

Two timing modes are signed off. In the functional mode (func) ``scan_en`` is
0 and both clocks run at speed. In the shift mode ``scan_en`` is 1, both resets
are held inactive and both clocks run at 100 MHz. No scan chain mixes the two
clock domains, so no lockup latch is needed. The block has no divided or
generated clock.

2.2 Clock gating
--------------------------------------------------------------------------------

Root clock gates near the ``core_clk`` entry point stop the logic that has
nothing to do, so that idle standard-cell power stays under 15% of the power
of a sustained copy (section 7.6). Each gate is an ICGx1 behind the project's
clock-gate wrapper, with its test enable on ``scan_en``. The gated branches
are listed below.

===================  ============================================================
Branch               Enabled while
===================  ============================================================
mover k              mover k is busy, or a job is offered to it
redirect, tracker    a context is not IDLE, or a request is in R2 to R5, or a
                     table access or a tracker write is pending, or a
                     forwarded write is in the visibility window
dispatcher           a context is ACTIVE or STOPPING, or an entry is in flight
===================  ============================================================

The R1 port registers, the gate enable registers, the context registers and
anything else that must see a request arrive stay on the free-running clock.
Each gate enable is registered on the free-running clock and forced on while
the core reset is asserted. Without the force, a gate that closes on the first
reset edge would leave its branch, whose flops reset synchronously, in a
random state. Each mover's gated clock feeds its clock pin, and the macro
clock pins hang on the register tree of their branch. In the layout the
redirect and dispatcher gates are cloned beside their register groups, with
one enable each (section 7.7).

The visibility window (section 3.5) holds every forwarded write for T_VIS
cycles, including a write that matched no context, and its slots are on the
redirect branch. The redirect gate therefore stays open until the last write
to leave ``host_fwd`` has left the window.

A gate closes a fixed number of edges after its enable term falls, because
the enable is registered and then taken by the gate latch while the clock is
low. The closing delays are given below in rising edges of ``core_clk``,
counted from edge n, the last edge that samples the activity.

==========================================  ================  ==================
Last activity at edge n                     Last edge passed  First edge blocked
==========================================  ================  ==================
enable term of the branch is 1              n + 1             n + 2
write leaves ``host_fwd`` (redirect gate)   n + T_VIS + 1     n + T_VIS + 2
``core_rst_n`` rises after edge n (movers)  n + 5             n + 6
==========================================  ================  ==================

After a core reset the mover gates close last. The engine's reset synchronizer
releases on the second edge after ``core_rst_n`` rises, each mover's release
stage two edges later, and a mover's enable stays 1 while its reset is
asserted. The root gates of the redirect and the dispatcher close earlier.

2.3 Reset scheme
--------------------------------------------------------------------------------

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its
domain. Every other flop uses a synchronous reset on the synchronized reset,
because no ASAP7 scan flop has an asynchronous reset. Every valid and ready
output of a domain is gated by the asynchronously asserted reset, so no
handshake completes on an edge while its reset is asserted.

``core_rst_n`` is the reset of both sides of the host request interface and of
every AXI4 interface, as the AXI protocol requires of ARESETn.
``fabric_rst_n`` is the reset of both sides of AHB-Lite. What a reset of one
domain alone does is given in Interface 2.1 and 2.2.

2.4 Minimum reset lengths
--------------------------------------------------------------------------------

Each reset must last long enough for every synchronizer, gated branch and
handshake that it must clear. The terms of the core reset are listed below.

==========  =====  =============================================================
Clock       Edges  Term
==========  =====  =============================================================
core_clk    2      release through the two stages of the reset synchronizer
core_clk    1      root gate enables set, then taken by the gate latch
core_clk    2      two edges on every gated branch
core_clk    2      acknowledge cleared and request synchronizer refilled on the
                   core side of the crossing
core_clk    **7**  **core domain, total**
fabric_clk  4      fabric side's view of the core reset, with two synchronizer
                   stages, one edge of phase uncertainty and one edge to end the
                   access with ERROR
==========  =====  =============================================================

The core reset is therefore specified as at least 16 ``core_clk`` cycles and 4
``fabric_clk`` cycles. The 16 cycles are more than twice the 7 edges needed.
The fabric term must be counted in its own clock because its rate is set by
the chip. At 400 MHz the 4 fabric cycles last 10 ns, which the 16 core cycles
cover.

The terms of the fabric reset are listed below.

==========  =====  =============================================================
Clock       Edges  Term
==========  =====  =============================================================
fabric_clk  2      release through the two stages of the reset synchronizer
fabric_clk  1      slave, request and ``irq`` registers cleared
fabric_clk  3      acknowledge seen low through two stages, with one edge of
                   phase uncertainty
fabric_clk  **6**  **fabric domain, total**
core_clk    3      core side sees the request low through two stages, with one
                   edge of phase uncertainty
core_clk    1      core side clears the acknowledge
core_clk    **4**  **core domain, total**
==========  =====  =============================================================

The fabric reset is therefore specified as at least 8 ``fabric_clk`` cycles
and 8 ``core_clk`` cycles. An access that the core side had already started
completes first, which can take up to 32 cycles and a bubble on a table port
(Interface 6). Its handshake then returns to idle after the release, and the
slave takes no new transfer until the acknowledge is low, so this wait does
not lengthen the reset.

3. Units
================================================================================

3.1 Redirect pipeline
--------------------------------------------------------------------------------

The redirect accepts one request a cycle on ``host_req`` and presents it on
``host_fwd`` five cycles later, port registers and the SRAM read included.
This budget is set by the host's load-to-use latency. The stages are given
below for a request accepted at edge n.

==========  =========  ==========================================================
Stage       Register   Work
            at edge
==========  =========  ==========================================================
R1 ingress  n          port registers at the west edge, two-entry skid buffer
                       behind the registered ``host_req_ready``
R2 match    n+1        compare ``addr[39:21]`` with the eight host bases, and
                       register the gather and tracker read addresses
R3 array    n+2        the hit context's gather table and the tracker take the
                       addresses, and the in-flight compare on {context,
                       subpage} is registered
R4 select   n+3        select the gather entry and tracker field from the nine
                       macros, merge the in-flight and retained commit results,
                       form the address, and mark dirty lines
R5 egress   n+4        output registers at the west edge, ``host_fwd_valid``
                       from edge n+4
==========  =========  ==========================================================

The earliest forwarding transfer is at edge n+5. R4 is the critical stage,
because its inputs come from nine macros spread over the top (sections 6.2 and
7.3). The only stalls of an accepted request are ``host_fwd_ready``
backpressure and the recopy hold of section 3.4. Bubbles for other table users
are taken before acceptance (section 3.2).

3.2 Gather tables and shared ports
--------------------------------------------------------------------------------

Each context has one fakeram_256x64 as its gather table. A 64-bit word holds
two 32-bit entries, so the 256 words hold the 512 entries of a context. The
entry format is given in Interface 4.2. The tables are written over AHB-Lite
only while their context is IDLE.

Each table has one port, and the redirect has priority on it. A request held in
R3 by ``host_fwd_ready`` keeps the entry and code that it read in registers of
the ports from the first held cycle on, so the redirect needs no port while the
pipeline is held. The dispatcher reads a whole word (two entries) in a free
cycle, asking for it together with the tracker word of the same subpages, and a
redirect read of the word that the dispatcher waits for serves the dispatcher
as well. A user that finds no free cycle gets a bubble, in which
``host_req_ready`` is 0 for one cycle, so the port is free when the empty slot
reaches R2. The conditions for a bubble are given in Interface 5.7, and their
values follow from the dispatcher's pace.

At full rate the dispatcher takes one subpage every 16 cycles (section 3.6).
One word serves two subpages, so a context needs one table read every 32
cycles, and a read that waits 16 cycles before its bubble keeps the copy at
full rate under saturating host traffic. In the walk over invalid entries
after the last valid subpage, the dispatcher skips both entries of a word in a
few cycles and asks for the next word at once. With the wait alone, a bubble
would follow every 24 cycles. The gather condition therefore adds 29 cycles in
which the redirect has held the table. The empty slot of the previous bubble
reaches R2 two cycles after its ``host_req_ready`` low, and the port is held
from the next cycle, so at least 32 cycles lie between bubbles. A user whose
wait ends while that slot is still on its way is served by it, and the
redirect takes no other bubble within 32 cycles of the last one. The
tracker's longer wait lets it take the empty slot of a gather bubble when both
are asked for together. Under host traffic that hits the migrating context
every cycle, the host therefore sees at most one bubble in 32 cycles in every
phase of the copy.

3.3 Completion tracker
--------------------------------------------------------------------------------

The tracker is one fakeregfile_128x64 (one read and one write port, with a bit
mask). Eight contexts of 512 subpages at 2 bits make 8 x 512 x 2 = 8,192 bits,
which is exactly 128 words of 64 bits. Word {context, subpage[8:5]} holds the
codes of 32 subpages, and a commit writes one field through the mask. The
codes are given in Interface 4.3.

The write port takes one write a cycle. Marks from R4 (final revision) go
first, then the 16-word clear of a fresh start, then commits. A commit that
waits keeps its entry in flight, so a host write that hits it meanwhile still
forces a recopy. The macro returns the old word when it is read on the edge
that writes it, which sets the length of the retained window of section 3.4.

3.4 In-flight table
--------------------------------------------------------------------------------

The eight in-flight entries are held in flops. Each entry holds its context,
subpage, host page (for the R1 hold compare), round count, pending-quarter
mask, 64-bit dirty vector, round snapshot, sticky error bit, hold flag and
recopy wait counter.

A host write that hits an entry in R4 sets its line's dirty bit. In the cycle
after a round's last write response, the entry commits if the dirty vector is
empty, and otherwise schedules a recopy of the dirty lines. The decision
reads only the entry's registers (pending mask, dirty vector and error bit),
so that no mover output reaches the tracker's write port in the cycle in which
it arrives. The compare, the dirty set and the commit decision for all eight
entries complete in one cycle, and a write that reaches R4 in the cycle of the
last write response, or in the cycle of the decision, wins over the commit. An entry allocated while a request is in R3 is still compared by
that request in R4.

Recopy rounds are bounded. The dirty vector is taken as a snapshot when a round
starts, and later marks belong to the next round. After RECOPY_LIMIT
recopy rounds, or once a scheduled recopy has waited RECOPY_WAIT cycles,
host writes that hit the subpage are held in R1 until it commits. Host reads
are never held. The wait limit is needed because a line written every 20
cycles is always in the 32-cycle window of section 3.5, so its recopy would
never start and the round count alone would never reach its limit.

A committed entry is retained while requests that read the tracker before the
commit's write landed can still reach R4. Such a request is steered by the
code that the entry committed, never by the tracker word it read (Interface
5.4). The exact number of cycles follows from the macro's read-before-write
behaviour and is stated in the RTL.

3.5 Visibility window
--------------------------------------------------------------------------------

The memory fabric does not order forwarded host writes against mover reads. A
forwarded write is visible to any mover read T_VIS (32) core cycles after it
leaves ``host_fwd``, which the chip must guarantee. The engine keeps a window
of the writes forwarded in the last T_VIS cycles, one slot per cycle, each
holding {context, subpage, line} and a flag for a write that matched no
context. T_VIS counts from ``host_fwd``, not from R4, because a write can wait
in R5 under backpressure.

The window is used at three points:

- At allocation, every line of the subpage that is in the window or in R4 or
  R5 starts dirty.
- A recopy round is offered only once no write of its subpage is in the
  window, R4, R5 or the skid register, and starts a cycle later. A write that
  reaches R4 in that cycle marks the next round.
- A fresh start allocates its first subpage only once every write that was
  past the context match at the START has left ``host_fwd`` and T_VIS cycles
  have passed (Interface 5.1). Such writes were forwarded without a context.

No entry waits for T_VIS in the normal case, which keeps the entry lifetime of
section 3.6 short.

The window looks up the dispatcher's next subpage ahead of its allocation, in
two cycles: the compare of each slot with the subpage is registered as the
write moves on to the next slot, and the line decode and its OR over the
slots follow in the next cycle. The dispatcher therefore holds each chosen
subpage for two cycles before it can allocate it, so it allocates at most once
in four cycles, well above the one in 16 that full rate needs (section 3.6).
That the candidate's context and subpage, and the window's copy of the
subpage, hold through both cycles before every allocation is proved on each
revision by ``scripts/release_proof.sh``, for every input sequence of the
dispatcher; an allocation a cycle early fails the proof. The bench passes
with that fault, since its writes rarely reach a subpage in the two cycles
before its allocation.

3.6 Dispatcher and throughput
--------------------------------------------------------------------------------

The dispatcher serves ACTIVE contexts round-robin, one subpage at a time, each
context in subpage order. It skips subpages whose gather entry has VALID 0, and
subpages coded NEW or ZERO. For each subpage to copy it allocates an entry and offers one job to
each mover at once. Mover m copies lines 16m to 16m+15, so line bits 5:4
select the mover. Each mover queues two jobs, so it does not idle between
subpages. A new offer waits until every mover has taken the last one, as the
registered offer shows it, so one cycle passes between the last take and the
next offer; the mover's job_ready does not reach the allocation in the cycle
it arrives. At one line a cycle per mover a subpage takes 64 / 4 = 16 cycles.

An entry lives for the issue of its 16 lines, the read latency L_read, the
write-response latency L_write and about 10 cycles of dispatch, queue, port
registers and commit. Full rate needs a new entry every 16 cycles, so eight
entries can each live 8 x 16 = 128 cycles:

.. code-block:: text

   16 + L_read + L_write + 10  <=  128
                  L_read + L_write  <=  102

Eight entries therefore keep the four movers at one line a cycle while L_read +
L_write stays under about 100 cycles. Above that, the rate falls in proportion
to 128 / (26 + L_read + L_write). The integration notes give this bound as a
requirement on the memory fabric.

Against zero-wait memory, a collapse of one 2 MiB frame takes the 16-cycle
tracker clear, 512 x 16 = 8,192 cycles of copying, and the lifetime of the last
entry (about 30 cycles). That is about 8,240 cycles (estimate), within the
goal of 8,300.

STOP ends new allocations. The context's entries finish and commit, and the
redirect keeps steering by the tracker until RELEASE (Interface 5.5).

3.7 Mover
--------------------------------------------------------------------------------

Each mover is an AXI4 manager with 512-bit data and 40-bit addresses. Every
read and write is one 64-byte beat. ARID is the read slot and AWID the
in-flight entry.

Read slots are allocated in ring order. R data is registered at the port and
written into the staging buffer at RID in the next cycle. W issues in slot
order from the staging buffer, which is read one cycle ahead into the W port
register, with AW and W offered in the same cycle. A slot is reused only when
its line has left on W. At one read a cycle a slot is held for the read
latency plus a few cycles of staging, so a mover alone sustains one line
a cycle while the read latency stays under READ_SLOTS cycles.

With READ_SLOTS at 96, the mover's bound (L_read under about 96 cycles) is
no tighter than the entry bound of section 3.6 (L_read + L_write under about
100 cycles) for any write-response latency above a few cycles. This is why any
READ_SLOTS from 96 to 128 is accepted.

The staging buffer is eight fakeregfile_128x64, one per 64-bit lane of the
line. Lane k holds bits 64k+63 to 64k of every slot, 128 words deep. No
512-bit path crosses lanes, so each lane's logic stays beside its macro
and pins. Write responses are counted per entry, and ``done_valid`` pulses once
a job after the response of its last line. SLVERR or DECERR on any line sets
``done_error``.

3.8 AHB-Lite slave and crossing
--------------------------------------------------------------------------------

The AHB-Lite slave (32 bits, ``fabric_clk``) holds no design state.
Context registers, gather tables, tracker readback, interrupt status and
ZERO_EN all sit in the core domain. Every access crosses to ``core_clk`` by a
four-phase request and acknowledge handshake. The address, write data and
direction are held stable in fabric registers and qualified by the
synchronized request, and the read data and response come back qualified by
the synchronized acknowledge. The core side loads the response only when an
access completes and gives it no reset, so a core reset cannot change it while
the fabric side still sees the acknowledge high. The core side decides
legality and ends an illegal access with ERROR (Interface 3.3 and 4). A
context command is judged one cycle after its access, on the context state
that it changes in that cycle.

The single-bit crossings are listed below, each through a two-stage
synchronizer.

======================  ==============  ==========================================
Signal                  Into            Use
======================  ==============  ==========================================
request                 ``core_clk``    qualifies the held address and write data
acknowledge             ``fabric_clk``  qualifies the read data and response
interrupt status        ``fabric_clk``  drives the ``irq`` register
core reset view         ``fabric_clk``  ends accesses with ERROR while the core
                                        domain is in reset
======================  ==============  ==========================================

3.9 Zero-subpage handling (final revision)
--------------------------------------------------------------------------------

The final revision adds zero-subpage handling, enabled by CTRL.ZERO_EN, as
given in Interface 5.8. With ZERO_EN at 0 it behaves exactly as the base
revision (section 1.3).

In a collapse, a subpage whose gather entry has ZERO set and whose tracker
code is OLD, with no line starting dirty, is copied in round 1 by zero jobs.
A mover with ``job_zero`` set issues no read and writes zero to each masked
line. Recopy rounds always read. A single-port gather table cannot take a
flag clear fast enough to stop a zero job, so a host write that hits such a
subpage before it commits writes code 3 (WRITTEN) to the tracker from R4
instead. The dispatcher reads the code just before it issues the subpage and
copies a WRITTEN subpage with reads.

In a split, a subpage commits ZERO when every line that every round read was
zero, as reported by ``done_zero``. A host write steered to a ZERO subpage,
including one steered by a retained entry, rewrites the code as NEW from R4.

The additions sit mostly in the mover's write path (a zero bit per slot that
makes W send zeros, and the zero detect on R data) and in the tracker write
priority. They add about 8% of placed cells (section 5).

4. Memories
================================================================================

The block contains 41 macros, all in the ``core_clk`` domain. Their use and
organisation are given below.

==================  ==================  =====  =========  ===========================
Use                 Macro               Count  Level      Organisation
==================  ==================  =====  =========  ===========================
gather table        fakeram_256x64      8      hpe        512 entries of 32 bits,
                                                          two to a word
completion tracker  fakeregfile_128x64  1      hpe        8 contexts x 512 subpages
                                                          x 2 bits
staging buffer      fakeregfile_128x64  32     hpe_mover  128 slots x 512 bits,
                                                          8 lanes of 64 bits
==================  ==================  =====  =========  ===========================

The kit's Liberty for both macros is typical only (218 ps clock to output,
50 ps setup and hold). Their arcs are derated by 10% at every corner, which
gives 240 ps clock to output and 55 ps setup in the slow-corner budgets of
section 6. Figures that rest on these models, timing and power alike, are
estimates.

The kit ships no usable behavioural model for these macros, so the project
writes its own in ``macros/`` and reaches them only through its memory
wrappers. The fakeram_256x64 model reads before it writes and holds its output
between reads. The fakeregfile_128x64 model returns the old data when a word is
read on the edge that writes it. The staging buffer writes whole lanes, so its
write mask is tied to all ones.

5. Size
================================================================================

The planned placed cell counts are given below. Sizes are compared at the
first placement, before the clock tree and hold repair, and the clock and hold
buffers that follow are reported beside them.

=================================  ===========  ===========  ====================
Item                               Base         Final        Measured, base
=================================  ===========  ===========  ====================
``hpe_mover``, each                19,300       21,000       12,557
``hpe_mover``, four placed         77,200       84,000       50,228
``hpe`` own logic                  16,000       16,600       34,178
placed total                       93,200       100,600      84,406
=================================  ===========  ===========  ====================

The measured column counts placed cells, taps included, at the end of
placement in runs P3 and P4 of the run record. The design stays off the
plan at READ_SLOTS of 128, the largest allowed value. The mover keeps a
7-bit record for each read slot and no address, so it is smaller than
planned. The top's own storage is about 4,800 flops, each about two cells
with its enable, so it is about twice the plan. These measured counts are
the corrected sizes. The final revision's mover synthesizes to 14,001 cells
against 12,361 for the base (13% more); it has not been placed.

The totals round to the 93,000 and 101,000 of the requirements. The final
revision adds 100,600 / 93,200 = 1.08, about 8% of placed cells, mostly in the
movers' write paths.

READ_SLOTS (96 to 128, planned 128) moves the size most, because every slot
carries state in flops. It is set after the first synthesis so that
the count comes nearest these figures. Every value in the range keeps the
throughput of section 3.6, as section 3.7 shows.

Each SRAM input needs hold buffers at each corner, up to about five per
input. A mover has 8 x (7 + 1 + 7 + 1 + 64) = 640 macro address, enable and
data inputs, so hold repair can add about 3,200 cells a mover (estimate). This
is why the size is compared before hold repair.

6. Timing budgets
================================================================================

6.1 Limits
--------------------------------------------------------------------------------

Each mode is timed at the slow corner (SS, 0.63 V, 100 C) with maximum RC
and at the fast corner with minimum RC, both with 5% on-chip variation.
The port budgets are input and output delays from the mean clock arrival at
the port registers. The limits and the time left inside the block are given
below.

==================  ==========  ======  ======  ============  ==============
Interface           Clock       Input   Output  Left inside,  Left inside,
                                delay   delay   input         output
==================  ==========  ======  ======  ============  ==============
host request        core_clk    400 ps  450 ps  570 ps        520 ps
AXI4 (``axik_*``)   core_clk    500 ps  500 ps  470 ps        470 ps
AHB-Lite, ``irq``   fabric_clk  1.0 ns  1.1 ns  1,425 ps      1,325 ps
==================  ==========  ======  ======  ============  ==============

The time left inside is the period less the delay outside and the setup
uncertainty (for example 1,000 - 400 - 30 = 570 ps). It carries the port
buffer, the wire to the port register and its setup, or its clock to output
and the wire to the pin. Data ports are registered at the edge, so these
paths hold no logic. The ``core_clk`` skew across the hierarchy is limited to
100 ps.

6.2 Paths to and from the macros
--------------------------------------------------------------------------------

The macro paths are the tightest inside the block. With the 10% derate, a path
from a macro's output to a flop has 1,000 - 30 - 240 = 730 ps, less the flop's
setup, for wire and logic. R4 uses this time for up to about 100 um of wire
from the farthest gather table and the select among nine macros. The mover's
staging read uses it for a lane-local path to the W port register. A path into
a macro has 1,000 - 30 - 55 = 915 ps, less the launching flop's clock to output
(about 90 ps for an RVT flop at the slow corner, estimate).

6.3 Crossings
--------------------------------------------------------------------------------

Paths between ``core_clk`` and ``fabric_clk`` are bounded with
``set_max_delay -ignore_clock_latency`` to one period of the receiving clock,
and their hold checks are removed with ``set_false_path -hold``. The bound is
1.0 ns into ``core_clk`` and 2.5 ns into ``fabric_clk``. It applies to every
synchronizer input and to the held address, data and response bits.

A held bit is used at least two receiving edges after its qualifying request
or acknowledge was first sampled. With both paths bounded to one receiving
period, a held bit always settles before it is used. The asynchronous reset
inputs of the reset synchronizers are bounded the same way. No clock group and
no blanket false path is used.

6.4 Mover port budgets
--------------------------------------------------------------------------------

Each mover port is registered on both sides, so a mover input sees the top's
register clock to output plus the wire across the channel, and a mover output
sees the mirror image. The period is shared between the two levels as below.

======================  =========  =========  ======================================
Mover ports             Outside    Inside     Arithmetic
======================  =========  =========  ======================================
job, done and ``busy``  600 ps     370 ps     60% of the period outside, 1,000 -
                                              600 - 30 = 370 ps inside
``axi_*``               525 ps     445 ps     the top's 500 ps plus 25 ps from the
                                              mover pin to the top pin straight
                                              below it, 1,000 - 525 - 30 = 445 ps
``core_rst_n``          200 ps     770 ps     release register beside the mover
                                              (below), 1,000 - 200 - 30 = 770 ps
                                              for the reset tree
======================  =========  =========  ======================================

The 600 ps outside the mover for the job and done ports covers the top flop's
clock to output (about 90 ps, estimate), the skew across the hierarchy (up to
100 ps) and about 410 ps for buffers and wire from the dispatcher to the
mover's north edge. The 370 ps inside carries one buffer and a short wire to
the port register.

The movers stand on a strip of twelve rows above the south core edge, and
each top pin lies straight below its mover pin. Every AXI4 port has a
buffer of its own in the strip, straight under the pin (section 7.3). The
25 ps covers that buffer and a straight wire of a few micrometres (estimate).

The 200 ps outside on ``core_rst_n`` is 120 + 30 + 50 ps: the release
register's clock to output with its inverter (about 120 ps at the slow
corner), the short wire to the pin (about 30 ps) and 50 ps for skew. The
mover's valid and ready outputs are gated by ``core_rst_n``, which makes a
path from the reset release through the mover to the top. At the mover this
path has 1,000 - 200 - 600 - 30 = 170 ps to ``job_ready`` and ``done_valid``,
which have the 600 ps budget of the job and done ports, and
1,000 - 200 - 525 - 30 = 245 ps to the AXI4 valid and ready outputs. The
170 ps path is the tightest port path of the mover, and the mover times it as
an ordinary path. The 200 ps input budget holds only if the top drives each
mover's reset from a release register beside the mover's north edge, rather
than from one synchronizer across the die.

At the top the same arcs carry no clocked event. The release register falls
only by its asynchronous clear, and in the cycle after it rises every
register behind the mover's output gates still holds its reset value of 0,
so a clock edge never changes a valid or ready output through the reset pin.
The top therefore declares the paths from ``core_clk`` through each mover's
``core_rst_n`` to those eight outputs false. Both facts are proved on each
revision by ``scripts/release_proof.sh``. The assertion, which starts at the
``core_rst_n`` port, keeps its bound of one period.

Flat timing of the placed hierarchy can show hold inside a block a few
picoseconds worse than the block alone, so the mover closes hold with at least
6 ps of margin.

7. Floorplan and power
================================================================================

7.1 Outline and pins
--------------------------------------------------------------------------------

The outline is about 3.5:1. The pins are placed by interface as below.

==========================================  =====  ===============================
Pins                                        Edge   Reason
==========================================  =====  ===============================
``host_req_*``, ``host_fwd_*``              west   the transaction layer adjoins
``axi0_*`` to ``axi3_*``                    south  the fabric switch is mid-die
``ahb_h*``, ``irq``, clocks and resets      north  ``core_clk`` at the middle
``scan_en``, ``scan_in``, ``scan_out``      east
==========================================  =====  ===============================

The mover has its ``axi_*`` pins on its south edge and its job, done, busy,
clock, reset and scan pins on its north edge, facing the dispatcher. The data
pins of lane k (bits 64k+63 to 64k of ``axi_rdata`` and ``axi_wdata``) lie
together on the south edge, below that lane's macro.

7.2 Mover
--------------------------------------------------------------------------------

The mover's width is set by its south edge, which carries 1,139 AXI4 pins
(49 AR, 523 R, 45 AW, 515 W and 7 B). At two M5 tracks a pin (0.096 um) they
need 1,139 x 0.096 = 109 um, so the mover is about 116 um wide with its core
margins and the ends of the pin row.

The height follows from the cell area at 55% utilization with the final
logic. Utilization here is standard-cell area at the start of placement, scan
flops and taps included, over the core area not covered by macros and their
halos. A scan flop (SDFHx1) is 1.35 x 0.27 = 0.36 um2 and a two-input NAND
0.09 um2. With about a quarter of the cells as flops, a cell averages about
0.16 um2 (estimate).

.. code-block:: text

   cells            21,000 x 0.16 um2                  = 3,360 um2
   with taps        about 1%                           = 3,400 um2
   free core        3,400 / 0.55                       = 6,180 um2
   macros + halo    8 x (8.36 + 2) x (33.6 + 2) um     = 2,950 um2
   mover core                                          = 9,130 um2
   height           9,130 / 116 um                     = 79 um

The estimate gives a mover of about 116 um by 79 um (292 rows of 0.27 um). The
floorplan script takes the cell area from the synthesized netlist instead,
and its run record gives the outline. The base revision then starts at
19,300 / 21,000 x 55% = 50.5%, near 51%.

The eight staging macros stand upright (R0 and MY) in four facing pairs, with
their M4 pin edges facing each other across a pin channel. Each lane sits
above its group of pins, so the 512-bit paths stay within their lanes. The
R and W port registers sit between the macros and the south edge.

7.3 Top and die
--------------------------------------------------------------------------------

The four movers stand in a row over a strip of port buffers on the south
edge, with channels of at most 12 um between them. Each mover's AXI pins lie
straight above the top's ``axiK_*`` pins, which the pin script places from
the mover's abstract. Each of the 4,556 south ports has a BUFx2 in the strip
under its pin, in one of its twelve rows in turn, so that buffers of
neighbouring pins (0.096 um apart) never meet. A mover's 1,139 buffers
take 22% of the strip's rows under it, and the rest is left to the hold
cells of the AXI4 inputs and to the wires between the pins and the
buffers.

The top band above the movers holds the nine macros of the redirect's select
stage. The eight gather tables stand upright (R0 and MY) in four facing pairs
in one row, so that their M4 supply stripes cross the M5 straps. The select
logic sits in the pin channels and below the row, so that no macro pin is
more than about 100 um from it. The tracker sits next to the redirect and the
host pins at the west end. The dispatcher and in-flight table sit above the
movers' job ports, and the AHB-Lite slave under its pins.

The die is as wide as the row of movers, and its height follows from the
aspect ratio. The band takes the height above the movers, which must hold at
least the gather row.

.. code-block:: text

   gather row       8 x 16.72 um + 4 pin channels of about 9 um   = 170 um
   band, least      42.0 um tables + 2 um halo + about 8 um rows  = 52 um
   core width       4 x 116 um + 3 x 12 um                        = 500 um
   core height      500 um / 3.5                                  = 143 um
   band             143 um - 79 um movers                         = 64 um

The estimate above gave a core of about 500 um by 143 um and a band with
12 um to spare over the gather row, for the top's own 16,600 cells. The
built top has about 34,000 cells of its own (section 2), and the band is set
by its wires, not by its cell area (about 4,900 um2, under a fifth of the
band beside the macros). The gather row blocks M2 to M4 over 42 um of the
band's height, so every horizontal wire between the redirect and tracker at
the west end and the dispatcher, in-flight table and AHB-Lite slave at the
east end passes under the row on M2, M4 and M6, or over it on M6 alone.
Counted on a placed database, 1,100 to 1,225 nets cross each vertical cut
through the row. With 26 um of rows under the row (band 69.66 um, channels
4.32 um, 479.5 x 136.9 um) global routing of the clock-tree database
overflowed by 8,059 there (run C3 of the run record). The built outline is
therefore:

.. code-block:: text

   core width       4 x 116.208 um + 3 channels of 10.8 um       = 497.2 um
   port strip       12 rows of 0.27 um + the movers' 1.08 um halo = 4.32 um
   band             42 um row + 41.7 um of rows under it          = 83.7 um
   core height      4.32 um strip + 65.07 um mover + 83.7 um band = 153.1 um
   die              499.0 x 155.2 um (core margins 0.864, 1.08)   = 3.21:1
   die area                                                       = 77,464 um2

The channels stay under 12 um, the outline within about 3.5:1 and under the
goal of 78,000 um2, and the rows under the gather row are 60% taller than
with the 69.66 um band.

7.4 Layers and power grid
--------------------------------------------------------------------------------

The mover routes on M1 to M6 and the top on M1 to M7. The mover's grid has M1
and M2 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7
straps over the whole die, joined to the movers' M6 pins and to the top's
M5 and M6 grid, and its supply pins are on M7. Every macro is joined from M5
to its M4 pins.

7.5 Static IR drop
--------------------------------------------------------------------------------

The static drop limit of 3% per rail is shared between the levels, because
their drops add. A mover has 1.0% and the top 2.0%. Sign-off adds the
requirements' macro power to the kit's Liberty power, and the grids are sized
for the sum. The macro power is estimated below at 1 GHz with every macro
clock running.

===========  ==================  =====  =======  ============  =======  ===========
Use          Macro               Count  Liberty  Added by the  Per      Total
                                        power    requirements  macro
===========  ==================  =====  =======  ============  =======  ===========
staging      fakeregfile_128x64  8      5.4 mW   1.5 mW        6.9 mW   55.2 mW
                                                                        per mover
tracker      fakeregfile_128x64  1      5.4 mW   1.5 mW        6.9 mW   6.9 mW
gather       fakeram_256x64      8      2.7 mW   2.0 mW        4.7 mW   37.6 mW
===========  ==================  =====  =======  ============  =======  ===========

The Liberty figures come from an energy of 2.69 pJ a cycle on each clock
pin, with two clock pins on the register file and one on the RAM. Counting
both, a mover's macros draw about 55 mW rather than the 12 mW of the added
figures alone, so the judged drop is conservative.

7.6 Cell mix and idle power
--------------------------------------------------------------------------------

Cells come from the RVT, LVT and SLVT libraries. RVT is always among them,
because the port drivers of the limits are RVT cells. SLVT cells stay at or
under 28% of all cells.

Idle standard-cell power, with no context active and no request, must stay at
or under 15% of the standard-cell power of a sustained copy. Migrations run
minutes apart and the card has a fixed idle budget. In idle the root gates of
section 2.2 are closed, so only the clock trunk up to the gates and the
free-running registers toggle.

7.7 Clock tree of the top
--------------------------------------------------------------------------------

The top's clock tree has one trunk from the ``core_clk`` pin for every
register, and the gates of section 2.2 stand at its leaves. The redirect
and dispatcher gates, which clock about 3,500 and 800 registers across the
whole band, are cloned into groups of at most 120 registers, each clone
beside its group and on the group's own enable and test enable. Each
mover's gate stands under the clock pin on a root buffer of its own and
drives a trunk of repeaters to its mover's pin. The built tree is then
balanced group by group (clone, free-running leaf) to one target arrival.

The target follows from the movers. A mover's registers follow its pin by
165 ps at the slow corner, the latency that its port budgets assume, so the
pin must lead the top's registers by as much. The far movers' pins are
about 270 um from the clock pin, and the earliest they can be clocked is
set by the path below.

.. code-block:: text

   clock pin to the movers' root buffer (BUFx16f)       about 60 ps
   gate (ICGx1) and six trunk repeaters of 40 um        about 300 ps
   earliest far mover pin                               about 360 ps
   top registers, 165 ps later                          about 525 ps

The registers' own groups arrive between about 300 and 500 ps as built, so
the delay that all of them need is put once on the common trunk, and each
group then gets its own delay buffers to the target. The groups are
measured on global-route parasitics at the slow corner, since the placement
estimate misses the tree's own wires beside the gather row, and the run
record gives the built figures (estimates, with the typical-only SRAM
views).

8. Verification
================================================================================

8.1 Models
--------------------------------------------------------------------------------

A Python reference model in ``model/`` gives the visible behaviour of
the Interface Specification at transaction level. It covers the register map
and its ERROR cases, context states, steering, the copy with its commit codes,
resume, and the final data of every line after a sequence of host writes.

The copy protocol is model-checked in Murphi before its RTL is written, at the
smallest size at which requests collide. ``make model`` runs two models outside
CI:

- The message model covers the messages between dispatcher, movers, tracker
  and host writes, with the T_VIS window, round snapshots, recopy rounds, both
  hold rules, the fresh-start delay, stop and resume, and an ERROR response.
  A message that a state does not expect is an error.
- The pipeline model covers the redirect cycle by cycle against the tracker,
  the in-flight table, the commit and its retained window, allocation while a
  request is in R3, the visibility window and ``host_fwd`` stalls, with only
  the stalls and bypasses given in this document.

Both check ownership, data, order and deadlock. Each counterexample becomes a
directed testbench case. The models' sizes and run times, what they leave out,
and each counterexample are recorded in the protocol models document. A
finding that changes the design, and every decision that the models' writer
had to make, is written into the sections above.

8.2 Testbench
--------------------------------------------------------------------------------

The self-checking testbench of ``hpe`` is written from the Interface
Specification by an author other than the RTL's. Its scoreboard checks where
every forwarded request goes, the AXI4 rules at every mover port, and the data
of every line at the end. In every run, each mover must take its read slots in
ring order, and a write beat must carry a version of its own line (the
original data, a host write to it, or zero where the old line was zero at the
fresh START). A read may skip the 16 slots of each zero job issued since its
mover's previous read. Every AHB-Lite access must end within 30 fabric cycles
of its address phase, and two host bubbles must be at least 32 core cycles
apart, where a bubble is a short run of host_req_ready low under a request,
away from a stall of host_fwd_ready and a core reset.

The runs are listed below with what each one covers.

================  ==============================================================
Run               Content
================  ==============================================================
``workload``      collapse of one full context against zero-wait memory, every
                  line checked, ``FIGURE collapse_cycles N`` printed (goal at
                  most 8,300), activity for power
``split``         split with about 40 cycles of read latency, R out of order,
                  random ready backpressure, then a split in which one read a
                  subpage on every mover is held until W has been quiet for
                  8 cycles and the read issued after it returns first, so the
                  writer waits at every slot of its ring while a younger slot
                  fills
``contexts``      all eight contexts, collapse and split mixed, with host
                  traffic
``host_traffic``  random host reads and writes into migrating subpages, writes
                  visible after a random delay up to T_VIS, read latency swept
                  to 90 cycles, copy rate printed per latency
``races``         write on the last write response with ``host_fwd_ready`` low,
                  steady and periodic write streams to one subpage, writes
                  forwarded just before a START, reads over an ERROR commit,
                  writes at every age of the T_VIS window when their subpage
                  is allocated, a recopy round that must wait for such a
                  write to become visible, and the order of recopies and new
                  subpages on each mover under a full-rate copy
``errors``        SLVERR and DECERR on reads and write responses, ERROR commit
                  and steering, resume retrying OLD and ERROR subpages with
                  CTX_STATUS.ERROR kept, a collapse with one failing read
                  in every read slot of every mover, and a collapse with one
                  write error on the first line of a single mover, B in order
                  so that 15 responses of the job follow it, reaching every
                  entry of every mover
``resets``        each reset alone in mid-traffic and both together, at the
                  minimum lengths, from a random state, in each cycle of a
                  crossing, with an access in the first cycle after each reset,
                  a register write cut by a fabric reset, a fabric reset
                  swept in 0.5 ns steps over a gather table read, and a core
                  reset swept in 0.2 ns steps over a register read and over a
                  write to CTX_STATUS, each followed by an access
``registers``     every register, reset values, reserved bits, W1C, legality
                  and sizes, writes refused while a context is not IDLE,
                  ``irq`` with and without its enable, back-to-back accesses
                  with ERROR responses among them, a tracker read right behind
                  a fresh START, tracker readback under host requests at full
                  and half load with at most one bubble in 32 cycles
``latency``       one request a cycle into each of the eight contexts while it
                  copies, also confined to two subpages so that every
                  dispatcher read needs a bubble, 5-cycle latency asserted, at
                  most one bubble in 32 cycles, bubble rate printed
``stop_resume``   stop mid-collapse, host writes to copied and uncopied
                  subpages, resume, then in every context a STOP with each
                  in-flight entry in turn the last one outstanding, which must
                  hold STOPPING until that entry commits, and a STOP in every
                  cycle around the end of a resumed walk with nothing to copy
``zero``          zero collapse jobs without reads, WRITTEN from a host write
                  before allocation and during a zero job, split subpages that
                  commit ZERO next to one with a single nonzero line, a host
                  write turning ZERO into NEW with AW and W stalls, in the
                  final revision a split with one nonzero line in every read
                  slot of every mover, no effect of ZERO_EN and the ZERO
                  flag in the base revision, and in both revisions host
                  writes ahead of the walk while ZERO_EN is cleared and set
                  again, or probed, during a collapse of ZERO subpages
``table_ports``   tracker reads over AHB-Lite during a stall of
                  ``host_fwd_ready`` with hits in R2 to R5, then tracker reads
                  that start to wait at every offset from a dispatcher gather
                  read under host reads every cycle, and a copy under host
                  reads with one free table cycle in 33, where every bubble
                  must follow 29 cycles in which the redirect held the table
================  ==============================================================

The sign-off command runs the testbench on the RTL and on the netlists, and
measures line and branch coverage and the share of mutants caught. A test
that fails stays in and is listed as a miss.

8.3 Project checks
--------------------------------------------------------------------------------

The targets that the sign-off command does not measure are checked by the
project's own scripts. They are listed below.

==========================  ====================================================
Check                       Target
==========================  ====================================================
flat timing                 setup and hold of the whole hierarchy with every
                            level's netlist and parasitics
skew across the hierarchy   ``core_clk`` skew at most 100 ps, mover registers
                            included
utilization                 55% mover start with the final logic, section 7.2
SLVT share                  at most 28% of cells
idle power                  at most 15% of sustained-copy standard-cell power
scan shift simulation       a pattern shifted through each of the 21 chains
four-state reset            no control output unknown after reset (Icarus)
idle clock gates            no root or mover gate passes an edge after the
                            closing delays of section 2.2 (Icarus)
floorplan check             utilization, keep-outs, pin sides, macro
                            orientation, scan chains, routing layers, the
                            port buffer strip under the movers
==========================  ====================================================

8.4 Final revision
--------------------------------------------------------------------------------

The final revision runs the same testbench, with the ``zero`` run exercising
its additions, and must pass sign-off at every level from a clean build with
the base outline and pins frozen.

With ZERO_EN held at 0, the final revision must also be proved sequentially
equivalent to the base revision, level by level. The proof follows the miter
method of "Yosys symbolic model checking and equivalence" (section "Example:
Formal Equivalence Checking") and the temporal induction of "Equivalence
checking with Yosys EQY" (section run_equiv_miter). Both revisions are read as
for synthesis and flattened, the boxed cells are cut out, and both clocks
become free inputs (``clk2fflogic``), so no relation between their edges is
assumed. A level passes when two engines both succeed. ABC proves that the
output of ``miter -equiv`` never rises from the start state (``dprove``), and
``equiv_induct`` proves each pair of matched signals by induction, which
shows that two sides that agree for two cycles do not diverge later.

The proof rests on the assumptions below, each with its reason.

=================  =============================================================
Assumption         Reason
=================  =============================================================
ZERO_EN held at 0  The ZERO_EN flop of the final top
                   (``u_control.u_regs.zero_enable``) is cut from its driver
                   and tied to 0. ZERO_EN resets to 0 and changes only through
                   a CTRL write, so the proof covers software that leaves it
                   clear. CTRL then reads 0 in both revisions. Code 3 takes its
                   final meaning only once ZERO_EN has been set since the core
                   reset, so the held enable also covers tracker words that
                   hold code 3.
``job_zero`` at 0  The input is tied to 0 in the final mover. The top-level
                   proof compares ``job_zero`` at each mover, and the base top
                   drives it to 0, so the final top drives 0 too while ZERO_EN
                   is 0.
``done_zero`` not  The mover output is left out of the mover's comparison. The
compared           base mover ties it to 0, while the final mover reports a job
                   whose lines all read zero whatever ZERO_EN is. The top-level
                   proof takes ``done_zero`` as a free input, so no value of it
                   changes the top with ZERO_EN at 0. No output of the top is
                   left out.
Macros boxed       ``fakeram_256x64`` and ``fakeregfile_128x64`` are cut out.
                   Their inputs are compared, and their read data is a free
                   input shared by both sides. Both revisions place the same
                   macros, and equal input sequences give equal read data. Free
                   read data also covers contents that the real macros cannot
                   hold, so the proof does not depend on what they hold.
Movers boxed       At the top, each ``hpe_mover`` is cut out like a macro, with
                   ``job_zero`` among the compared inputs and ``done_zero``
                   among the free outputs. The mover's proof covers its
                   contents. The ports between the levels are registered, so
                   the two proofs compose.
Clock gate model   The kit's ICG cell is replaced by a model of its function, a
                   latch on ENA or SE while CLK is low followed by an AND gate,
                   so that gated flops keep their enables. Both sides use the
                   same model.
Zero start state   Each flop of both sides starts at 0, including the flops that
                   ``clk2fflogic`` makes of the clock-gate latches. The resets
                   are free inputs from the first cycle, so any reset sequence
                   from that state is covered. A free start value on each side
                   would let the sides differ before any input acts. Other
                   starts in which the matched signals agree for two cycles are
                   covered by the induction.
=================  =============================================================
