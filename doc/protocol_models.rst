================================================================================
Huge-Page Engine Protocol Models
================================================================================

The copy protocol of the engine is checked by two Murphi models before the
redirect, tracker and dispatcher RTL is written. The message model covers the
exchange between the dispatcher, the movers, the tracker and host writes. The
pipeline model covers the redirect pipeline cycle by cycle against the
tracker and the in-flight table. A Python reference model gives the visible
outcome of register accesses, host requests and copies for the testbench.

The models are run by ``make model`` outside CI with rumur (Debian package
``rumur``), whose C output is compiled with ``cc -O2 -mcx16``.

1. Message model
================================================================================

1.1 Scope
--------------------------------------------------------------------------------

Each rule of ``proto/copy_messages.m`` is one message or one register update,
and the rule ``tick`` is a core clock edge. The model holds one collapse
context with these parts:

- the context state, its commands (fresh START, STOP, resume) and the
  fresh-start delay;
- the dispatcher walk, the zero flag of subpage 0 and the tracker codes OLD,
  NEW, ERROR and WRITTEN;
- two in-flight entries with their dirty lines, round count, recopy wait
  counter, hold and error bit;
- one mover per line, each with one job slot per entry, a read response that
  can be OKAY or an error, and a write with its response;
- host writes in R2 and R3, in R4 and R5 (steered and marked), and in the
  window of the last T_VIS forwarded writes;
- old and new pages, in which a forwarded write becomes visible at any time
  within T_VIS, writes to one line in order.

Host data alternates between two values on each line, so a lost last write
always leaves a wrong value behind. The new page starts with a third value,
so a line that is never copied is also caught.

1.2 Properties
--------------------------------------------------------------------------------

The model checks the following properties.

=================================  ============================================
Property                           Rule
=================================  ============================================
no host write lost                 a NEW subpage with no write on its way holds
                                   the last steered write of every line
old page holds the last write      the same for a subpage steered to the old page
ownership                          a hit request is never steered to the old
                                   page after one was steered to the new page
recopy rounds bounded              an entry never passes RECOPY_LIMIT + 1
                                   recopy rounds
every entry commits                from every state, a state with no entry in
                                   flight can be reached (rumur liveness)
unexpected message                 a job to a busy mover slot, or a write
                                   response to an entry that is not copying,
                                   is an error
=================================  ============================================

2. Pipeline model
================================================================================

2.1 Scope
--------------------------------------------------------------------------------

Each rule of ``proto/redirect_pipeline.m`` is one core cycle, and its
parameters are the inputs of that cycle: a host write leaving R2, host_fwd
ready, the last write response of each entry, and an allocation. Every
decision reads the state before the edge and every update is the state after
it. The model holds one active collapse context with two subpages of two
lines, and these parts:

- R3, R4 and R5, with the tracker data sampled on the edge at which a request
  enters R3 and the in-flight compare of R3 registered into R4;
- the tracker, whose write is issued into a register and lands on the next
  edge, so a read sampled on that edge returns the old code;
- two in-flight entries that copy, wait for a recopy, wait for the write port,
  or are retained after their commit;
- one tracker write port, one commit per cycle;
- the window of the last T_VIS forwarded writes;
- a full stall of R3 to R5 while R5 holds a request and host_fwd_ready is 0.

R1 and R2 only delay a request and read no protocol state, so they are left
out. Every request is a write, because reads are steered by the same logic and
mark nothing.

2.2 Properties
--------------------------------------------------------------------------------

A write steered to the old page leaves its line owed until a round reads the
line after the write has left R5 and the window. The model checks the
following properties.

=====================================  ========================================
Property                               Rule
=====================================  ========================================
committed subpage owes no line         no line of a committed subpage is owed,
                                       so every write either marked a dirty
                                       line of an uncommitted entry or was
                                       steered to the new page
request after the commit uses the      a request in R4 after the commit of its
committed code                         subpage was issued goes to the new page
tracker and retained entry agree       once the entry is released and the
                                       write has landed, the tracker holds NEW
=====================================  ========================================

3. Decisions
================================================================================

