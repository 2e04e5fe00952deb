.. ===========================================================================
.. 036_rfe18_1600_signoff.rst : whole sign-off of release 2.2.1
.. ===========================================================================

=========================================
Run 036: whole sign-off of release 2.2.1
=========================================

``signoff run signoff/rfe18_1600.toml --record`` ran on release 2.2's
layout, unchanged, with the fourth version of the bench patch (run 035)
and an empty ``signoff/pending``. It ended in **SIGNOFF PASS** after 28
minutes and wrote the record row.

::

    SIGNOFF PASS rfe18_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record

============================== ========================================================
Item                           Result
============================== ========================================================
Bench                          12 of 12 runs pass at 0.625 ns on the RTL
Gate-level runs                24 of 24: every run on the synthesized and the final
                               netlist, from seeds 1 to 3 and from all ones
Coverage                       lines 99.19% (735 of 741), branches 96.49% (302 of 313)
Mutants                        all 96.667% (29 of 30), control 100% (20 of 20)
Setup, SS, func and shift      +6.47 ps (``afe_adc_b[6]``) and +311 ps
Hold, FF, func and shift       +10.12 ps (``fmt_band[1]``)
Power, workload at TT          56.756 mW (goal at most 65)
Static drop                    VDD 0.83%, VSS 0.81%
Bench figures                  1.9614 samples per cycle, loop latency 13, context load 6
============================== ========================================================

Coverage and mutants equal release 2.1's (run 028: 99.2%, 96.5%, 96.7%
and 100%), and the one surviving mutant is the same (reader b's delay
macro read enable held at 1 at the macro pin). Every timing, layout and
power figure equals run 032's, apart from the power, which falls by
0.009 mW because the workload's servo fields are now drawn at the symbol
rate with full-width edges.

The third version of the patch had failed one item here, in a run of the
same command whose record was not kept: the gate-level run of
``test=switch`` on the final netlist counted 33 sampling points for the
wedge that a core reset cuts 60 edges after its push, one of them 0.277
symbol from a centre, from every start. The same run on the synthesized
netlist counted 32, with the same bench timing and check count. The
count reads the model's cycle count, which the core reset restarts, and
the simulator does not fix the order in which the bench's blocks run at
the reset's edge, so the extra point most likely came after the reset.
The fourth version counts a field's points only while the model's cycle
count is above its value at the push, and passed the item above.
