.. ===========================================================================
.. 038_release_2_3_signoff.rst : layouts and sign-off of release 2.3
.. ===========================================================================

=================================================
Run 038: layouts and sign-off of release 2.3
=================================================

Release 2.3 arms the write-back of adapted taps for each tap word in the
shared RTL (datasheet, section 7.3). Before the repair, a ring write to one
tap word of the data entry in use cleared the one armed bit of
``rfe_context``, so the switch at the next servo gate wrote back no tap word
at all. The locked bench's ``test=switch`` found it: STATUS read 03840106
and tap words 1 to 6 kept their old values. With one armed and one pending
bit for each tap macro, the test passes in the benches of all four
configurations (48 of 48 design-file runs on the RTL), and fails on the old
RTL.

Bench
=====

The placed servo fields of run 035 (``eco/bench_marks.patch``) now apply
to every configuration. At 0.6667 ns the workload of release 1.x and of
both 1.5 GHz rfe18 configurations printed ``4 marks found, 4 results in 6
wedges`` with the old stimulus, and now finds 6 of 6, which it requires.
``make marks_case`` and its rfe18 twins build each bench with
``tests/cases/bench_marks_bad.patch``, where the workload fails on the
stimulus check (wedge 1 at 0.418 symbol from a centre, margin -11) and on
the count (4 of 6), and ``test=reset_meet`` on the phase coverage.

Layouts
=======

Each configuration was laid out from synthesis with its released scripts.
Every layout keeps the pins of its committed abstract
(``flow/place_keep_pins.tcl``), and every ``rfe.lef`` rebuilt equal to the
committed one. Release 1.x is laid out from its patched sources like the
rfe18 configurations, no longer as metal steps on release 1.0.

Three things were found and mended on the way:

- rfe18's floorplan check read scan chain 7 as broken after 47 flip-flops.
  Timing repair had put a ``CKINVDCx20`` inverter between two flip-flops of
  the chain, and the check's chain trace followed only ``INV`` cells. The
  trace now follows ``CKINV`` too, as the shift simulation's chain table
  already did. The chain shifts (16 of 16 in the shift simulation).
- The speed grade's new layout held 1,987 SLVT cells in the servo unit and 3
  in the ring node, against allowances of 1,800 and 0 (datasheet, section
  9.7). The last repair now swaps a unit's excess SLVT cells to their LVT
  twins, largest slack first, each keeping 10 ps of slack through it
  (``flow/eco_vt.tcl``). 190 swaps left the repair's slack at +10.86 ps,
  and the layout was handed off and signed off again.
- Release 1.x's bad input of the reset simulation still edited
  ``rtl/rfe_eq_decision.sv``, which the layout no longer reads, so the
  check passed it and the case failed. It now edits the patched copy.

The published clock insertions (integration notes, section 2) are those of
the new layouts. Release 1.x's ``clk_ring`` insertion is 18 ps (SS) and
13 ps (FF) later than release 1.1's, which was an ECO of release 1.0's
tree. The others moved by 0.4 to 11.8 ps.

Sign-off
========

Each configuration's whole sign-off ran with ``--record``. All four ended
in **SIGNOFF PASS** with 28 checks passed (lock, frozen, antenna, levels,
faults and the record comparison do not apply in the build folder, and the
lock passes in the checkout).

=============================== ============== ============== ============== ==============
Item                            rfe            rfe18          rfe18_power    rfe18_1600
=============================== ============== ============== ============== ==============
Setup, func, SS                 +15.18 ps      +17.36 ps      +17.42 ps      +12.11 ps
Hold, FF                        +12.36 ps      +10.03 ps      +11.78 ps      +12.02 ps
Power, workload at TT           109.80 mW      101.62 mW      53.63 mW       56.55 mW
Leakage                         1.699 mW       1.542 mW       1.540 mW       1.596 mW
Drop, worse rail                1.77%          1.56%          0.73%          0.76%
Bench runs                      12 of 12       12 of 12       12 of 12       12 of 12
Gate-level items                24 of 24       24 of 24       24 of 24       24 of 24
Coverage, lines and branches    99.19, 96.47%  99.19, 96.47%  99.19, 96.47%  99.19, 96.47%
Mutants, all and control        96.7, 100%     96.7, 100%     96.7, 100%     96.7, 100%
Synthesized cells               49,338         44,920         44,793         46,265
=============================== ============== ============== ============== ==============

The one surviving mutant is that of every earlier release: reader b's
delay-macro read enable held at 1 at the macro pin.

Own checks
==========

The own checks ran on the same layouts (release 1.x: ``make`` with every
own check and ``make cases``; rfe18 and release 2.1's configuration: their
``_checks`` and ``_cases`` targets). Every check passed, and every bad
input failed as it must (release 1.x's include the new
bench case). The figures:

=============================== ============== ============== ==============
Check                           rfe            rfe18          rfe18_power
=============================== ============== ============== ==============
Floorplan, pins in place        225 of 225     225 of 225     225 of 225
Scan chains whole, flip-flops   16, 7,946      16, 7,386      16, 7,386
Router markers                  0              0              0
SLVT share (limit)              21.41% (35)    16.29% (35)    17.23% (21.83)
Port registers, clk_core SS     10.6 ps        11.8 ps        12.5 ps
Scan shift simulation           16 of 16       16 of 16       16 of 16
Reset simulation, unknown       0 of 340       0 of 340       0 of 340
Equivalence to the RTL          proved         proved         proved
Top-level route trial           no marker      no marker      no marker
=============================== ============== ============== ==============

The speed grade's own checks and bad inputs before the Vt swaps passed
apart from the SLVT allowance by unit, which led to the swaps above; after
them the allowance check passes (SLVT 13,955 of 55,044 cells, 25.35%,
every unit within its allowance), as do the floorplan, route and clock
checks (AFE input registers +13.9 to +23.5 ps from the mean at SS). Its
remaining checks and bad inputs then passed on the swapped layout, every
bad input failing as it must. Its macro clock pins lie within 20 ps of
release 2.0's arrivals apart from tap macro 1, 28.6 ps later at SS
(integration notes, section 9.4).

Release 1.x's first ``make cases`` failed one case: the reset simulation's
bad input edited the RTL that the layout no longer reads, so the check
passed it; after the fix above the case failed as it must.

Not run
=======

- The drop at the other 13 bump alignments (``make ir_alignments``) was
  started for release 1.x and stopped after 11 minutes without a result,
  to leave the machine to the release run; the stated alignment is read
  by every sign-off above.
- The views were not compared arc by arc with those of the earlier
  releases.
- ``test=switch`` with a random start at seed 7, outside the design file's
  runs, reports "a context loaded before ENABLE" in release 1.x's and the
  speed grade's benches (at 0.8 ns it passes).
