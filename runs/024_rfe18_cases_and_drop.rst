.. ===========================================================================
.. 024_rfe18_cases_and_drop.rst : rfe18 with the new cases, drop, CI
.. ===========================================================================

================================================================
Run 024: rfe18 with the new bench cases, drop at every alignment
================================================================

Run 022 signed off rfe18 with release 1.1's bench at 18 taps. The bench
patch ``eco/dv_bench.patch`` has since gained the cases that review cases
DV-1, DV-3, DV-13 and DV-14 ask for, in both configurations. This run
repeats the whole sign-off with them, reads the static drop at every
supported bump alignment of the derivative (DV-8), and times CI on clean
clones with the derivative in it (DV-12). The layout is that of run 020,
unchanged, since the stage stamps of ``make rfe18_final`` matched.

Whole sign-off
==============

``signoff run signoff/rfe18.toml --record`` ran every check in both modes
at SS, TT and FF on the sources of commit 42ed283 (11 minutes). It ended in
**SIGNOFF PASS**, and the figures it wrote into ``runs/signoff.csv`` equal
those of run 022, so the committed row stands.

::

    SIGNOFF PASS rfe18: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    bench    12 of 12 runs BENCH PASS
    goals    bench_det_samples_per_cycle 1.9612 (at least 1.96)
             bench_timing_loop_latency_cycles 13 (at most 14)
             bench_context_load_latency_cycles 6 (at most 8)
    coverage lines 99.19 %, 735 of 741; branches 96.486 %, 302 of 313
    mutants  all 96.667 %, 29 of 30; control 100 %, 20 of 20
    slack    setup/func/SS 0.020022 ns; hold/func/FF 0.007247 ns

The new cases print these lines in the bench runs of this sign-off:

::

    hold: switch edges 1 to 9 held once each in switches to data and to servo, 18 loads checked against the gain and offset ports
    ring: read results of entry 17 held across accesses to tap word 6 (ERROR)
    ring: staging of entry 17 shared by tap words 0 and 5 and both readers
    ring: tap word 6 of entry 0 at 0c00 and 0c01 unmapped
    ring: tap word 6 of entry 255 at 0dfe and 0dff unmapped

The same patch passed ``signoff run signoff/rfe_release.toml --only
lock,design,bench,mutants,coverage`` at 20 taps with the same coverage and
mutant figures (tap word 6 mapped, the held read answered BUSY), before it
was merged, and CI runs it again below. Each new case failed on a scratch
RTL that was never committed: the load losing to the hold (DV-1), tap word 6
mapped at 18 taps (DV-3), an unmapped read releasing a held result (DV-13,
which the bench before this case passed) and the staging register cleared
after a half-1 write (DV-14, run at 20 taps only). The ring run grew by 98
ring cycles, 3.8% at 18 taps.

Release 1.1 with the new cases
==============================

``signoff run signoff/rfe_release.toml`` then ran the whole sign-off of
release 1.1's layout of run 017 with the same bench patch at commit af02114
(17 minutes, after ``make eco_release handoff`` had rebuilt the hand-off
views). It ended in **SIGNOFF PASS** with 31 checks, its record item
included, so every recorded figure equals run 017's (setup +15.5 ps, hold
+11.0 ps, goals 1.9612 / 13 / 6). Coverage was 99.19% of lines and 96.49%
of branches, and 29 of 30 mutants and 20 of 20 control mutants were caught.

::

    SIGNOFF PASS rfe-release: 31 passed; not applicable: antenna, levels, faults

Drop at every alignment
=======================

``make -j4 rfe18_ir_alignments`` ran sign-off's ``ir`` check once for each
of the 14 supported alignments, with the derivative's configuration and bump
files, on the layout of run 020 at commit f094292 (34 minutes, each run
about 10 minutes, most of it the build of its own activity bench). Every row
passed, and the integration notes, section 5, give the table. The worst row
is MY with the VSS site at 25, 12.5 um.

=========================== ======== ======== =========
Alignment                   VDD      VSS      Limit
=========================== ======== ======== =========
R0, VDD site at 12.5, 12.5  1.27%    1.56%    3%
MY, VSS site at 25, 12.5    1.76%    1.50%    3%
Best row, worst rail        1.26%    1.30%
=========================== ======== ======== =========

Every peak lies at one of the two delay macros in the west corners, as in
release 1.x. The first attempt ran the 14 alignments one after another and
was stopped after the first one, when each was seen to take 10 minutes. The
target then became one make rule for each alignment.

CI
==

With rfe18 in it, CI ran ``make ci`` serially in 33.5 minutes on commit
3c0d208. The derivative's share, release 1.1's bench and the mutant proof
read no released layout, so ``make ci`` now makes the patched sources and
then runs them (``make ci_side``) beside the release path (``make
ci_release``). The times below are from clean
clones of each commit with ``bash .ci/run``, with other runs on the machine
during the first two.

========= ================================================= ======= ======
Commit    Beside the release path                           Minutes Result
========= ================================================= ======= ======
a5e3f47   rfe18_ci                                          32.0    pass
c22c5e4   rfe18_ci, mutant_proof                            30.8    pass
ef556f5   signoff_ci, rfe18_ci, mutant_proof                23.3    pass
========= ================================================= ======= ======

In the run of c22c5e4 the side part ended after 10 minutes and the release
path after 31, so the release path sets the time. In the last run, with
nothing else on the machine, the side part ended after about 9 minutes.

Not done
========

The die area of rfe18 is still not in its locked limits, so no sign-off has
a die-area goal (DV-7). No bench case reads the two halves of a data entry
across a write-back (DV-15 is stated in the documents only). The hand-off
views, hand-off settings and integration-note clock figures of rfe18 are
left for its closure (DV-9, DV-10).
