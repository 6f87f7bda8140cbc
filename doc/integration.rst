================================================================================
Huge-Page Engine Integration Notes
================================================================================

The huge-page engine (HPE) is the page-migration block of the CXL
memory-expander controller. It sits between the host transaction layer and the
memory fabric, steers every host CXL.mem request to the old or the new copy of
its 4 KiB subpage, and copies pages between the two over four AXI4 manager
ports. It is delivered as one hardened macro, ``hpe``, which contains four
placed copies of the hardened mover ``hpe_mover``.

These notes give what the chip must provide and what it receives. The ports,
registers and behaviour are specified in the Huge-Page Engine Interface
Specification, and the design and its budgets in the Huge-Page Engine
Specification. Both are cited by title and section below. Figures marked as
estimates are replaced by measured figures as runs record them.

1. Physical view
================================================================================

The macro is a rectangle of about 3.5:1, about 500 um by 143 um of core
(estimate, Huge-Page Engine Specification, 7.3). It routes on M1 to M7 and has
its supply pins on M7. Its pins are placed by interface as below.

==========================================  =====
Pins                                        Edge
==========================================  =====
``host_req_*``, ``host_fwd_*``              west
``axi0_*`` to ``axi3_*``                    south
``ahb_h*``, ``irq``, clocks and resets      north
``scan_en``, ``scan_in``, ``scan_out``      east
==========================================  =====

The AXI4 pins of mover k lie together on the south edge, straight below
mover k. The transaction layer should adjoin the west edge, and the fabric
switch should be reached from the south edge. The port budgets below assume
this. They are input and output delays outside the macro, from the mean clock
arrival at its port registers, and every data port is registered inside.

==================  ==========  ===========  ============
Interface           Clock       Input delay  Output delay
==================  ==========  ===========  ============
host request        core_clk    400 ps       450 ps
AXI4                core_clk    500 ps       500 ps
AHB-Lite, ``irq``   fabric_clk  1.0 ns       1.1 ns
==================  ==========  ===========  ============

The static IR drop inside the macro is budgeted at 3% per rail from its M7
pins, 1.0% in each mover and 2.0% at the top. The chip's own drop up to those
pins comes on top. The SRAM macros alone draw about 265 mW at 1 GHz with their
clocks running (estimate, Huge-Page Engine Specification, 7.5).

2. Clocks
================================================================================

The macro takes two clocks, which may be asynchronous to each other. They are
given below.

==============  ===========  ===========  =====================================
Clock           Functional   Shift mode   Drives
==============  ===========  ===========  =====================================
``core_clk``    1.0 GHz      100 MHz      host request path, tables, movers,
                                          AXI4 ports
``fabric_clk``  400 MHz      100 MHz      AHB-Lite slave, ``irq``
==============  ===========  ===========  =====================================

``core_clk`` enters at the middle of the north edge. The macro's clock tree is
balanced inside, with the movers' insertion delay included. Its Liberty view
gives the clock latency to the port registers, which the chip's tree must
balance against its own registers on the same interfaces.

The macro stops its idle logic with root clock gates. No clock needs to be
stopped from outside to meet the idle power target.

3. Resets
================================================================================

Both resets are active low. Each may be asserted asynchronously and released
at any time, because the macro synchronizes the release in its domain.
Every valid and ready output of a domain is 0 while its reset is asserted.
The minimum lengths are given below.

==================  ======================================  ====================
Reset               Minimum length                          Must also reset
==================  ======================================  ====================
``core_rst_n``      16 ``core_clk`` cycles and 4            the host side of
                    ``fabric_clk`` cycles                   host requests, every
                                                            AXI4 subordinate
``fabric_rst_n``    8 ``fabric_clk`` cycles and 8           the AHB-Lite manager
                    ``core_clk`` cycles
==================  ======================================  ====================

Both clocks must run for the whole minimum length. The lengths are derived in
the Huge-Page Engine Specification, 2.4.

