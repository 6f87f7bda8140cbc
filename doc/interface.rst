================================================================================
Huge-Page Engine Interface Specification
================================================================================

The huge-page engine (HPE) copies the 512 scattered 4 KiB pages of a context
into one 2 MiB frame (collapse), or copies a 2 MiB frame back out to 512 pages
(split), while host CXL.mem requests keep flowing through it. This document
gives everything that can be seen at the ports and registers of the top level
``hpe`` and of the mover partition ``hpe_mover``. It is written so that a
testbench can be built from it alone.

1. Conventions
================================================================================

Addresses are byte addresses. A line is 64 bytes, a subpage is 4 KiB (64
lines) and a frame is 2 MiB (512 subpages). A line address is ``addr[39:6]``
and a page frame number (PFN) is ``addr[39:12]``.

Every handshake is valid/ready: a transfer happens on a rising clock edge where
both are 1. A valid, once raised, is held with its payload until the transfer.
Edge numbers count rising edges of the port's clock.

The engine has these constants.

======================  =======  ==============================================
Constant                Value    Meaning
======================  =======  ==============================================
``T_VIS``               32       core cycles after a write leaves host_fwd
                                 until it is visible to any mover read
``CONTEXTS``            8        contexts
``ENTRIES``             8        in-flight subpages
``MOVERS``              4        mover partitions
``READ_SLOTS``          128      read slots in each mover (96 to 128)
``RECOPY_LIMIT``        4        recopy rounds before host writes are held
``RECOPY_WAIT``         128      cycles a scheduled recopy may wait before host
                                 writes are held
======================  =======  ==============================================

2. Clocks and resets
================================================================================

The two clocks are asynchronous to each other.

================  ===========  =================================================
Port              Period       Logic
================  ===========  =================================================
``core_clk``      1.0 ns       host request path, tables, tracker, dispatcher,
                               movers, registers
``fabric_clk``    2.5 ns       AHB-Lite slave and ``irq``
================  ===========  =================================================

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. While a reset is asserted, every valid and ready output of its domain
is 0 from the assertion onwards, not only from the next edge, so no transfer
completes on any edge while the reset is asserted. The one exception is
``ahb_hreadyout``, which is 1 (with ``ahb_hresp`` 0) while the fabric reset is
asserted, as AHB-Lite requires of a slave in reset.

A reset ends on the second rising edge of its own clock after the reset input
rises, when the synchronizer releases the logic. The first transfer on a port
of that domain may start on the next edge (the third after the input rises).
An AHB-Lite transfer that starts earlier is not seen by the slave, which
holds ``ahb_hreadyout`` at 1 until its logic leaves reset.

The minimum reset lengths follow from what each reset must clear.

================  ==========================  ================================
Reset             Minimum length              What it must clear
================  ==========================  ================================
``core_rst_n``    16 core_clk cycles and      synchronizer (2), root clock
                  4 fabric_clk cycles         gates (2 edges on each gated
                                              branch), the core side of the
                                              AHB-Lite crossing, and the
                                              fabric side's view of the core
                                              reset (2 fabric stages)
``fabric_rst_n``  8 fabric_clk cycles and     synchronizer (2), request and
                  8 core_clk cycles           acknowledge of the crossing
================  ==========================  ================================

2.1 Core reset alone
--------------------------------------------------------------------------------

``core_rst_n`` resets both sides of the host request interface and of every
AXI4 interface, as the AXI protocol requires of ARESETn. The fabric model and
the host must therefore drop their own outstanding transfers with it. Host
requests that were accepted and not forwarded are dropped. Every context
returns to IDLE, every table entry and tracker word is undefined until it is
loaded again, and every interrupt status bit clears.

An AHB-Lite access in progress when the core reset is asserted ends with an
ERROR response, unless it completes within the 3 fabric_clk cycles that the
fabric side needs to see the core reset through its synchronizer, in which
case it can still end with OKAY and its own read data. Any access started
while the core domain is in reset, or within the synchronizer delay after
release, also ends with ERROR. The core side acts on a crossing request only
after it has seen the request low once after its own reset.

