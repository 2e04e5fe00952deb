.. ===========================================================================
.. 027_power_breakdown.rst : power of rfe18 release 2.0 by group, unit, macro
.. ===========================================================================

=================================================================
Run 027: power of rfe18 release 2.0 by group, unit and macro
=================================================================

Release 2.0 of rfe18 draws 101.70 mW on the bench workload at TT. Before
any change for release 2.1, that figure was broken down from the
per-instance power that the release sign-off of run 026 wrote for the
layout of commit 7b4853d (``signoff run signoff/rfe18.toml --release``,
power step, 115,512 instances, every pin annotated from the workload's
simulation). Nothing was rerun for this record.
``scripts/power_table.py`` reads that table, the run's report and the final
netlist, and adds to each macro the power that the limits give it. It stops
unless the instances and the added macro power sum to the sign-off's total
within 0.1%, and it fails on a table with an unparsed figure (``make
power_table_case``). Its output for run 026 is
``runs/power_release_2_0.rst``, made with ``make rfe18_power_tables`` and
the run's sign-off folder given as ``POWER_SIGNOFF_2_0``.

The synthesized netlist is flat, so only registers, gates and macros keep
their unit's name. A cell without one takes the unit of the nearest named
cell in its fan-out, and failing that in its fan-in. The unit figures are
therefore cone attributions, and the logic between two units is counted
with the one that reads it.

.. include:: power_release_2_0.rst

The macros take 77.81 mW, three quarters of the block. Of each 256x64
macro's 6.16 mW, 4.03 mW is the internal power of its clock pin (1.345 pJ
on each of 2.99e9 edges a second, access or not), 2.0 mW is the limits'
addition and 0.13 mW is leakage. A delay macro has two clock pins and
draws 11.20 mW. The macros' switching power is under 5 uW, because the
views charge nothing for an access beyond the clock edge.

Against the plan
================

The plan's estimates and the measured figures compare as follows.

=================================== =================== ===================
Figure                              Plan (estimate)     Run 026 (measured)
=================================== =================== ===================
Macros                              about 76 mW         77.81 mW
256x64 macro, clock pin             about 4.0 mW        4.027 mW
Delay macro, two clock pins         about 8.1 mW        8.073 mW
Delay macro in sign-off             11.2 mW (run 011)   11.20 mW
Logic, registers and clock tree     about 25 mW         23.89 mW
Clock tree                          5.17 mW             5.17 mW
=================================== =================== ===================

The plan's split holds to within 2 mW. It did not give the leakage, which
is 1.56 mW, and 1.42 mW of it is in the macros' views. The standard cells
leak only 0.14 mW at TT, so a Vt recovery stage can change the total power
by a tenth of a milliwatt at most. Of the logic, the equalizer takes 13.69
mW and the clock tree 4.88 mW (its buffers, without the gates). The
context controller, whose registers load only on a switch, takes 0.28 mW,
and the servo demodulator 0.40 mW. Register gating by activity in those
two units could save a few tenths of a milliwatt, and the equalizer's
registers, which take a new sample in every cycle that is not held, leave
little to gate. The macro clock pins (52.35 mW together) are the one
lever of the plan that the table shows to be worth building.

Bounds of release 2.1
=====================

Release 2.1 must not exceed release 2.0's leakage or SLVT share. Both were
read on the layout of run 026.

============================ ============================================
Bound                        Release 2.0 (run 026)
============================ ============================================
Leakage at TT                1.5593 mW (``leakage_power_mw`` 1.559335)
SLVT share                   21.83% (11,241 of 51,491 cells)
============================ ============================================

Not checked
===========

No per-instance figure was compared with a second tool. The unit
attribution was not checked cell by cell. Glitch power is left out, as in
every sign-off power figure here, because the activity comes from a run
without cell delays.
