.. ===========================================================================
.. 025_rfe18_closure.rst : rfe18 with its die area and hand-off views
.. ===========================================================================

=====================================================
Run 025: rfe18 with its die area and hand-off views
=====================================================

The locked limits of rfe18 now bound its die area at 22,990 to 23,033 um2
(review case DV-7). This run repeats the whole sign-off with that goal,
builds the derivative's hand-off views in folders of its own (DV-10), and
moves its clock insertion into the integration notes (DV-9). The layout is
that of run 020, rebuilt on an empty build folder at commit c1ef51a. The
release 1.x layouts were rebuilt beside it and equal their sums
(``make check_layouts``, 9 of 9).

Whole sign-off
==============

``signoff run signoff/rfe18.toml --record`` ran every check in both modes
at SS, TT and FF at commit d2e5a24 (16 minutes, beside other runs). It
ended in **SIGNOFF PASS**, with the rebuilt check of the committed views of
rfe18 as the 29th check. The figures that it wrote into ``runs/signoff.csv``
equal those of runs 022 and 024, so the committed row stands.

::

    SIGNOFF PASS rfe18: 29 passed; not applicable: frozen, antenna, levels, faults, record
    goals    die_area_um2/min 23032 (at least 22990)
             die_area_um2/max 23032 (at most 23033)
             bench_det_samples_per_cycle 1.9612 (at least 1.96)
             bench_timing_loop_latency_cycles 13 (at most 14)
             bench_context_load_latency_cycles 6 (at most 8)
    rebuilt  7 of 7 items passed
    slack    setup/func/SS 0.020022 ns; hold/func/FF 0.007247 ns
    ir       drop/VDD 1.2731 %; drop/VSS 1.5566 %
    figures  die_area_um2=23032.49256 die_width_um=191.268 die_height_um=120.42

The report prints the die area rounded to 23,032 um2, and its figure is
23,032.49 um2, inside the goal. The margins equal those of run 024: setup
+20.0 ps at SS and hold +7.2 ps at FF, on the paths of
``runs/rfe18_path_groups.rst``. Sign-off's mean clock arrivals are 203.4
and 131.4 ps (``clk_core``) and 90.9 and 58.3 ps (``clk_ring``) at SS and
FF, which the rows of rfe18 in the integration notes, section 2, give to
the picosecond.

Hand-off of rfe18
=================

``make rfe18_handoff`` writes the views into ``build/rfe18/handoff`` from
the base layout's final database, netlist, DEF and GDS, with sign-off's
extraction (``signoff run signoff/rfe18.toml --only parasitics``) as its
``rfe.spef`` and under both timing views. ``make rfe18_views`` copied the
seven text views and the manifest into ``views/rfe18`` at commit 1f64d4a.
Then ``make views_rebuilt`` of release 1.1 passed 7 of 7 and ``make
check_layouts`` 9 of 9, and ``git status`` showed no change in ``views/``,
so the derivative's hand-off wrote nothing of release 1.1. The read-back
figures are in the integration notes, section 1.

::

    rfe_SS.lib       insertion clk_core 197.0 ps, clk_ring 84.5 ps
    rfe_FF.lib       insertion clk_core 128.2 ps, clk_ring 55.0 ps
    rfe_func.sdc     440 port delays, each from a reference register; SS setup 20.02 ps, hold 26.49 ps (open timer, as written)
    rfe.lef          227 pins where the layout has them; VDD 35 and VSS 35 straps on M9; M1 to M9 blocked
    spares: 640 cells, 0 used; setup near a group 20.0 to 79.5 ps, hold 10.9 to 18.7 ps

Two builds of sign-off's extraction on the same layout differ only in the
SPEF's date line, so the SPEF checksum in the manifest is that of the
hand-off build, as for the GDS.

Own checks and bad inputs
=========================

The own checks of rfe18 passed on the same layout: the clock check
against the rows of rfe18 in the integration notes, section 2 (``make
rfe18_check_clock``), and the top-level route trial of its abstract.

::

    PASS insertion   clk_core SS: register mean 203.4 ps, published 203 ps, difference +0.4, limit 5
    PASS insertion   clk_ring SS: register mean 90.9 ps, published 91 ps, difference -0.1, limit 5
    PASS insertion   clk_core FF: register mean 131.4 ps, published 131 ps, difference +0.4, limit 5
    PASS insertion   clk_ring FF: register mean 58.3 ps, published 58 ps, difference +0.3, limit 5
    rfe_top          225 nets routed on M1 to M7 (15454 um, 322 vias) in a 260.39 um by 189.54 um top,
                     28 round the block; no marker, open or wire over the block

``make rfe18_cases`` then ran every own check of rfe18 on its bad input in
34 minutes, and each failed as it must: the moved pin, the route markers,
the SLVT-heavy layout, the clock cases (two of them new: rows of another
configuration that differ, and a configuration that the notes lack), the
moved feed point, the swapped scan inputs, ``det_valid`` out of reset, the
untimed AFE group and the cut margin report, the spare table's five cases,
the five read-back cases, both top-trial cases, and the three equivalence
cases (a gate copy with another enable and one with an inverted enable
refused, an inverted gate found not equivalent in 33 s).

Not run
=======

The bench case for reads across a write-back (DV-15) was not yet in this
run; release 2.0 (run 026) runs it.