2.2 Fabric reset alone
--------------------------------------------------------------------------------

``fabric_rst_n`` resets the AHB-Lite slave and ``irq``. A crossing request in
flight is dropped. An access the core side had already started completes in
the core domain, and its result is discarded. The handshake returns to idle
before the slave accepts the next transfer. The core state (contexts, tables,
tracker, interrupt status) is unchanged.

3. Top-level ports
================================================================================

The top level ``hpe`` has the ports below. Every data port is registered at
the edge of the block.

3.1 Host request interface (core_clk, west edge)
--------------------------------------------------------------------------------

=======================  ===  =====  ==========================================
Port                     Dir  Width  Description
=======================  ===  =====  ==========================================
``host_req_valid``       in   1      request valid
``host_req_ready``       out  1      request accepted (registered)
``host_req_addr``        in   40     byte address
``host_req_opcode``      in   4      opcode; 8 to 15 are writes, 0 to 7 are
                                     reads and other requests
``host_req_tag``         in   16     tag, returned unchanged
``host_fwd_valid``       out  1      steered request valid
``host_fwd_ready``       in   1      steered request taken
``host_fwd_addr``        out  40     steered byte address
``host_fwd_opcode``      out  4      opcode, unchanged
``host_fwd_tag``         out  16     tag, unchanged
=======================  ===  =====  ==========================================

Requests leave host_fwd in the order they were accepted. A request accepted at
edge n is presented on host_fwd from edge n+4, so the earliest forwarding
transfer is at edge n+5. This latency of 5 cycles holds for every request
except while host_fwd_ready holds the pipeline, and except for a write held
by the recopy bound (5.4).

``host_req_ready`` is a registered output. When host_fwd_ready falls, up to two
requests already in flight are taken into a skid buffer. When a table port is
needed by another user (5.7), host_req_ready is 0 for one cycle, so the bubble
comes before acceptance and no accepted request is delayed by it.

3.2 AXI4 manager interfaces (core_clk, south edge)
--------------------------------------------------------------------------------

Each mover k (0 to 3) has its own AXI4 manager interface, with ports named
``axik_*`` (``axi0_arvalid`` and so on).

=======================  ===  =====  ==========================================
Port                     Dir  Width  Description
=======================  ===  =====  ==========================================
``axik_arvalid``         out  1      read address valid
``axik_arready``         in   1      read address ready
``axik_araddr``          out  40     line address, bits 5:0 zero
``axik_arid``            out  7      read slot
``axik_rvalid``          in   1      read data valid
``axik_rready``          out  1      read data ready
``axik_rdata``           in   512    read data, byte 0 in bits 7:0
``axik_rid``             in   7      read slot
``axik_rresp``           in   2      read response
``axik_awvalid``         out  1      write address valid
``axik_awready``         in   1      write address ready
``axik_awaddr``          out  40     line address, bits 5:0 zero
``axik_awid``            out  3      in-flight entry
``axik_wvalid``          out  1      write data valid
``axik_wready``          in   1      write data ready
``axik_wdata``           out  512    write data
``axik_wlast``           out  1      last beat, equal to wvalid
``axik_bvalid``          in   1      write response valid
``axik_bready``          out  1      write response ready
``axik_bid``             in   3      in-flight entry
``axik_bresp``           in   2      write response
=======================  ===  =====  ==========================================

Every read and write is one 64-byte beat. AxLEN, AxSIZE, AxBURST, AxCACHE,
AxPROT, WSTRB and RLAST are not present, so the interconnect takes their
AXI4 defaults: one beat, the full 64-byte width, INCR, and all strobes set.
Any response other than OKAY (EXOKAY, SLVERR or DECERR) marks the line in
error.