The interface specification leaves the points below open. The models and the
reference model take the choice given here, and the specification should
state it.

===  =========================================================================
No   Decision
===  =========================================================================
1    A newly allocated entry starts with every line dirty that has a host
     write in R3, R4, R5 or the window. R3 must be included, because the
     in-flight compare of a request in R3 in the allocation cycle does not see
     the new entry (5.1 below).
2    A committed entry is retained for 3 cycles in which the pipeline
     advances, from the cycle after its commit is issued to the tracker write
     port. The count stops while host_fwd_ready holds the pipeline (5.2).
3    The tracker is read only on the edge at which a request enters R3, and
     R3 keeps that data while the pipeline is held.
4    A request held in R4 marks and is steered once, in the cycle in which it
     moves to R5.
5    The hold of host writes starts when the RECOPY_LIMIT-th recopy round
     starts, or when a scheduled recopy has waited RECOPY_WAIT cycles. Writes
     already past R1 can still mark, so an entry runs at most RECOPY_LIMIT + 1
     recopy rounds.
6    A write is in the window during the T_VIS cycles after the cycle in which
     it leaves host_fwd, and a read issued after that sees it. The fabric
     keeps host writes to one line in order.
7    The ZERO flag of a gather entry must be true at the START. Host writes
     accepted before the START, including those still in R3 to R5 at the
     START, are not seen by the engine and must not reach a zero-flagged
     page. Without this rule the message model loses such a write.
8    FINISHED counts commits of NEW or ZERO since the last fresh START. An
     ERROR commit does not count, so a subpage retried after a resume counts
     once and FINISHED stays within 512.
9    CTX_STATUS.ERROR is cleared by a fresh START only, so a resume keeps the
     record of an earlier ERROR commit.
10   A write to ACTIVE or CTX_STATUS ends with ERROR, as a write to the
     tracker does. Offsets 0x14 to 0x1C of a context block answer with ERROR.
11   When two non-IDLE contexts have the same host base, the lowest-numbered
     context steers the request.
12   A collapse context takes the value of ZERO_EN at its fresh START and
     keeps it for its whole migration, through resume STARTs and later writes
     to CTRL. The WRITTEN mark and the zero copy of a ZERO subpage are both
     made only when that value is 1. A split subpage commits ZERO only if
     ZERO_EN is 1 at the commit. A host write to a ZERO subpage changes it to
     NEW whatever ZERO_EN is then.
===  =========================================================================

4. Sizes and run times
================================================================================

The models use the sizes below. The message model is cut down to two host
writes and one STOP in each run, because three writes did not finish within
five minutes on two threads.

=============  =========  =====  ========  =====  ============================
Model          Subpages   Lines  Entries   T_VIS  Other
=============  =========  =====  ========  =====  ============================
message        2          2      2         2      RECOPY_LIMIT 1,
                                                  RECOPY_WAIT 2, R4 and R5
                                                  hold 2 writes, 2 host
                                                  writes, 1 STOP
pipeline       2          2      2         2      retention 3 advancing
                                                  cycles, writes unlimited
=============  =========  =====  ========  =====  ============================

The table gives the results of ``make model`` on two threads.

=============  ============  ==============  =========  =========
Model          States        Rules fired     Time       Result
=============  ============  ==============  =========  =========
message        3,581,541     17,510,834      137 s      no error
pipeline       744,001       14,959,770      54 s       no error
=============  ============  ==============  =========  =========

The following are left out of the models:

- the split mode and the ZERO code of a split, which the reference model and
  the testbench cover;
- RELEASE, which only returns the context to pass-through, and a second
  fresh START;
- more than one context, reads, the skid buffer, R1 and R2, and the AHB-Lite
  crossing;
- an error on a write response in the message model, which takes the same
  path as an error on a read;
- the bound on the stall itself, because the model has no fairness on
  host_fwd_ready, and, with two host writes, a run that reaches the
  RECOPY_LIMIT + 1 bound and then tries a further round.

5. Counterexamples
================================================================================

5.1 Allocation while a write is in R3
--------------------------------------------------------------------------------