``core_rst_n`` is the ARESETn of the four AXI4 interfaces. The fabric ports
that face the movers must reset with it and drop their outstanding
transactions, because a response that outlives the reset would be taken for
one of a later copy. The transaction layer must likewise drop its side of the
host request interface. Requests accepted and not yet forwarded when the core
resets are lost (Huge-Page Engine Interface Specification, 2.1).

``fabric_rst_n`` resets the AHB-Lite slave and ``irq`` only. The core state
is kept (Huge-Page Engine Interface Specification, 2.2). The AHB-Lite manager
should reset with it.

In the shift mode both resets must be held inactive.

4. Host request interface
================================================================================

The host request interface is a valid and ready pair on each side, in the
``core_clk`` domain. ``host_req`` takes requests from the transaction layer,
one a cycle, and ``host_fwd`` returns each one steered, with the same opcode
and tag, five cycles after acceptance. Requests leave in acceptance order.
``host_req_ready`` is a registered output and drops for single cycles when a
table port is needed by the engine (at most one cycle in 32 under saturating
traffic). The steering rules are given in Huge-Page Engine Interface
Specification, 5.2.

A request to an address that no active context covers passes through
unchanged. Every host access to a migrating region must pass through the
engine. An access that reaches the old or the new pages by another path is not
seen by the copy and can be lost.

5. AXI4 manager interfaces
================================================================================

5.1 Signals
--------------------------------------------------------------------------------

Each mover has one AXI4 manager port with 40-bit addresses and 512-bit data.
Each transfer is one 64-byte beat. The signals that the ports do not carry
must be tied at the fabric to the values below.

==============  ============  ==================================================
Signal          Value         Meaning
==============  ============  ==================================================
AxLEN           0x00          one beat
AxSIZE          0b110         64 bytes, the full data width
AxBURST         0b01          INCR
AxLOCK          0             normal access
AxCACHE         0b0000        AXI4 default
AxPROT          0b000         AXI4 default
AxQOS           0x0           AXI4 default
AxREGION        0x0           AXI4 default
WSTRB           all ones      every byte written
RLAST           ignored       every read is one beat
==============  ============  ==================================================

ARID is 7 bits and AWID 3 bits. Each mover can have up to READ_SLOTS (128)
reads outstanding, each with a distinct ARID, and several writes outstanding
under one AWID. Reads may return in any order across IDs. Any response other
than OKAY marks the copied subpage as failed, and the engine then keeps the
host on the old page (Huge-Page Engine Interface Specification, 3.2 and 4.3).

5.2 Visibility time
--------------------------------------------------------------------------------

The engine does not wait for forwarded host writes to reach memory. The chip
must guarantee that a host write forwarded on ``host_fwd`` is visible to any
mover read issued T_VIS = 32 ``core_clk`` cycles or more after the cycle in
which the write left ``host_fwd``. A read is issued in the first cycle in
which its ARVALID is 1. This covers the transaction layer, the fabric switch
and the memory controller together. A path slower than 32 cycles can lose a
host write in the copy, and needs the engine rebuilt with a larger T_VIS.

5.3 Throughput
--------------------------------------------------------------------------------

The four movers copy one 64-byte line a cycle each while two bounds hold. Both
are derived in the Huge-Page Engine Specification, 3.6 and 3.7.

===========  ==================================  ==================================
Limit        Bound                               Above the bound
===========  ==================================  ==================================
entries      L_read + L_write under about 100    the copy rate falls in proportion
             ``core_clk`` cycles                 to 128 / (26 + L_read + L_write)
read slots   L_read under READ_SLOTS cycles      a mover waits for a free read slot
===========  ==================================  ==================================

L_read is the latency from an AR handshake to its R beat, and L_write from a
W handshake to its B response, both including the fabric's queueing under
load. A collapse of one 2 MiB frame against zero-wait memory takes about
8,240 cycles (estimate).

6. AHB-Lite slave and interrupt
================================================================================

The AHB-Lite slave decodes a 64 KiB region (``ahb_haddr[15:0]``) and takes
32-bit word accesses only. Each access crosses to ``core_clk``, so each one
has wait states, about 6 ``fabric_clk`` cycles. The register map and the
ERROR cases are given in Huge-Page Engine Interface Specification, 3.3 and 4.
The interconnect must decode the region and drive ``ahb_hsel``, and feed the
bus's ``HREADY`` back on ``ahb_hready``.