Reads may return in any order across IDs. W is issued in the order of AW, and
a mover offers AW and W in the same cycle, but each channel completes its own
handshake. B responses may return in any order.

3.3 AHB-Lite slave (fabric_clk, north edge)
--------------------------------------------------------------------------------

=======================  ===  =====  ==========================================
Port                     Dir  Width  Description
=======================  ===  =====  ==========================================
``ahb_hsel``             in   1      slave select
``ahb_haddr``            in   16     byte address within the 64 KiB region
``ahb_htrans``           in   2      transfer type
``ahb_hwrite``           in   1      write
``ahb_hsize``            in   3      transfer size; only 2 (word) is accepted
``ahb_hwdata``           in   32     write data
``ahb_hready``           in   1      previous transfer complete
``ahb_hreadyout``        out  1      transfer done
``ahb_hresp``            out  1      ERROR response
``ahb_hrdata``           out  32     read data
``irq``                  out  1      interrupt, level, active high
=======================  ===  =====  ==========================================

A NONSEQ or SEQ transfer with ``ahb_hsel`` and ``ahb_hready`` high starts an
access. Every access crosses to core_clk, so ``ahb_hreadyout`` is low for a
number of cycles that depends on the two clocks (about 6 fabric cycles).
IDLE and BUSY transfers get a zero-wait OKAY. A transfer whose size is not a
word, whose address is not word aligned, or whose address or state is not
allowed by the register map gets the two-cycle ERROR response, and a write that
ends in ERROR changes nothing.

3.4 Scan and test ports (east edge)
--------------------------------------------------------------------------------

=======================  ===  =====  ==========================================
Port                     Dir  Width  Description
=======================  ===  =====  ==========================================
``scan_en``              in   1      shift enable; also the test enable of
                                     every clock gate
``scan_in``              in   21     chain inputs
``scan_out``             out  21     chain outputs
=======================  ===  =====  ==========================================

Chains 4k to 4k+3 run through mover k. Chains 16 to 19 hold the top's core_clk
flops and chain 20 its fabric_clk flops. In the shift mode both resets are
held inactive and both clocks run at 100 MHz. scan_en is 0 in functional
operation.

4. Register map
================================================================================

Every register is 32 bits wide and taken by word accesses only. Addresses not
listed here answer with ERROR. Every register resets to 0 with the core reset,
so ZERO_EN is 0 after reset and every context is IDLE.

=================  ===================  ====  ================================
Address            Register             Type  Description
=================  ===================  ====  ================================
0x0000             ``CTRL``             RW    bit 0 ZERO_EN (final revision)
0x0004             ``IRQ_STATUS``       W1C   bit k: context k reached DONE
                                              or STOPPED
0x0008             ``IRQ_ENABLE``       RW    bit k: interrupt enable
0x000C             ``ACTIVE``           RO    bit k: context k is not IDLE
0x0100 + 0x20*k    ``CTX_CMD``          WO    context command
0x0104 + 0x20*k    ``CTX_MODE``         RW    bit 0: 0 collapse, 1 split
0x0108 + 0x20*k    ``CTX_HOST_BASE``    RW    bits 18:0: host addr[39:21]
0x010C + 0x20*k    ``CTX_FRAME_BASE``   RW    bits 18:0: frame addr[39:21]
0x0110 + 0x20*k    ``CTX_STATUS``       RO    context state and counts
0x1000 + 0x800*k   gather table k       RW    512 entries, 4 bytes each
0x5000 + 0x80*k    tracker k            RO    32 words of 16 subpage codes
=================  ===================  ====  ================================

In the base revision ``CTRL`` reads 0 and ignores writes. Reserved bits read
0 and ignore writes. ``CTX_CMD`` reads 0. A write to a read-only register
(``ACTIVE``, ``CTX_STATUS``, the tracker) ends with ERROR.

4.1 Context registers
--------------------------------------------------------------------------------

