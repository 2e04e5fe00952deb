.. ===========================================================================
.. 039_release_2_3.rst : release run of release 2.3
.. ===========================================================================

====================================
Run 039: release run of release 2.3
====================================

Commit d0bfec5 was cloned into ``/var/cache/rel23`` with a build folder
that started empty, and ``make release`` ran once and ended in one piece with exit 0 after 151 minutes. Two
configurations ran side by side, release 1.x beside the speed grade and
then rfe18 beside release 2.1's configuration. For about the first 30 minutes the
speed grade's own checks, bad inputs and clock measurement of run 038
shared the machine.

::

    ==== make release_1 (exit 0)
    ==== make rfe18_1600_release (exit 0)
    ==== make rfe18_release (exit 0)
    ==== make rfe18_power_release (exit 0)
    SIGNOFF PASS rfe-release: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS rfe18_1600: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS rfe18: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS rfe18-power: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS layout      (12 of 12 files of runs/layouts.sha256)
    layouts_wrong: failed as it must
    release: exit 0

Each configuration was synthesized, laid out, handed off and signed off
under the release bars (``signoff run ... --release``), and its own checks
and their bad inputs ran on the same layout.

=============================== ========= ========= =========== ==========
Item                            rfe       rfe18     rfe18_power rfe18_1600
=============================== ========= ========= =========== ==========
Sign-off, release bars          PASS, 29  PASS, 29  PASS, 29    PASS, 29
Record within 2% of run 038     18 of 18  18 of 18  18 of 18    18 of 18
Own checks                      pass      pass      pass        pass
Bad inputs failing as they must all       all       all         all
Layout equal to run 038         yes       yes       yes         yes
=============================== ========= ========= =========== ==========

The record check compares every main figure with the row that run 038
wrote. The lock check does not apply in the clone, which has no locked
folder beside it, and passed in the checkout. ``make check_layouts``
compared the DEF, netlist and GDS of all four layouts with
``runs/layouts.sha256``, the sums of run 038's layouts, and ``make
check_layouts_case`` failed on the copy with one wrong digit, as it must.

The margin tables that the own checks regenerate equal the committed ones.
The run took 151 minutes against 101 for run 037, because four
configurations are now laid out and signed off where run 037 signed off one
and rebuilt four layouts. CI (``bash .ci/run``) on a clean clone of
commit 7b127f4 passed in 1,480 s with nothing else running. Its first run,
on commit e9d069d, stopped at the shift simulation, which ran before the
final netlist had been written; commit 7b127f4 adds that dependency.
