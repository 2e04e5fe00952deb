.. ===========================================================================
.. 037_release_2_2_1.rst : release run of release 2.2.1
.. ===========================================================================

======================================
Run 037: release run of release 2.2.1
======================================

Commit f14492c was cloned into ``/var/cache/rel221`` with a build folder
that started empty, and ``make release`` ran once, with nothing else on the
machine, and ended in one piece with exit 0 after 101 minutes (6,077 s).

::

    release: rfe18_1600_release exit 0, release_layouts_1 exit 0, release_layouts_2 exit 0, check_layouts exit 0

Release 2.2.1
=============

``make rfe18_1600_release`` synthesized release 2.2.1 at 625 ps, laid it
out, wrote its hand-off views, and ran its whole sign-off under the release
bars (``signoff run signoff/rfe18_1600.toml --release``), its own checks
and their bad inputs.

::

    SIGNOFF PASS rfe18_1600: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  record       18 of 18 items passed

The record check found every figure within 2% of the row of run 036. The
lock check does not apply in the clone, which has no locked folder beside
it; it passed in run 036. The layout equals release 2.2's (runs 031 to 033)
byte for byte (DEF ``746be48e``).

Every own check passed on the release layout: floorplan (outline, 64.5%
utilization, every macro, all 225 pins where release 2.1 has them), route,
Vt and Vt by unit, clock (insertion and port spread at SS and FF, the AFE
input registers +16.0 to +19.8 ps from the mean at SS), bump files, fence
fill, synchronizer resolution, scan shift through all 16 chains, the
four-state reset simulation, the margin tables, the equivalence proof and
the hand-off read-backs. Every bad input of the run failed as it must,
release 2.2's and the new bench case among them (37 lines of the log):

::

    bench_marks_bad: failed as it must

Beside release 2.2.1, the layouts of release 1.0, both ECO steps, rfe18
release 2.0 and release 2.1 were rebuilt and ``make check_layouts`` found
all 15 files equal to their sums in ``runs/layouts.sha256``, and its bad
input (a wrong sum) failed as it must. The run took 28 minutes longer than
run 033, most of it in the whole sign-off's mutants and gate-level runs,
which release 2.2 did not reach.