``CTX_MODE``, ``CTX_HOST_BASE`` and ``CTX_FRAME_BASE`` can be written only
while the context is IDLE. A write in any other state ends with ERROR. They
can be read in every state.

``CTX_CMD`` takes a command in bits 1:0.

=====  ==========  ===================  =====================================
Code   Command     Allowed in           Result
=====  ==========  ===================  =====================================
1      START       IDLE                 fresh start: tracker cleared, ACTIVE
1      START       STOPPED, DONE        resume: tracker kept, ACTIVE
2      STOP        ACTIVE               STOPPING, then STOPPED
3      RELEASE     STOPPED, DONE        IDLE
=====  ==========  ===================  =====================================

A command in any other state, and code 0, end with ERROR and change nothing.

``CTX_STATUS`` has these fields.

=======  ==========  ==========================================================
Bits     Field       Description
=======  ==========  ==========================================================
2:0      STATE       0 IDLE, 1 ACTIVE, 2 STOPPING, 3 STOPPED, 4 DONE
8        ERROR       a subpage of this context committed ERROR since the last
                     fresh START
25:16    FINISHED    subpages committed NEW or ZERO since the last fresh START
                     (0 to 512); an ERROR commit does not count, so a subpage
                     retried after a resume counts once
=======  ==========  ==========================================================

4.2 Gather table
--------------------------------------------------------------------------------

Entry i of context k is at 0x1000 + 0x800*k + 4*i.

=======  ==========  ==========================================================
Bits     Field       Description
=======  ==========  ==========================================================
27:0     PFN         page frame number, addr[39:12]
30       ZERO        final revision: the old page is known to be all zero
31       VALID       the subpage takes part in the migration
=======  ==========  ==========================================================

Bits 29:28 are stored and have no effect. Every bit written is stored and read
back in both revisions. The table can be read and written only while its
context is IDLE, and any access in another state ends with ERROR. A table
holds undefined data after a core reset until it is written.

4.3 Tracker
--------------------------------------------------------------------------------

Word j of context k (0x5000 + 0x80*k + 4*j) holds the codes of subpages 16j
to 16j+15, subpage 16j+n in bits 2n+1:2n. The tracker can be read in every
state. A write ends with ERROR.

=====  ==========  ============================================================
Code   Name        Meaning
=====  ==========  ============================================================
0      OLD         not copied; host requests go to the old page
1      NEW         copied; host requests go to the new page
2      ERROR       the copy failed; host requests go to the old page
3      ZERO        final revision, split: copied, and every line was zero;
                   host requests go to the new page
3      WRITTEN     final revision, collapse: not copied, and written by the
                   host since the START; host requests go to the old page
=====  ==========  ============================================================

5. Operation
================================================================================

5.1 Loading and starting a context
--------------------------------------------------------------------------------

While a context is IDLE, its mode, host base, frame base and gather table are
written over AHB-Lite, and its host requests pass through unchanged. A START
from IDLE is a fresh start: it clears the context's 512 tracker codes to OLD
and sets FINISHED to 0. Steering starts in the cycle the START takes effect,
and every subpage is taken as OLD until the clear is done.

A fresh start's first subpage is allocated only once the tracker is cleared
and every host write that was accepted before the START and had already been
matched against the contexts (in R2 to R5) has left host_fwd and then T_VIS
cycles have passed. Such writes were forwarded without a context, so the copy
could not otherwise see them. With no host write in flight at the START, the
first allocation comes 19 cycles after the START, the 16-word tracker clear
and its registers. The wait covers every write that matched no context, not
only writes to the starting context's host range, so a start under heavy
write traffic can wait up to about T_VIS + 8 cycles longer than it must.

5.2 Steering
--------------------------------------------------------------------------------

A request hits context k when k is not IDLE and ``addr[39:21]`` equals its
host base. Subpage i is ``addr[20:12]``. A request that hits no context passes
through unchanged. When two contexts that are not IDLE have the same host
base, the lowest-numbered one steers. For a hit, the old and new pages are:

