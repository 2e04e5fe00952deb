.. ===========================================================================
.. 026_release_2_0.rst : release 2.0 from a clean clone
.. ===========================================================================

=======================================
Run 026: release 2.0 from a clean clone
=======================================

Release 2.0 holds release 1.1 as released and the derivative rfe18 with
its die-area goal, hand-off views and the bench case of review case DV-15.
This run cloned commit 7b4853d into a new folder whose ``build`` link
pointed at an empty folder, and ran ``make release`` once. The make rebuilt
release 1.0, both ECO steps and release 1.1's hand-off, ran the whole
sign-off of release 1.1 with the release bars, its own checks and each own
check on its bad input. Beside it, ``make rfe18_release`` built rfe18 from
synthesis to its hand-off views, ran its whole sign-off with the release
bars, ``make rfe18_checks`` and ``make rfe18_cases``. The run ended with
exit 0 after 83 minutes, the release 1.1 part after 75, and left the work
tree clean.

::

    SIGNOFF PASS rfe-release: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rfe18: 30 passed; not applicable: frozen, antenna, levels, faults
    release: release_1_1 exit 0, rfe18_release exit 0
    EXIT 0 after 4983 s

Release 1.x
===========

``make check_layouts`` found the DEF, netlist and GDS of release 1.0 and of
both ECO steps equal to ``runs/layouts.sha256`` (9 of 9), and the wrong
sums of its bad input failed it. The rebuilt check passed for the seven
committed views of release 1.1. The figures of the release bars equal those
of run 017: setup +15.5 ps at SS, hold +11.0 ps at FF, 109.65 mW, a drop of
1.77% on the worse rail and a die of 24,943 um2. Its bench now holds the
case of DV-15 at 20 taps, whose lines read:

::

    ring: 000b issued at core edge 23957 reads 006c1601, write-back changed 12 bits of half 0 and 12 of half 1
    ring: reader b tap 0 is -9 before the write-back, 5 after it and 7 from the two reads

rfe18
=====

The flow rebuilt the layout of runs 020 to 025 byte for byte (DEF
``b91588b1``, netlist ``59e76479``, as in ``views/rfe18/MANIFEST``). The
sign-off with the release bars passed every check, the die-area goal and
the record item among them.

::

    goals    die_area_um2/min 23032 (at least 22990)
             die_area_um2/max 23032 (at most 23033)
    record   18 of 18 items passed
    rebuilt  7 of 7 items passed
    slack    setup/func/SS 0.020022 ns; hold/func/FF 0.007247 ns
    ir       drop/VDD 1.2731 %; drop/VSS 1.5566 %
    figures  power_mw=101.70 die_area_um2=23032.49 lines 99.19 %, branches 96.49 %, mutants 96.67 %

The bench case of DV-15 printed these lines in the RTL run at 18 taps.

::

    ring: 000a issued at core edge 22006 reads c460a3f4, tap word 0 of entry 5 before the write-back 00d01efdc460a3f4
    ring: gate registered at core edge 22091, 000b captured at 22095, write-back at 22100 gives 006015ff40f03003
    ring: 000b issued at core edge 22101 reads 006015ff, write-back changed 15 bits of half 0 and 7 of half 1
    ring: reader b tap 0 is -9 before the write-back, -3 after it and -1 from the two reads

The bench runs on the gate-level netlists printed other adapted words, and
each matched the model. Why their adaptation differs from the RTL run was
not looked into.

The own checks of rfe18 passed: floorplan (225 pins on their edges), route
(0 markers, +10.77 ps and +6.81 ps after the flow's last repair), SLVT
21.8%, clock insertion against the notes, the 14 bump files, scan shift
through 16 chains, the four-state reset simulation (300 core and 40 ring
checks), the margin table, the equivalence proof of the final netlist, and
the top-level route trial.

::

    rfe_top          225 nets routed on M1 to M7 (15454 um, 322 vias) in a 260.39 um by 189.54 um top,
                     28 round the block; no marker, open or wire over the block

Each of the 31 cases of ``make rfe18_cases`` ended as it must: 29 bad
inputs failed or were refused, the inverted gate among them found not
equivalent after 46 s, an extra spare flip-flop was listed as a spare, and
the three spares of a scripted fix were marked as used.

CI
==

``bash .ci/run`` on a second clean clone of commit 7b4853d, started after
the release run had ended, passed in 34.4 minutes (2,064 s). Its side part
(release 1.1's bench, ``make rfe18_ci`` with rfe18's hand-off, view
comparison and route trial, and the mutant proof) ended after 26 minutes,
and the release part after 34, while the side's flows shared the same
cores. Run 024 timed 23.3 minutes before rfe18's hand-off joined CI.

Not run or not checked
======================

The run ran the release bars and checks once, so its times include the
two parts sharing the machine's 15 cores. The GDS and SPEF of the hand-off
differ in their checksums from ``views/rfe18/MANIFEST`` by their time
stamps and date line alone. The static drop at the other 13 alignments was
not repeated, and stands from run 024 on the same layout.
