.. ===========================================================================
.. 030_rfe18_1600_trial.rst : release 2.1's netlist laid out at 0.625 ns
.. ===========================================================================

=========================================================
Run 030: trial of the speed grade on release 2.1's netlist
=========================================================

The speed grade ``rfe18_1600`` starts from a trial: release 2.1's
synthesized netlist as it is, laid out with release 2.1's settings on its
floorplan against the speed grade's constraints at 625 ps
(``make rfe18_1600_trial_margins`` at commit 580ec9f, build folder
``build/rfe18_1600_trial``, eight threads). Release 2.1's own routed layout
was first timed against the same constraints on its sign-off parasitics, to
compare with the budget of the plan. The trial's margins are read at
placement (ideal clocks, wires estimated from placement), after the tree
(propagated clocks, setup at SS and hold at FF), after detailed routing
(wires still estimated) with ``make rfe18_1600_stage_groups``, and on the
final layout with sign-off's parasitics (``make margins``).

Margins by group
================

The table gives the worst slack of each group in ps. "2.1 at 625" is
release 2.1's routed layout of run 028 under the new constraints, and
matches the plan's budget to the tenth of a picosecond. The other columns
are the trial's. Setup is at SS and hold at FF, in ``func``. Hold in
``shift`` equals hold in ``func`` in every group.

=================== ==== ========== ====== ========== ========= ====== =========== ==========
Group               Plan 2.1 at 625 Placed Tree setup Tree hold Routed Final setup Final hold
=================== ==== ========== ====== ========== ========= ====== =========== ==========
Equalizer row a     -24  -24.1      -12.1  +14.2      +15.2     +9.7   +17.8       +12.9
Equalizer row b     -26  -26.3      +13.3  +14.5      +11.9     +6.6   +14.2       +12.9
Interpolators       -19  -18.9      +12.5  +15.2      +15.1     +17.4  +21.6       +13.6
Servo               -19  -19.3      +16.2  +17.0      +15.1     +17.4  +21.2       +13.1
Row sums and slicer -10  -9.7       +14.6  +17.4      +15.0     +19.3  +31.1       +13.2
Capture             -5   -5.2       +18.1  +6.7       +15.0     +21.3  +26.4       +14.6
Timing loops        -3   -3.2       +18.8  +17.2      +14.9     +20.5  +31.6       +15.7
AFE inputs          +6   +6.4       +86.3  +11.2      +15.5     +13.2  +17.3       +11.4
Context                  +15.7      +33.8  +37.1      +14.7     +37.3  +48.0       +11.5
Into the macros          +23.8      +73.1  +63.0      +14.7     +19.7  +60.2       +17.6
Out of the macros        +24.9      +41.4  +42.3      +157.2    +42.3  +73.6       +155.9
Reset synchronizers      +210.5     +216.6 +240.5     +17.3     +240.1 +231.8      +21.7
Scan inputs              +46.2      +112.0 +90.9      +14.9     +90.9  +98.4       +10.9
=================== ==== ========== ====== ========== ========= ====== =========== ==========

Laid out again against 625 ps, release 2.1's netlist closes with no change
of RTL or settings. The placement's own timing repair and the repair after
the tree spend slack on sizing and Vt, and every group passes at sign-off's
parasitics: +14.16 ps of setup at SS (row b) and +10.87 ps of hold at FF
(a scan input), against +14.2 and +10.9 ps in sign-off's timing group on
the same layout. At placement row a still misses by 12.1 ps with ideal
clocks, and the macro inputs miss hold by 6.8 ps before the tree. After the
tree every group passes, and hold stays at 11.9 ps or more at FF, so the
hold buffers needed no more room than in release 2.1.

The worst paths of the failing groups on release 2.1's layout start at
these flip-flops (sign-off's parasitics, SS):

=================== ======= =========================================== ==================
Group               Slack   Start                                       Flip-flop
=================== ======= =========================================== ==================
Equalizer row b     -26.29  a tap accumulator of group 1, stage 0       SDFHx1 RVT
Equalizer row a     -24.09  a Booth digit of group 1                    SDFHx2 LVT
Servo               -19.33  ``u_servo.odd_mark``                        SDFHx2 LVT
Interpolators       -18.94  ``u_interp.u_reader_b.selected[14]``        SDFHx1 LVT
Row sums and slicer -9.70   an even carry of row a, group 0             SDFHx1 RVT
Capture             -5.21   ``u_context.gain_step[0]``                  SDFHx1 LVT
Timing loops        -3.25   ``u_timing.previous_decision[1]``           SDFHx1 RVT
=================== ======= =========================================== ==================

In release 2.1's layout 6,565 of the 7,456 scan flip-flops are RVT and 875 LVT, as
synthesis chose them (the spares included). In the
trial the worst row path starts at an LVT Booth digit and ends at an RVT
partial sum.

What it cost
============

The repair took the SLVT share from 18.33% in release 2.1 to 28.85%
(15,285 of 52,977 cells). By unit against the allowances of datasheet
section 9.7 (``scripts/vt_units.py`` on the trial's netlist):

=================== ======== ======== ========= ======================
Unit                2.1 SLVT Trial    Allowance Verdict
=================== ======== ======== ========= ======================
``u_eq.u_row_a``    3,371    5,565    5,800     within
``u_eq.u_row_b``    3,003    5,133    5,800     within
``u_servo``         1,151    1,868    1,800     **68 over**
``u_context``       815      960      1,200     within
``u_interp``        287      579      1,000     within
``u_capture``       272      375      800       within
``u_timing``        188      246      500       within
``u_eq.u_decision`` 208      350      600       within
Clock tree          301      208      400       within
=================== ======== ======== ========= ======================

The trial therefore fails the Vt check by unit in the servo, and the
speed grade takes the plan's first lever, LVT flip-flops, before any
gate is made SLVT.

Other readings on the trial
===========================

- Clock (``scripts/clock_arrivals.tcl`` on the extracted layout, SS): mean
  arrival of ``clk_core`` at the 7,217 flip-flops 196.7 ps (release 2.1:
  202.1 ps), skew 22.7 ps; the 28 AFE input registers lie -0.7 to +0.8 ps
  from the mean (release 2.1: -0.8 to +1.8 ps, mean +0.4 ps). At FF the
  mean is 125.9 ps.
- Tap-row fences after hold repair (``scripts/fence_fill.tcl``): 61.0% to
  64.0% full in the six row fences and 37.2% in the servo's, against 60.7%
  to 62.5% and 36.0% in release 2.1, with 18 to 91 hold buffers in each.
- Resolution time at SS (``scripts/sync_resolution.tcl``): the ring
  request's synchronizer 452.5 ps, the core reset's **231.8 ps**, under the
  datasheet's 250 ps, and the ``clk_ring`` ones 4,727 ps or more. In
  release 2.1 at 0.6667 ns the two ``clk_core`` ones have 493.7 and
  341.9 ps. The core reset's first stage, its OR gate and its second stage
  are placed up to 80 um apart.
- Pins: the trial lets the flow's pin placer place every pin, as release
  2.1's settings do, and 200 of the 225 signal pins land away from their
  release 2.1 positions. The speed grade must keep them, so the floorplan
  check compares every pin with release 2.1's abstract (``pin_places``),
  and the speed grade places them from it.

What this run did not do
========================

The trial was not signed off in full, and its power was not measured. Its
first layout was overwritten while sign-off extracted it, when a change of
the speed grade's settings reached the trial's build; the figures above
come from the second layout, laid out again in a clean folder with the
trial's own settings, and from sign-off's timing group on it.