=========  ===========================  =======================================
Mode       Old page                     New page
=========  ===========================  =======================================
collapse   gather entry i PFN           frame base * 512 + i
split      frame base * 512 + i         gather entry i PFN
=========  ===========================  =======================================

The forwarded address is ``{page, addr[11:0]}``. The page is chosen as
follows, in this order:

1. A subpage whose gather entry has VALID 0 passes through unchanged.
2. A subpage that is in flight, or whose in-flight entry committed within the
   last cycles (5.4), goes to the old page while in flight, and by the code
   that the entry committed after that.
3. Otherwise the tracker code decides: OLD, ERROR and WRITTEN to the old page,
   NEW and ZERO to the new page. Code 3 is ZERO in a split context and WRITTEN
   in a collapse context. While a fresh start clears the tracker, every subpage
   is OLD.

5.3 Copying
--------------------------------------------------------------------------------

An ACTIVE context's subpages are visited in order 0 to 511. The dispatcher
serves ACTIVE contexts round-robin, one subpage at a time. A subpage is copied
when its gather entry is VALID and its tracker code is OLD, ERROR or WRITTEN.
Subpages coded NEW or ZERO are skipped, which matters only after a resume.

Each copied subpage takes one in-flight entry and is striped over the four
movers: mover m copies lines 16m to 16m+15 (line bits 5:4 of the subpage
select the mover). Round 1 copies all 64 lines. When a round's last write
response has arrived and no host write marked a line of the subpage during
it, the entry commits: it writes NEW to the tracker, or ERROR if any read or
write of any round had a response other than OKAY.

When the walk has passed subpage 511 and the context has no subpage in flight,
the context goes to DONE and sets its IRQ_STATUS bit.

5.4 Host writes to a subpage in flight
--------------------------------------------------------------------------------

A host write that hits an in-flight subpage marks its line dirty. A write that
hits in the cycle of the round's last write response wins over the commit, so
the subpage is copied again. When a round ends with dirty lines, a recopy
round of just those lines is scheduled. The dirty lines are taken as a
snapshot when the round starts, and lines marked later belong to the next
round.

Host writes are not ordered against mover reads in the memory fabric. A write
is visible to mover reads T_VIS cycles after it leaves host_fwd. The engine
therefore holds the last T_VIS forwarded writes, and:

- a newly allocated entry starts with every line dirty that is among those
  writes or in R3, R4 or R5, so a second round copies those lines again;
- a recopy round starts only once no write of its subpage is among those
  writes or in R5, and a write that reaches R4 as it starts marks the next
  round.

A recopy round that may start is offered to the movers at the next offer,
ahead of every new subpage, and only to the movers that hold a dirty line.

Once the ``RECOPY_LIMIT``-th recopy round starts, or once a scheduled recopy
has waited ``RECOPY_WAIT`` cycles, host writes that hit the subpage are held
in R1 until it commits. Writes already past R1 still mark it, so a subpage
takes at most ``RECOPY_LIMIT`` + 1 recopy rounds. Host reads are never held.
This bounds both the copy and the stall.

After an entry commits, it is kept for the few cycles in which requests that
read the tracker before the commit are still in R3 and R4. Such a request is
steered by the code that the entry committed (NEW, ERROR, or ZERO), never by
the tracker word it read. The tracker write lands one edge after the commit,
and a read on that edge still returns the old code, so the entry stays
visible until the second advancing pipeline edge after the landing edge:
without stalls, in the commit cycle and the three cycles after it.

5.5 Stopping, resuming and releasing
--------------------------------------------------------------------------------

STOP ends new allocations for the context. Its in-flight subpages finish and
commit, and the context then goes to STOPPED and sets its IRQ_STATUS bit. The
redirect keeps steering by the tracker in STOPPING, STOPPED and DONE.