With the allocation rule as first written (writes in R4, R5 and the window
only), the pipeline model finds this trace:

1. A host write to subpage 0, line 0 enters R3 and reads OLD.
2. The dispatcher allocates subpage 0 in the next cycle, while the write is in
   R3. Its compare found no entry, so it moves to R4 unmarked.
3. The write is steered to the old page by the tracker code, and the round
   ends with no dirty line and commits. The line is owed.

The fix is decision 1. Directed bench test ``alloc_with_write_in_r3``: accept
a write to line 5 of subpage 20 exactly two cycles before the cycle in which
the dispatcher allocates subpage 20, hold host_fwd_ready low for 200 cycles
from then, and check that subpage 20 gets a recopy round of line 5 and that
the new page holds the write after the commit.

5.2 Retention shorter than 3 advancing cycles
--------------------------------------------------------------------------------

With a retention of 2, the pipeline model finds this trace:

1. The commit of subpage 1 is issued to the write port in cycle c, and the
   tracker word is written on the edge at the end of c + 1.
2. A write to subpage 1 enters R3 on that edge and samples the old code OLD.
3. Its R3 compare finds the retained entry, but the entry is released on the
   next edge, so R4 falls back to the tracker data and steers the write to the
   old page after the commit.

The fix is decision 2. Directed bench test ``commit_tracker_race``: for each
offset of 0 to 4 cycles after the last write response of a subpage, accept a
read and a write to that subpage, once with host_fwd_ready high and once with
it low for 3 cycles after acceptance, and check that both go to the new page.

5.3 Rules broken on purpose
--------------------------------------------------------------------------------

Each check was run once on a copy with one rule broken, by ``make
model-broken``, which edits copies under ``build/model/broken`` and fails
unless each ends in a counterexample. Each one then becomes a bench test.

==========================  ========================  ================================
Broken rule                 Counterexample            Bench test
==========================  ========================  ================================
a recopy round starts       write to line 0 marks     ``recopy_after_window``: write
while a snapshot line is    the zero job dirty, is    to an in-flight line in the
in the window               forwarded, the recopy     last cycles of round 1, check
                            reads before it is        that no read of that line is
                            visible, and NEW is       issued within T_VIS of the
                            committed without it      write leaving host_fwd
no fresh-start delay        write accepted while      ``start_with_write_in_flight``:
                            IDLE is forwarded, the    write to subpage 0 accepted one
                            START allocates at once,  cycle before START, check that
                            and the read misses it    the first AR comes T_VIS after
                                                      it leaves host_fwd
zero job issued with a      write after the START     ``zero_write_before_alloc``:
dirty line or a code        marks WRITTEN, the zero   final revision, write to a
other than OLD              job writes zero and       zero-flagged subpage before it
                            commits                   is allocated, check that its
                                                      lines are read
no WRITTEN mark from R4     same trace as above,      ``zero_write_readback``: the
                            with the code left OLD    same write, then the tracker
                                                      reads 3 until the commit
held entry never starts     liveness "every entry     ``steady_write_stream``: write
its recopy                  commits" fails once a     line 0 of an in-flight subpage
                            scheduled recopy has      every 20 cycles for 2,000
                            waited RECOPY_WAIT        cycles, check that it commits
                                                      and that a STOP then ends in
                                                      STOPPED
recopy start in the         write marks line 1, the   covered by
pipeline ignores the        round starts while it is  ``recopy_after_window``
window                      in R5, and commits
allocation ignores R3       5.1                       ``alloc_with_write_in_r3``
retention of 2              5.2                       ``commit_tracker_race``
==========================  ========================  ================================

6. Reference model
================================================================================

``model/hpe_model.py`` models the register map and its ERROR cases, context
commands, steering, the copy of subpages striped over four movers, commit
codes, resume, FINISHED and the final data of every line. Host writes are
visible at once, and one call of ``step()`` finishes the current round of
every entry before it allocates, so the model gives outcomes and job contents,
not timing. The hold of host writes after RECOPY_LIMIT rounds is not modelled,
because it delays writes without changing their outcome.
``tests/test_model.py`` runs it under pytest in CI.
