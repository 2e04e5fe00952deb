.. ===========================================================================
.. 008_release.rst : make signoff from a clean clone
.. ===========================================================================

========================================
Run 008: make signoff from a clean clone
========================================

Commit 46cb193 was cloned into an empty folder and ``make signoff`` rebuilt
the block from RTL to GDS, wrote the hand-off views, ran the whole sign-off
in both modes at SS, TT and FF and then the project's own checks, in 14.7
minutes. The final DEF is byte-identical to that of run 007, because the RTL
and the flow are unchanged. The bench is wider than in run 007, since the
impulse and switch tests now catch two mutants that survived before.

    SIGNOFF PASS rfe: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

The lock check was not applicable in the clone, which has no reference copy
of the locked limits beside it to compare with. It passed in run 007, and
the limits have not changed since. The record check compared
all 18 figures with runs/signoff.csv and passed.

============================ ================================================
Check                        Result
============================ ================================================
bench                        pass; figures 1.9612, 13 and 6 cycles
mutants                      pass; 96.7% of all (29 of 30), 100% of control
                             (20 of 20)
slack                        pass; setup +4.77 ps (SS), hold +12.9 ps (FF)
ir                           pass; VDD 1.48%, VSS 2.71%
every other check            pass, as in run 007
============================ ================================================

The own checks that followed all passed::

    PASS scan         16 of 16 chains whole and in one domain, 7914 of 7914
                      scan flip-flops stitched, 0 plain flip-flops
    check_route: PASS
    PASS vt          SLVT 16.3% of cells, limit 35%
    PASS insertion   clk_core SS: register mean 288.9 ps, published 289 ps
    PASS port spread clk_core SS: 150 port registers, 0 beyond 30 ps,
                     worst +13.1 ps
    scan shift: 16 passed, 0 failed
    reset: 300 core and 40 ring checks, 0 with unknown outputs
    Verdict: EQUIVALENT (exit 0)
    sdc_source, sdc_unresolved, slow_ff, moved_pin: failed as they must

One mutant survives: the read enable of reader B's delay macro held at 1.
The macro's read data is used only when the group phase is 3, and that
phase always follows an edge at which the phase was 2 and the read enable
is 1 in both designs. Both designs then read the same address of the same
memory, so the held enable changes the read data only in cycles in which
nothing uses it. An induction proof of a miter of the capture unit against
its mutant (from an all-zero start with every input free, core reset
included) agreed, and a control miter with the read moved to phase 3 was
found different at frame 13. That proof was run outside the project's
build, and its scripts are not part of the project.

============================ ============ ============
Figure                       Run 007      Run 008
============================ ============ ============
Mutants caught, all          93.3%        96.7%
Mutants caught, control      95%          100%
Bench cycles, 12 runs        189,868      201,012
Setup, func SS               +4.77 ps     +4.77 ps
Hold, FF                     +12.9 ps     +12.9 ps
============================ ============ ============
