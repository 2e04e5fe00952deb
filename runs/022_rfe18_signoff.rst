.. ===========================================================================
.. 022_rfe18_signoff.rst : first whole sign-off of rfe18
.. ===========================================================================

======================================
Run 022: first whole sign-off of rfe18
======================================

``signoff run signoff/rfe18.toml --record`` ran every check of the
derivative's configuration on the layout of run 020, in both modes at SS,
TT and FF, at commit 950d04a's sources and layout (13 minutes), and wrote
its figures into ``runs/signoff.csv`` (committed with f2e5785). It ended in
**SIGNOFF PASS**.

::

    SIGNOFF PASS rfe18: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.020022 hold_slack_ns=0.007247 power_mw=101.7 die_area_um2=23032
             bench_det_samples_per_cycle=1.9612 bench_timing_loop_latency_cycles=13
             bench_context_load_latency_cycles=6

Two earlier attempts on the same layout decided what this run needed. The
first could not build the bench: the simulator stopped with an internal
fault whenever the bench instantiated the model with ``EQ_TAPS`` other
than the model's own default of 20, whatever the RTL's value (a bench at
12, 15, 16, 17, 19 and 21 taps failed alike, and the RTL and model alone
built). ``rfe18/taps.patch`` therefore sets the model's default to 18 as
well, with the RTL's and the bench's. The second attempt then passed every
check but the record, which needs a row for rfe18, so this run added
``--record``.

=============== ====================================== =========
Figure          rfe18                                  Limit
=============== ====================================== =========
Setup, SS       +20.0 ps                               0
Hold            +7.2 ps                                0
Drop            1.56% (254 VDD and 236 VSS points,     3%
                alignment ``r0_vdd_12.5_12.5``)
Power, TT       101.70 mW (clock tree 5.17 mW)
Coverage        99.2% lines, 96.5% branches            90%
Mutants         96.7% of all, 100% of control          85%, 70%
Clock slew, TT  36.4 ps                                60 ps
=============== ====================================== =========

The one surviving mutant is the alignment-delay macro's read enable stuck
at 1, the same survivor as release 1.1's, which the project's mutant proof
shows changes no output. The drop was read at the stated bump alignment
only: the drop at every supported alignment of the new outline was not run.
The die area has no goal yet, because it is not in the locked limits. The
bench of this run is release 1.1's at 18 taps. It holds no case yet of a
hold at each edge of a switch (review case DV-1), and of the unmapped tap
word it reads 0x0C00 only (review case DV-3).