START from STOPPED or DONE resumes the context. The tracker is kept, the walk
restarts from subpage 0, and only subpages coded OLD, ERROR or WRITTEN are
copied, so
host writes to subpages already copied are kept. FINISHED is not cleared on a
resume.

RELEASE from STOPPED or DONE returns the context to IDLE, and its requests
pass through unchanged from then on.

5.6 Interrupt
--------------------------------------------------------------------------------

``irq`` is 1 while any bit of IRQ_STATUS AND IRQ_ENABLE is 1. It is a
fabric_clk register fed by a two-stage synchronizer, so it follows the status
with a delay of up to 3 fabric cycles.

5.7 Shared table ports
--------------------------------------------------------------------------------

Each gather table and the tracker have one read port. The redirect has
priority on them. The dispatcher's prefetch and AHB-Lite reads of the tracker
take a cycle in which the redirect does not need the port. The redirect reads
the tables only on the edge at which a request enters R3, and R3 keeps that
data while host_fwd_ready holds the pipeline, so every held cycle is free for
other users. A user that cannot get such a cycle gets a bubble: host_req_ready
is 0 for one cycle, and every port is free when that empty slot reaches R2 two
cycles later. The conditions for a bubble are given below.

============  ==================================================================
Port          A waiting user gets a bubble when
============  ==================================================================
gather table  it has waited 16 cycles, and the redirect has held the table in
              each of the 29 cycles before the bubble
tracker       it has waited 32 cycles
============  ==================================================================

Any empty slot frees every port, so a user whose wait ends while the empty slot
of an earlier bubble is on its way to R2 is served by that slot and gets no
bubble of its own. Two bubbles are at least 32 cycles apart, however often the
dispatcher wants a word. The longer wait of the tracker lets it share the empty
slot of a gather bubble. The dispatcher asks for a gather word together with
its tracker word, so both can take the empty slot of one bubble, and a redirect
read of the very word that the dispatcher waits for serves the dispatcher as
well. Under host traffic that hits one migrating context every cycle, the host
sees at most one bubble in 32 cycles, both while the context copies and in the
walk over invalid gather entries.

The tracker has one write port, which takes one write a cycle. Marks from R4
(5.8) go first, then the clear of a fresh start, then commits. A commit that
waits keeps its entry in flight, so a host write that hits it meanwhile still
makes it a recopy.

5.8 Zero-subpage handling (final revision)
--------------------------------------------------------------------------------

The final revision adds zero-subpage handling, controlled by CTRL.ZERO_EN. With
ZERO_EN held at 0 the final revision behaves exactly as the base revision.

In a collapse context, a subpage whose gather entry has ZERO set is copied in
round 1 by writing zero to its 64 lines without reading the old page, provided
its tracker code is OLD and none of its lines starts dirty. ZERO states that
the old page is all zero at the START: host writes accepted before the START
are not seen by the engine, so the driver must not set ZERO on a page that
such a write can reach. Recopy rounds always read. A host write that hits such
a subpage before it commits writes code 3 (WRITTEN) to the tracker from R4. A
subpage coded ERROR keeps ERROR. WRITTEN steers like OLD and reads back as 3.
The dispatcher reads the code just before it issues the subpage, and a
WRITTEN subpage is copied with reads.

In a split context, a subpage commits ZERO when every line that every round of
it read was zero. A host write that is steered to a ZERO subpage, including
one steered by a committed entry that is still kept for R4, changes the code
to NEW from R4, because the subpage is no longer all zero.

A collapse context takes the value of ZERO_EN at its fresh START and keeps it
for its whole migration. A resume START and later writes to CTRL do not
change it. The WRITTEN mark and the zero copy of a ZERO subpage are both made
only when that value is 1. The NEW mark of a split ZERO subpage is made
whatever ZERO_EN is. The driver must therefore set ZERO_EN before the fresh
START of a collapse context that uses ZERO. A mark that reaches a tracker word
before the fresh start's clear has reached it writes the whole word, and the
clear then skips that word. A stream of marking writes that keeps the write
port from the clear and the commits for 32 cycles gets one host bubble, as for
the read ports (5.7).

