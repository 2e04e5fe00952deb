.. ===========================================================================
.. 034_mark_stimulus_cause.rst : cause of the missed mark at 0.625 ns
.. ===========================================================================

================================================
Run 034: cause of the missed mark of test=hold
================================================

Run ``test=hold`` of the locked bench failed at 0.625 ns with seed 1 (run
032): the first timed wedge, pushed at core edge 11952, gave no mark and no
result, in the design and the reference model alike. This run traced the
RTL at 0.625 ns with seeds 1 and 2 and at 0.6667 ns with seed 1, in copies
of release 2.2's bench with print statements added and nothing else
changed, and found the cause in the stimulus. The design follows datasheet
sections 4, 5.4 and 6.1 in every traced cycle.

Sampling phase
==============

The channel of the bench draws flat symbols joined by a linear edge of
``transition`` symbols (0.05 in this part of ``test=hold``), and samples them
at about one sample per symbol (step 0.99805 symbol at F = 128). The
interpolator samples output ``j`` at sample ``2q - 5 + j + theta/32768`` with
``theta = P + PH`` and the fraction truncated to the table row ``mu``
(datasheet section 5.4). The symbol position of that point, taken from the
channel's own sample positions, was printed at every edge. With the bench's
``follow_frequency`` it stays where it is to within the row truncation: from
the last alignment trial to 200 edges after the first timed wedge (edges
11797 to 12160) it was 0.6039 of a symbol in the bench's reference, at
every edge. The channel does not drift, and
the ring transactions do not move the phase.

What moves is the table row. At F = 128 the row steps once in 8 cycles and
runs through all 32 rows in 256 cycles, while the ADC samples slide under
the symbols by the same amount in the other direction. Near row 16 the
output is the mean of two ADC samples that hold neighbouring symbols, so at
every transition of the mark the detector sample lies near zero, and its
sign is a matter of rounding. The mark match compares signs only, and a
sample of 0 reads as 1. The mark 0x0F33 has five transitions.

The rows below are those of ``P`` over the eight edges that carried the
mark to the detector.

=================== ========= ======= ==================================== ======
Case                Push edge Rows    Samples at the mark's transitions     Mark
=================== ========= ======= ==================================== ======
0.625 ns, seed 1    11952     16, 17  -3, 0, 0, 0, 0                       missed
0.625 ns, seed 2    11953     17, 18  +4, -3, +4, -3, +4                   found
0.6667 ns, seed 1   11751     4, 5    none nearer zero than 42             found
=================== ========= ======= ==================================== ======

Seed 2 found its mark only because the residual signs happened to match.
The push edge of the first timed wedge is the first edge with the next hold
at least 200 edges away after a chain of register writes and switches over
the ring, whose 5 ns clock takes more core cycles at 0.625 ns than at 0.6667
ns, so the row at the mark follows from elapsed cycles. The later wedges of
the test are timed against the holds, so their marks come near row 0 or 31
(mark timed to a hold, where ``P`` wraps) or near row 25 (result timed to a
hold, about 52 edges after the mark), and were decided with 26 to 51 to
spare.

The old ``align_channel`` tried four channel offsets, a quarter symbol
apart, in four windows of 56 cycles, one after the other. At seed 1 the
windows dipped to 0, 33, 0 and 44 of 56: the first and third windows ran
through row 16 and the others did not. The choice followed the rows swept
in each window, not the offset.

Other tests
===========

A stimulus check (added by the fix, run 035) was run on the old stimulus in
a copy of the bench: it aligns the model's detector stream to each marked
field and gives the smallest distance from zero, on the symbol's side, over
the mark's 16 samples. Full scale is 56.

======== ============================================ ============================================
Test     0.625 ns, seed 1                             0.6667 ns, seed 1
======== ============================================ ============================================
hold     wedge 1: -3; wedges 2 to 11: 37 to 42         wedges 1 to 11: 26 to 51
workload wedges 1 to 6: -9, 3, -4, 14, 14, 22          wedges 1 to 6: 8, 23, -27, 24, 20, -13
switch   21                                            28
servo    17 fields: 56                                 17 fields: 56
======== ============================================ ============================================

The workload's wedges rest on the same residual signs: its channel has
edges of 0.3 symbol, wander and a running timing loop, and only 4 of its 6
wedges found their mark at 0.625 ns with seed 1 (its check asks for one).
The servo test and the search test after it run at F = 0 with the reader
phase at row 0 and whole-number offsets, so every sample sits on a symbol
centre.

Finding
=======

The cause lies in the stimulus: the bench leaves the interpolator's table
row at each mark to elapsed time, with a channel whose edges are too sharp
for one sample per symbol, and it judges no margin. The design and the
model agree (0 mismatches in every traced run), and both decide each mark
as datasheet section 6.1 says. The rule that follows for a format is given
in section 6.1 and the integration notes, section 10. The fix is in run 035.
