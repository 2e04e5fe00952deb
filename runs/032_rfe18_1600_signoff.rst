.. ===========================================================================
.. 032_rfe18_1600_signoff.rst : whole sign-off of release 2.2
.. ===========================================================================

======================================
Run 032: whole sign-off of release 2.2
======================================

``signoff run signoff/rfe18_1600.toml --record`` ran every check in both
modes at SS, TT and FF at commit d27743b, on layout D of run 031 with the
committed views of release 2.2, in about 25 minutes while other runs shared the
machine. It ended in **SIGNOFF OPEN**: every check passed but the four that
``signoff/pending`` lists, which all come from one run of the locked bench,
and the record row was written (commit dd7df20).

::

    SIGNOFF OPEN rfe18_1600 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
                 not applicable: frozen, antenna, levels, faults, record
    goals    power_mw 56.765 (at most 65)
             die_area_um2 23032 (22990 to 23033)
             bench_det_samples_per_cycle 1.9614, loop latency 13, context load 6
    slack    setup 0.006469 ns (func SS); hold 0.010124 ns (FF, both modes); period 0.625 ns
    rebuilt  7 of 7 items passed
    ir       drop/VDD 0.83329 %; drop/VSS 0.81114 %
    bench    15 of 16 runs pass; test=hold: BENCH ERROR at core edge 12152:
             wedge pushed at edge 11952: 0 mark and 0 result strobes

The bench item
==============

Run ``test=hold`` of the locked bench fails at 0.625 ns on the RTL, the
synthesized netlist and the final netlist alike, with seed 1, which sign-off
gives every run. The bench places core edges on even picoseconds and so
runs the core at 624 ps. Its first timed wedge is pushed at core edge
11952, and neither the design nor the locked model finds the address mark
in the 200 edges that follow: the run has 0 mismatches against the model
in its 30,860 cycles, so the expectation of a mark fails, not the
comparison. The servo gate rises at edge 11940 (at 11941 with seed 2), the
search starts an edge later, and the mark is found in every later wedge of
the run. The same run passes with seeds 2 to 5 at 0.625 ns and with seed 1
at 0.61, 0.62, 0.626, 0.63, 0.64 and 0.6667 ns (the bench binary of this
sign-off, run by hand). The failing run stays in, and ``signoff/pending``
lists it with its gate-level runs; mutants and coverage cannot run while a
bench run fails, and are listed too. Release 2.2's RTL is release 2.1's, on
which run 028 ran both at 0.6667 ns (96.7% of mutants caught, 99.2% of
lines and 96.5% of branches covered), and CI runs release 2.1's bench with
mutants and coverage. The cause of the missed mark, which the model shares,
was not found.

Own checks
==========

On layout D, at commit a8327b2 or later:

- clock check: insertion within 1.9 ps of the published rows, every port
  register within 19.8 ps of the mean, AFE input registers +18.3 ps (SS)
  and +12.6 ps (FF) from the mean on average, at least +0.4 and +1.9 ps
  asked;
- Vt check: 25.35% SLVT, under 35%; Vt by unit: every unit within its
  allowance (run 031);
- fences: at most 66.8% full after hold repair; resolution times 447.1 ps
  and 364.5 ps for the ``clk_core`` synchronizers;
- margins by group: ``runs/rfe18_1600_path_groups.rst``;
- macro arrivals: integration notes, section 9.4;
- static drop at all 14 supported bump alignments
  (``make -j7 rfe18_1600_ir_alignments``, 14 sign-off runs of the drop
  group, each passing): 0.76% to 0.87% per rail, the worst 0.86714% on VDD
  at reader b's delay macro with the MY row at 25, 12.5 um on a VSS site
  (integration notes, section 9.5).

The floorplan check (with every pin against release 2.1's abstract), the
route check, the bump-file check, the scan shift through all 16 chains, the
four-state reset simulation, the equivalence proof and the top-level route
trial ran on layout C (commit 2425823) and passed there, the equivalence
proof in 23 s after reset. On D they run in the release run (run 033).