6. Outcomes where requests meet
================================================================================

The outcome is given for every case where two requests can meet on one
address or resource.

=====================================  =========================================
Case                                   Outcome
=====================================  =========================================
host write and mover read of the       the write is recopied: its line is
same line, any order                   dirty until a round that starts after
                                       its T_VIS has copied it
host write in the cycle of the last    the write wins; the subpage is
write response                         recopied
host write forwarded before the START  the first allocation waits for its
of its context                         T_VIS (5.1)
host write to a subpage already NEW    goes to the new page; no copy follows
two host requests to one address       forwarded in acceptance order
AHB-Lite access and redirect on one    the redirect goes first; the access
table port                             waits at most 32 cycles plus one bubble
AHB-Lite write to a table of a         ERROR, nothing written
context that is not IDLE
START, STOP or RELEASE in a state      ERROR, nothing changes
that does not allow it
STOP and the end of its context's      OKAY and STOPPING if the STOP meets
walk in one cycle                      ACTIVE, else ERROR with the context
                                       DONE
commits of two entries in one cycle    both are written, one after the other;
                                       each stays visible to R4 until written
core reset during a copy               every context IDLE; AXI4 and host
                                       transfers dropped on both sides
fabric reset during an access          access dropped; core state kept
W1C of IRQ_STATUS bit k and context k  the bit stays set if the event comes in
reaching DONE or STOPPED               or after the cycle in which the write
                                       acts in the core domain, and is cleared
                                       if it came before; the port does not
                                       show that order
=====================================  =========================================

7. Mover partition ports
================================================================================

``hpe_mover`` is placed four times. Its clock is the top's core_clk behind a
root clock gate, and its reset is the top's synchronized core reset, which is
asserted asynchronously and released on a core_clk edge.

=======================  ===  =====  ==========================================
Port                     Dir  Width  Description
=======================  ===  =====  ==========================================
``core_clk``             in   1      gated core clock
``core_rst_n``           in   1      synchronized core reset, active low
``scan_en``              in   1      shift enable
``scan_in``              in   4      chain inputs
``scan_out``             out  4      chain outputs
``job_valid``            in   1      job offered
``job_ready``            out  1      job queue has room (registered)
``job_entry``            in   3      in-flight entry, used as AWID
``job_src``              in   30     source quarter, addr[39:10]
``job_dst``              in   30     destination quarter, addr[39:10]
``job_mask``             in   16     lines of the quarter to copy
``job_zero``             in   1      write zero lines without reading
``done_valid``           out  1      one-cycle pulse: job finished
``done_entry``           out  3      in-flight entry of the finished job
``done_error``           out  1      a response of the job was not OKAY
``done_zero``            out  1      every line the job read was zero
``busy``                 out  1      job queued or any transfer outstanding
``axi_*``                            the AXI4 manager ports of 3.2, without
                                     the mover number
=======================  ===  =====  ==========================================

A job copies the lines n of its quarter whose mask bit n is 1, from
``{job_src, n, 6'b0}`` to ``{job_dst, n, 6'b0}``. The mover holds two jobs in
its queue and starts the next job's reads in the cycle after the last read of
the current one. With ``job_zero`` set it issues no read and writes zero to
each masked line. ``done_valid`` pulses once for each job, after the write
response of its last line, and never for two jobs in one cycle. A job with
an empty mask is never offered.

Read slots are taken in ring order. A slot is reused only when its line has
left on W, so a mover sustains one line a cycle while read latency stays
under READ_SLOTS cycles. ``busy`` is registered, and is 0 only when the job
queue is empty and no read, write or write response is outstanding.
