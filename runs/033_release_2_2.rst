.. ===========================================================================
.. 033_release_2_2.rst : release run of release 2.2
.. ===========================================================================

==================================
Run 033: release run of release 2.2
==================================

Commit 1b546fb was cloned into ``/var/cache/rel22`` with a build folder
that started empty, and ``make release`` ran once, with nothing else on the
machine, and ended in one piece with exit 0 after 73 minutes (4,382 s).

::

    release: rfe18_1600_release exit 0, release_layouts_1 exit 0, release_layouts_2 exit 0, check_layouts exit 0

Release 2.2
===========

``make rfe18_1600_release`` synthesized release 2.2 at 625 ps, laid it out,
wrote its hand-off views and ran its whole sign-off (``signoff run
signoff/rfe18_1600.toml``), its own checks and their bad inputs.

::

    SIGNOFF OPEN rfe18_1600 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
                 not applicable: lock, frozen, antenna, levels, faults
    power_mw 56.765, setup 0.006469 ns, hold 0.010124 ns, drop 0.833 %, record 18 of 18 items passed

The layout equals layout D of run 031 byte for byte (DEF ``746be48e``), so
every figure of runs 031 and 032 holds for the release, and the sign-off
figures equal the committed record row. The lock check does not apply in
the clone, which has no locked folder beside it; it passed in run 032. The
four open checks are the rows of ``signoff/pending``, so release 2.2 is not
signed off, and its release bars were not run, since they fail on any open
item.

Every own check passed on the release layout: floorplan (outline,
utilization 64.5%, every macro, all 225 pins on their edges and where
release 2.1 has them, 16 scan chains whole), route (0 router markers), Vt
(25.35% SLVT) and Vt by unit, clock (insertion within 2 ps of the published
rows, port registers, the AFE input registers' offset), bump files, scan
shift through all 16 chains, the four-state reset simulation (300 core and
40 ring checks, none unknown), the margin table, the equivalence proof of
the final netlist (16 s, after reset), the top-level route trial (225 nets,
no marker), fences (at most 66.8%) and the synchronizers' resolution times
(447.1 and 364.5 ps). Each of the 32 bad inputs of release 2.2 failed as it
must: moved_pin (twice, the floorplan check and the LEF read-back),
route cases, vt case, the seven clock cases with the new clock_afe_early,
bumps_moved_point, scan_swap, det_valid_no_reset, afe_untimed, cut_report,
no_spares, the three spare-slack cases, sdc_source, sdc_unresolved,
slow_ff, shift_port_held, lost_flop, top_buried_pin, top_no_obstruction,
copy_polarity, copy_enable, vt_allowance_tight, fence_empty and
sync_short_period.

Earlier releases
================

Beside release 2.2, ``make release_layouts_1`` rebuilt release 1.0 and both
ECO steps, and ``make release_layouts_2`` rebuilt rfe18 release 2.0 and
release 2.1, each from synthesis. ``make check_layouts`` then found all 15
listed files equal to their sums in ``runs/layouts.sha256``: the DEF,
netlist and GDS of release 1.0, the metal step, release 1.1, release 2.0
and, new in this list, release 2.1. The bad input ``layouts_wrong`` failed
as it must. Each of these releases was signed off under the release bars in
its own release run (runs 018, 026 and 029), and their sign-offs, own checks
and bad inputs were not run again here (``make release_signoffs``).

What was not run
================

``make rfe18_1600_ir_alignments`` is not part of the release run; it ran on
the same layout in run 032. ``make rfe18_1600_release_bars`` was not run.