``irq`` is a level interrupt, active high, registered on ``fabric_clk``. It is
1 while any context has reached DONE or STOPPED with its interrupt enabled.

7. Scan
================================================================================

The macro has 21 scan chains, each within one clock domain, so no lockup latch
is needed between them. In the shift mode ``scan_en`` is 1, both resets are
held inactive and both clocks run at 100 MHz. ``scan_en`` is also the test
enable of every clock gate, so every flop is clocked while shifting. The
chains are assigned as below.

============  ==============  ===================================================
Chains        Clock           Flops
============  ==============  ===================================================
0 to 15       ``core_clk``    chains 4k to 4k+3 run through mover k
16 to 19      ``core_clk``    the top's core-domain flops
20            ``fabric_clk``  the top's fabric-domain flops
============  ==============  ===================================================

The ASAP7 scan flop has only an inverted output, so data may be inverted along
a chain. The chain lengths and the inversions along each chain are reported by the
scan step of each build.

8. Revisions
================================================================================

Two revisions are delivered in the same outline, with the same pins and
macros, so either can be placed in the same footprint. The base revision has
no zero-subpage handling. The final revision adds it, controlled by
CTRL.ZERO_EN (Huge-Page Engine Interface Specification, 4 and 5.8). With
ZERO_EN at 0 the final revision is proved sequentially equivalent to the base
revision. Software for the base revision therefore runs unchanged on the
final revision.

A driver can find the revision by writing 1 to CTRL.ZERO_EN and reading it
back, because the base revision reads 0. It then writes 0 again unless zero
handling is wanted.

9. Hand-off views
================================================================================

9.1 Contents
--------------------------------------------------------------------------------

Both levels are handed over in each revision. Chip integration places
``hpe``. The views of ``hpe_mover`` are needed for a flat analysis of the
top, because the top's netlist and parasitics stop at the mover's pins, and
the top's SPEF is read with the mover's SPEF once for each of the four
instances (``u_mover0`` to ``u_mover3``). ``make handoff REV=base`` or
``make handoff REV=final`` collects the views of both levels in
``build/handoff-REV/LEVEL/``, with a ``SHA256SUMS`` file over them. Each
level's views are listed below.

==========  ========================  ==============================================
View        Files                     Content
==========  ========================  ==============================================
GDS         ``LEVEL.gds``             final layout with its filler cells, the
                                      top's with the layout of the four movers
LEF         ``LEVEL.lef``             abstract with the outline, signal and supply
                                      pins, and every layer of the level blocked
                                      over the whole outline
Liberty     ``hpe_MODE_CORNER.lib``   timing model of the ports (setup and hold
            ``hpe_mover_CORNER.lib``  at inputs, clock to output and clock tree
                                      latency, and in the mover reset to output),
                                      the top's one for each mode (``func``,
                                      ``shift``) and the mover's one for both
                                      modes, at each corner (``slow``,
                                      ``typical`` and ``fast`` for SS, TT and FF)
netlist     ``LEVEL.v``               gate netlist of the final database
SPEF        ``LEVEL_slow.spef``       parasitics of the level's own nets at SS, TT
            ``LEVEL_typical.spef``    and FF
            ``LEVEL_fast.spef``
SDC         ``LEVEL_func.sdc``        constraints of the functional and the shift
            ``LEVEL_shift.sdc``       mode
==========  ========================  ==============================================

9.2 How the views are made
--------------------------------------------------------------------------------

``make signoff`` builds every level of both revisions to GDS from a clean
checkout, the ECO stage included, and runs the sign-off command and the
project's own scripts on each. It ends with one line for each level, which
gives that level's sign-off verdict and the result of each script. The views
that ``make handoff`` collects are those of that run. The hand-off starts no
flow stage and judges nothing. It stops when a view of the flow is missing or
older than the level's final database.

The GDS is streamed by KLayout from the final DEF. The top's stream takes in
the mover's GDS of the same revision, so the top's file holds the whole macro.
The 41 SRAM macros are empty cells in both files, because the kit has no
layout for them, and chip-level DRC and LVS must treat them as black boxes.

