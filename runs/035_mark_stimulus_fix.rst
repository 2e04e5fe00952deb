.. ===========================================================================
.. 035_mark_stimulus_fix.rst : bench patch of release 2.2.1
.. ===========================================================================

====================================
Run 035: bench patch of release 2.2.1
====================================

The fix of run 034's cause is one bench patch of ``rfe18_1600``,
``rfe18_1600/bench_marks.patch``, applied after release 2.1's patches to the
speed grade's copy of the sources. It changes the copy's ``tb/rfe_tb.sv``
and ``tb/rfe_tb_channel.sv`` only. The model, the ring bus model, the macro
models, the RTL and the bench part of the design file are unchanged, and
releases 1.x to 2.1 keep their released bench.

Patch
=====

- **Placement.** Every field that carries a mark is drawn with full-width
  (linear) symbol edges, at the symbol rate that F sets and without wander.
  Before the field is pushed, the bench takes the sampling point of the
  next interpolator edge from the model's cycle count, NCO phase, reader
  phase and alignment delay (datasheet section 5.4), advances it to the
  mark's middle symbol, and moves each reader's symbols so that the mark is
  sampled at its symbol centres. Both readers move by the same whole number
  of symbols, and never ahead of the newest sample. The test's step, wander
  and edges return once the field has been drawn. The hold test's
  four-trial phase search is replaced by this placement, and its check on
  the alignment field stays.
- **Stimulus check.** Each marked field is recorded with its symbols. At
  every interpolator edge the sampling point of each mark sample is taken
  in the channel's symbols, and all 32 samples of a mark (16 symbols, two
  readers) must lie within 0.1 symbol of a symbol centre. Once the field
  has passed the detector, the model's detector stream is aligned to the
  field by correlation, and every mark sample must lie at least 20 codes
  from zero on its symbol's side (full scale 56). A miss is a bench error
  that names the wedge.
- **Ring phase sweep (review case SR-7).** In ``test=reset_meet`` one low
  phase of ``clk_ring`` is stretched before each of the 200 trials, so that
  ``clk_ring`` rises at one of the phase steps after ``clk_core``. The steps
  are at most an eighth of the core period and even in picoseconds (8 steps
  of 78 ps at 624 ps, 9 of 82 ps at 668 ps). Each kind of trial (core reset
  alone or with the ring reset, read or write first) takes the steps in
  turn, and the test checks every phase reached and, for each kind, that no
  gap exceeds the step. The trial's crossing and reset checks are made at
  every step.
- **Tighter checks.** The workload requires 6 marks and 6 results in its 6
  wedges (before: one mark), and the servo test sends two placed marks with
  detector samples of exactly 0, one that must be found (its ones at zero)
  and one that must not (its zeros at zero).

The patch was reviewed before it was committed (design review, section
11): the first version by one reviewer (cases BR-1 to BR-10), the second
by another (BR-11 to BR-13). The third version answers them. The fourth
stops counting a field's sampling points once a core reset has restarted
the model's cycle count, because the gate-level run of ``test=switch`` on
the final netlist in sign-off (run 036) counted a 33rd point for its
wedge, which a core reset cuts 60 edges after the push. The figures below
are those of the fourth version.

RTL runs
========

The patched bench was built with sign-off's simulator (Verilator, as the
sign-off builds it) from release 2.2's sources, and every run of the design
file was run at seven periods and five seeds (``test=reset_meet`` keeps its
own start and seed 7), 420 runs in all.

========================== ====== ============== =====================
Period ns                  Runs   Result         Smallest mark margin
========================== ====== ============== =====================
0.61, 0.62, 0.625, 0.626,  420    420 BENCH PASS 29 (workload, switch)
0.63, 0.64, 0.6667
========================== ====== ============== =====================

By test, the smallest margins were 30 (hold), 29 (workload), 29 (switch)
and 56 (servo and the search test after it), and the farthest mark sample
lay 0.029, 0.047, 0.034 and 0.000 symbol from its symbol centre. The hold test's alignment
field dipped to 33 of 56 at the least. ``test=reset_meet`` set every
phase step for each kind of trial at every period (widest gap 76 to 82 ps,
the step). All 6 workload wedges found their mark and gave a result in
every run (before the patch, 4 of 6 at 0.625 ns with seed 1). The twelve
runs at 0.625 ns with seed 1, run side by side beside a whole sign-off,
took 21.3 s of wall time added up (7.8 s before the patch, with less on
the machine); ``test=reset_meet`` simulates 52 us where it simulated 50
us before.

The same patch on release 2.1's own sources (``build/rfe18_power``), built
in the same way, passed all 12 runs at 0.6667 ns with seeds 1 to 5 (60
runs, smallest mark margin 29). The RTL of the two releases is the same.

Bad inputs
==========

``make rfe18_1600_bench_case`` builds the patched bench with the simulator
twice: as patched, where ``test=hold`` at 0.625 ns with seed 1 and
``test=reset_meet`` pass, and with ``tests/cases/bench_marks_bad.patch``,
which puts back the old servo-field stimulus and the hold test's phase
search and holds ``clk_ring`` at one phase. Both runs then fail on the new
checks:

::

    BENCH ERROR at core edge 12190: stimulus: wedge 1 of test hold, pushed at core edge 11952:
        32 mark samples seen, farthest from a symbol centre 0.354 symbol
    BENCH ERROR at core edge 12190: stimulus: wedge 1 of test hold, pushed at core edge 11952:
        mark 0 sample 8 lies 3 from zero on its symbol's side, under the margin 20
    BENCH ERROR at core edge 72133: trial kind 0: clk_ring phases leave a gap of 624 ps, more than 78
    bench_marks_bad: failed as it must

Every one of the 11 wedges of the old stimulus fails the centre check
(0.354 symbol), and the first fails the margin too.

In the simulator the old stimulus finds this mark with a margin of 3; in
sign-off's simulator the same wedge missed it (run 034), and the stimulus
check gave -3 there. A copy of the design whose mark search reads a
detector sample of 0 as 0 fails the new servo wedges in the patched bench
(``mark with its ones sent at zero: 0 mark strobes, expected 1``) and
passed ``test=servo`` in the bench before the patch. A copy of the bench
whose placement is moved by a quarter symbol fails the centre check on
every marked field of the hold, workload, switch and servo tests (0.25 to
0.30 symbol), where the margin check alone missed some.

Not run here
============

Gate-level runs, mutants and coverage of the patched bench are sign-off's
(run 036). The bench of the 20-tap configuration (releases 1.x) was not
run, as it is not patched. Two failures of ``test=switch`` that the review
found in the simulator, at 0.8 ns and with a random start at seed 7, are
outside the runs of the design file, occur before and after the patch and
were not examined.
