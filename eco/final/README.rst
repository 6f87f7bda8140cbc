================================================================================
Final Revision Patches
================================================================================

The final revision adds zero-subpage handling to the base RTL behind the
ZERO_EN bit of CTRL. It is delivered as the patches in this folder, which make
applies in name order with ``patch -p1`` to a copy of ``rtl/``, so the base
RTL is never edited for it. With the enable held off, the patched RTL must be
sequentially equivalent to the base, which ``scripts/equiv_final.sh`` proves
level by level.

The patches are listed below in the order they are applied.

=========================  =================  =================================
Patch                      Files              Change
=========================  =================  =================================
``10-mover-zero.patch``    ``hpe_mover*.sv``  zero jobs write zero lines without
                                              a read, and ``done_zero`` reports
                                              a job whose lines all read zero
``20-top-zero.patch``      ``hpe.sv`` and     the CTRL.ZERO_EN register, zero
                           the top's units    jobs for OLD collapse subpages
                                              flagged ZERO, WRITTEN and NEW
                                              marks from R4 ahead of the clear
                                              and commits, and ZERO commits of
                                              split subpages that read all zero
=========================  =================  =================================

The patched RTL is read by Yosys for synthesis and the proof, by Verilator
for lint and the testbench, and by Icarus for the four-state reset check, so
it keeps to constructs that all three read alike. Icarus cannot take a
variable index into more than one dimension of a packed array, for example,
so such flags are held in a flat vector indexed by the concatenated indexes.

A patch is regenerated from trees and never edited by hand. The earlier
patches are applied to one copy of ``rtl/`` and ``tb/``, the patch itself is
applied to a second copy and the change is made there, and the patch is
rewritten as ``diff -ru a b`` of the two copies, with the time stamps taken
off the file header lines and the banner kept. A changed patch must pass
``make reset-check REV=final``, ``scripts/equiv_final.sh`` at both levels and
the final revision's testbench.
