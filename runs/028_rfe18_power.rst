.. ===========================================================================
.. 028_rfe18_power.rst : rfe18 release 2.1 with macro clock gates
.. ===========================================================================

==================================================
Run 028: rfe18 release 2.1 with macro clock gates
==================================================

Release 2.1 of rfe18 puts each of the 13 macro clock pins behind a clock
gate of its own (datasheet, section 2.4). The RTL change is
``rfe18_power/macro_gates.patch`` on release 2.0's sources, and the layout
is new on rfe18's fixed outline. The first layout, at commit 55377f3, took
each feed one trunk level higher than release 2.0. It closed in the flow
(+12.6 ps setup and +11.6 ps hold after the last repair) and a whole
sign-off on it without the views passed every check but the rebuilt views
and the record, at 53.65 mW. The macros' arrivals on it lay up to 30.3 ps
after those of release 2.0 at SS, against the datasheet's target of 20 ps,
because the feed buffer at the second trunk level drives up to 85 um of
wire to its macro. The feed nets were then given the trunk's rule (commit
c5b0111), which took 0.2 to 3.4 ps off the arrivals at SS. That layout,
built at commit 391b156, is release 2.1 and every figure below is read on
it. The flow repeats it byte for byte (DEF ``690ab0c8``).

Whole sign-off
==============

``signoff run signoff/rfe18_power.toml --record`` ran every check in both
modes at SS, TT and FF at commit 4c8aead, with the committed views of
release 2.1, in 18 minutes. It ended in **SIGNOFF PASS** and wrote the
configuration's row of ``runs/signoff.csv``.

::

    SIGNOFF PASS rfe18-power: 29 passed; not applicable: frozen, antenna, levels, faults, record
    goals    power_mw 53.714 (at most 65)
             leakage_power_mw 1.5518 (at most 1.5593)
             die_area_um2/min 23032 (at least 22990), die_area_um2/max 23032 (at most 23033)
             bench_det_samples_per_cycle 1.9612, loop latency 13, context load 6
    rebuilt  7 of 7 items passed
    slack    setup/func/SS 0.015414 ns; hold/func/FF 0.010328 ns
    ir       drop/VDD 0.60314 %; drop/VSS 0.73357 % at u_capture.u_reader_a.u_delay_memory.u_macro
    mutants  all 96.667 % (29 of 30), control 100 % (20 of 20)

The one surviving mutant holds the read enable of reader b's delay macro
at 1 at the macro's pin, as in release 2.0 (review case DV-19). The read
gate still opens only on the read enable, so the macro reads only in the
cycles in which it read before and during a reset, where the result is
not used. The mutant proof of release 1.x (``make mutant_proof``) was made
on the ungated wrapper and was not repeated on release 2.1's. A mutant
that inverts the chip enable in a gate's enable was drawn and caught.

Power
=====

``make rfe18_power_tables`` wrote ``runs/power_release_2_1.rst`` from this
sign-off (with ``POWER_SIGNOFF_2_1`` set to its folder) and
``runs/power_release_2_0.rst`` from run 026 (run 027). Both tables come
from the same generator. The figures below are taken from them. Every
macro figure rests on the macro views and the limits' added power, and is
an estimate.

============================ ================ ================ ==========
Group or macro, mW at TT     Release 2.0      Release 2.1      Change
============================ ================ ================ ==========
Total                        101.70           53.71            -47.99
Internal                     66.73            18.90            -47.83
Switching                    9.41             9.26             -0.15
Leakage                      1.559            1.552            -0.008
Clock (tree cells)           5.17             5.02             -0.16
Sequential                   9.16             9.13             -0.03
Combinational                9.55             9.70             +0.15
Macro (estimate)             77.81            29.87            -47.95
Delay macro, each (estimate) 11.20            5.20             -6.00
Tap macro, each (estimate)   6.16             2.16             -4.00
Reader a, b macro (estimate) 6.16             2.16             -4.00
Servo macro (estimate)       6.16             2.17             -3.99
============================ ================ ================ ==========

The macro clock pins fell from 52.35 mW to 4.44 mW. A delay macro's two
pins are each clocked once in four cycles and draw 2.07 mW together, and a
context macro's pin draws 0.03 mW, since it is clocked only on switches,
write-backs and ring accesses. The 24 mW that the limits add and the 1.42
mW of macro leakage are unchanged, so together they are now 48% of the
block. The logic outside the macros is within 0.3 mW of release 2.0, and
the equalizer (13.73 mW) and the clock tree (4.72 mW) remain its largest
parts. The plan's estimate of about 54 mW held.

Release 2.1 has 9,597 SLVT cells of 52,368 (18.33%, ``make
rfe18_power_check_vt``), against 21.83% in release 2.0, and its leakage is
1.5518 mW against 1.5593 mW. Both bounds were met without a recovery stage
after routing, so none was built. The new layout's repairs chose 1,644
fewer SLVT cells than release 2.0's, which was not looked into further.

Clock tree and macro arrivals
=============================

The tree step found the 13 gated macro pins and hung each gate on its
macro's branch:

::

    cts: 13 macro clock pins behind 13 gates left out of the tree
    cts: u_context.u_reader_a_sram.u_macro (clk) behind u_context.u_reader_a_sram.u_clock_gate.u_cell and clkbuf_macro_10 on clknet_2_0__f_clk_core
    cts: 11 macro feed nets with the rule clock_trunk