The abstract, netlist, Liberty models and slow-corner parasitics come from the
flow's view step, which loads one corner in each session. With several
corners loaded, every timing model would get the slow corner's clock to
output. The models are written from the level's constraints without their
``set_driving_cell`` lines, because a model counts the input driver into
every arc and the chip adds its own driver again.

A model has no check at an input that its mode holds constant. The top's
models are therefore written once for each handed-over mode, six sessions in
all, and each is read with the SDC of its own mode. The inputs left without a
check are given below.

==========  ==================================================================
Model       Inputs without a check
==========  ==================================================================
``func``    ``scan_en`` and ``scan_in[0]`` to ``scan_in[15]`` (held at 0), and
            the hold of ``core_rst_n`` and ``fabric_rst_n``, whose assertion
            has no hold relation to a clock
``shift``   ``core_rst_n`` and ``fabric_rst_n`` (held at 1)
==========  ==================================================================

The shift models leave ``scan_en`` free. OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1, so with ``scan_en``
held a model would have no check behind the gates, the movers' inputs and
``scan_in[0]`` to ``scan_in[15]`` among them. With ``scan_en`` free the
shift models time the capture paths as well as the shift paths, at the
shift period, and check ``scan_en`` itself.

The mover's models are written in the flow's own mode, which holds no input
of the mover constant and times the paths of both modes, so one model of each
corner serves the top in either mode. The view step ends with
``scripts/view_check.py``, which stops the step when any loaded input of a
model other than a clock lacks a setup and a hold check against its clock,
unless the model's mode holds it constant and another mode checks it.

Parasitics are extracted by OpenRCX, one corner in each session. The kit has
one set of extraction rules, so the three SPEF files of a level hold the same
RC. In the base revision of both levels the typical and fast files equal the
slow one apart from their date line.

The SDC of each mode is written by ``write_sdc`` from ``constraints/LEVEL.sdc``
with that mode selected, so that its clocks, case analysis, exceptions and
port delays appear as plain commands. Port delays are given against the mean
clock arrival at the port registers (``-reference_pin``). No SDC is handed
over for the flow's own mode, which leaves ``scan_en`` free so that shift
paths are repaired.

9.3 Estimates
--------------------------------------------------------------------------------

The kit gives each SRAM macro one typical Liberty view, which every corner
uses with a 10% derate (Huge-Page Engine Specification, 4). The figures that
rest on it are estimates. They are listed below.

================================================  ==============================
Figure                                            Rests on
================================================  ==============================
setup and hold slack of every path to or from a   the macros' typical timing
macro, at both levels and every corner, and the   arcs
closure at SS and FF that each Liberty model
assumes inside its level
macro power, static IR drop and the SRAM power    the macros' typical power
of section 1                                      plus the figures added by the
                                                  requirements
================================================  ==============================

No arc of the Liberty models passes through a macro, because every data port
is registered at the edge. The clock tree latency, the port arcs and the
parasitics therefore do not rest on the SRAM views.

9.4 Conditions of use
--------------------------------------------------------------------------------

The views hold while the chip meets the port budgets of section 1, the clocks
of section 2, the resets of section 3 and the shift settings of section 7. The
SDC of each mode carries the same clocks and budgets.

The abstract blocks M1 to M7 over the whole outline of ``hpe``, so chip
wiring may cross the macro on M8 and above only. Its signal pins are on M4 at
the west and east edges and on M5 at the north and south edges. The supply
pins of each level are given below.

===========  ===========  =====  =================================================
Level        Pins         Layer  Shape
===========  ===========  =====  =================================================
hpe          VDD, VSS     M7     58 straps each, 0.544 um wide at a pitch of
                                 8.64 um, running north to south over the die
hpe_mover    VDD, VSS     M6     straps 0.288 um wide at a pitch of 4.32 um,
                                 running east to west, joined by the top's M7
===========  ===========  =====  =================================================

The chip joins every M7 strap of ``hpe`` from above. The IR-drop budget of
section 1 counts from these pins.
