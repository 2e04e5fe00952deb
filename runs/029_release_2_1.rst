.. ===========================================================================
.. 029_release_2_1.rst : release 2.1 from a clean clone
.. ===========================================================================

=======================================
Run 029: release 2.1 from a clean clone
=======================================

Release 2.1 adds rfe18 release 2.1 (run 028) to release 1.1 and rfe18
release 2.0, both as released. This run cloned commit 84b6e14 into a new
folder whose ``build`` link pointed at an empty folder, and ran ``make
release`` once. The make rebuilt release 1.0, both ECO steps and release
1.1 with its sign-off under the release bars, own checks and bad inputs,
and beside it rfe18 release 2.0 and release 2.1, each from synthesis to its
hand-off views, its sign-off under the release bars, its own checks and
its bad inputs. Once the three had ended, ``make check_layouts`` compared
the released layouts with their sums. The make ended after 117 minutes
with exit 2, because two parts stopped, and both were finished in the same
clone as described below.

::

    SIGNOFF PASS rfe-release: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rfe18-power: 30 passed; not applicable: frozen, antenna, levels, faults
    release: release_1_1 exit 0, rfe18_release exit 2, rfe18_power_release exit 2, check_layouts exit 0
    EXIT 2 after 7024 s

What stopped
============

The sign-off of rfe18 release 2.0 was killed by the kernel's out-of-memory
killer 7 minutes in, after its bench and coverage had passed. The static
drop runs of run 028 (four sign-off runs at a time) were running beside
the release on the same machine, and the three release flows and those
runs together took the memory. ``make rfe18_release`` was started again
alone in the same clone, with the drop runs given the higher kill
priority. Its stages were current, so it ran only the sign-off with the
release bars, ``make rfe18_checks`` and ``make rfe18_cases``, and ended with
exit 0 after 80 minutes.

The bad inputs of release 2.1 stopped at the equivalence case, which must
give the merge of gate copies a copy whose enable is the inverse of its
original's. Its generator only rewired a copy whose enable an inverter
already drove, and release 2.1's netlist has none, so it made no input and
failed. Its make rule also named release 2.0's netlist target, which
started two stray makes of release 2.0's folder during the other make
(they found every stage current and rebuilt nothing). Commit a3e7356 names
release 2.1's netlist, and commit d7bd2dc puts an inverter in front of a
copy's enable where none exists, which leaves release 2.0's case as it
was. The clone was brought to d7bd2dc, and ``make rfe18_power_cases`` ran
every bad input of release 2.1 again. It ended with exit 0 after 13 minutes,
and each of its 32 bad inputs failed as it must, the new polarity case
among them (the merge refused a copy whose enable passes the inserted
inverter), with no stage rebuilt.

Release 1.x and release 2.0
===========================

``make check_layouts`` found the DEF, netlist and GDS of release 1.0, both
ECO steps and rfe18 release 2.0 equal to ``runs/layouts.sha256`` (12 of
12), and its bad input failed it. Release 1.1's sign-off under the release
bars gave the figures of run 017 (setup +15.5 ps, hold +11.0 ps, 109.65
mW), and rfe18 release 2.0's those of run 026 (setup +20.0 ps, hold +7.2
ps, 101.70 mW), each with its record item (18 of 18) and rebuilt views (7
of 7).

Release 2.1
===========

The flow rebuilt the layout of run 028 byte for byte (DEF ``690ab0c8``,
netlist ``22b6e285``, as in ``views/rfe18_power/MANIFEST``). The sign-off
with the release bars passed every check, the power and leakage goals, the
record item and the rebuilt views among them.

::

    goals    power_mw 53.714 (at most 65); leakage_power_mw 1.5518 (at most 1.5593)
    record   18 of 18 items passed
    rebuilt  7 of 7 items passed
    slack    setup/func/SS 0.015414 ns; hold/func/FF 0.010328 ns
    ir       worst rail 0.73357 % at the stated alignment

Its own checks passed as in run 028: floorplan, route, SLVT 18.33% against
21.831%, clock insertion against the notes, the 14 bump files, scan shift
through 16 chains, the four-state reset simulation (300 core and 40 ring
checks), the margin table (equal to the committed one), the equivalence
proof in 26 s, and the top-level route trial. The work tree of the clone
was clean after the run.

Not checked
===========

The release was not repeated in one piece from a clean clone after the two
fixes, so the run above is the release record, with the two parts that
stopped finished in the same clone. The static drop at all 14 alignments
was read in run 028 and not in this run.