``make rfe18_macro_arrivals`` and ``make rfe18_power_macro_arrivals``
measured each macro clock pin with propagated clocks and no derates, beside
the flip-flops that feed and read the macro. The table is in the
integration notes, section 2. At SS the macros now arrive 1.8 ps earlier
to 27.6 ps later than in release 2.0, and at FF 7.3 ps earlier to 14.1 ps
later. Most of them are now within a few picoseconds of their flip-flops,
where release 2.0 clocked them 10 to 30 ps ahead. The reader-a context
macro misses the datasheet's target of 20 ps at SS by 7.6 ps (review case
PG-3), since its feed runs about 85 um from the second trunk level, and
this is listed as open.

The margin table (``make rfe18_power_margins``,
``runs/rfe18_power_path_groups.rst``) gives the macro paths of both
releases as follows, in ps, read by the open timer on sign-off's
parasitics (review case CR-6).

===================== ============ ============ ============ ============
Group                 2.0 setup SS 2.1 setup SS 2.0 hold FF  2.1 hold FF
===================== ============ ============ ============ ============
Into the macros       +74.00       +65.52       +17.81       +18.31
Out of the macros     +96.89       +66.59       +159.73      +161.44
Context               +65.03       +57.38       +10.95       +10.33
Capture               +32.33       +36.49       +14.97       +14.28
All paths             +20.02       +15.41       +7.25        +10.33
===================== ============ ============ ============ ============

The later macro clock costs the read paths 30 ps of setup and leaves the
hold into the macros where it was. The block's worst paths stay in the
equalizer rows. Sign-off times the 13 gate enables, whose paths are in the
context and capture groups, and none is the worst path of its group.

Own checks
==========

``make rfe18_power_checks`` ran every own check of rfe18 on the layout of
release 2.1, one after the other, and each passed.

====================== ===================================================
Check                  Result
====================== ===================================================
Floorplan              outline 1.599:1, 64.2% full, 11 macros in their
                       places, 225 pins on their edges, 16 chains whole
Route                  0 router markers, +12.24 ps setup and +11.65 ps hold
                       after the flow's last repair
Vt                     SLVT 18.33% of 52,368 cells (at most 21.831%)
Clock                  ``clk_core`` 202.1 ps at SS and 129.8 ps at FF,
                       ``clk_ring`` 97.4 ps and 61.2 ps, against the rows
                       of ``rfe18-power``; port registers within 8.9 ps
Bump files             the 14 files of ``signoff/rfe18_bumps`` current for
                       this layout
Scan shift             16 of 16 chains
Four-state reset       300 core and 40 ring checks, none unknown
Margins                ``runs/rfe18_power_path_groups.rst``
Equivalence            final netlist against the patched RTL, proved after
                       reset in 27 s
Top-level route trial  225 nets, 15,339 um, 296 vias in a 260.39 x 189.54
                       um top, no marker
====================== ===================================================

The static drop at all 14 supported bump alignments is given in the
integration notes, section 5 (``make rfe18_power_ir_alignments``).
Each of the 14 runs passed, and the worst rail is VDD at 0.84% (MY, 25 and
12.5 um, VSS site) against 1.76% for release 2.0 (run 024), since the delay
macros in the west corners, where every peak lies, now draw 5.20 mW in
place of 11.20 mW.

Adapted words of the gate-level runs
====================================

Run 026 left open why the bench runs on the netlists printed other adapted
words in the ring run than the RTL run. The cause is the seed. The
sign-off's gate-level runs append ``+verilator+rand+reset+N`` and
``+verilator+seed+N`` to the bench's own ``+verilator+seed+1``, and the
simulator takes the last seed given. The ring run draws its channel
symbols and sample noise with ``$urandom_range``, so the starts with
seeds 2 and 3 get other stimulus and adapt to other words. The random
initial values of the bench's variables draw from a generator of their own
and do not move the ``$urandom`` stream. The command files of run 026's
release sign-off show it:

::

    bench/run.test=ring.log.cmd                +verilator+seed+1 +test=ring +period_ns=0.6667
    gatesim/final/run.test=ring.ones.log.cmd   ... +verilator+rand+reset+1
    gatesim/final/run.test=ring.seed1.log.cmd  ... +verilator+rand+reset+2 +verilator+seed+1
    gatesim/final/run.test=ring.seed2.log.cmd  ... +verilator+rand+reset+2 +verilator+seed+2
    gatesim/final/run.test=ring.seed3.log.cmd  ... +verilator+rand+reset+2 +verilator+seed+3

The RTL run and the gate-level starts from all ones and from seed 1 print
reader b's tap 0 as -9, -3 and -1, seed 2 prints -9, 8 and 11, and seed 3
-9, -2 and -1, on both netlists. The RTL bench of run 026 printed the
words of seed 2 and of seed 3 when it was given ``+verilator+seed+2`` or
``+verilator+seed+3`` alone, with or without random initial values, and
the RTL run's words with random initial values at seed 1. Every run ended
with no mismatch against the model. The gate-level programs themselves
were not run again, and the other runs were not compared across seeds.

Not checked
===========

The bad inputs of the own checks were run on release 2.1 only in the
release run (run 029). The mutant proof of the surviving mutant was not
repeated on the gated wrapper. The reader-a context macro's arrival
stays 7.6 ps past its target at SS.
