.. ===========================================================================
.. 002_first_placement.rst : first layouts at 1.5 GHz, EQ_TAPS = 18
.. ===========================================================================

===================================
Run 002: first layouts at 1.5 GHz
===================================

The flow was brought up on the full-size RTL at ``EQ_TAPS`` = 18 while the
RTL was still changing, so the runs below compare flow settings and not RTL
versions. Each ran with 8 threads and fixed seeds, and two runs from scratch
gave identical databases at every stage. Slack is setup slack at SS in
``func`` after placement, with ideal clocks, 5% OCV and 20 ps uncertainty.

===== ======================================= ======== ========== ======== ======
Run   Change                                  WNS (ps) TNS (ps)   Hold(ps) Util
===== ======================================= ======== ========== ======== ======
A     first RTL                               -43.5    -6,240     +15.2    63.5%
B     new RTL, synthesis effort high          -188.2   -15,159    +10.5
C     no repair on the unplaced netlist       -30.4    -2,182     +16.0    63.3%
D     first route                                                          
E     placement repair after global placement +12.3    0          +22.5    63.4%
===== ======================================= ======== ========== ======== ======

Run B lost 145 ps because the flow's floorplan-stage repair resized 18,508
cells on a netlist with no placement and brought in cells that the
synthesis script bars (``*xp*``). Run C skips that repair and keeps the
synthesized cells. Run D routed the design for the first time and left 3 M4
spacing errors between back-to-back tap macros 0.05 um apart; the gap was
set to 0.25 um, and the next route had none. In run E the macros moved by up
to 0.07 um so that their pins lie on routing tracks, which cost about 10 ps
on the same RTL (-35.1 to -46.0 ps without placement repair). A timing
repair after global placement then met the placement target of -33 ps with
+12.3 ps.

The worst paths of run E before that repair are all in the equalizer.

===== ============================================================== ========
Slack Path                                                           Stages
===== ============================================================== ========
-46.0 row b ``stage[0].even_carry[7]`` to ``u_decision.joint[21]``   13
-38.9 ``tap_1.accumulator`` to ``stage[1].even_sum[10]``              18
-37.3 Booth digit ``digits[28]`` to ``stage[0].even_sum[6]``          17
-30.0 ``u_servo.gain_q`` to ``scaled_q``                              18
===== ============================================================== ========

The first starts at a weak RVT scan flop driving 13 fF and runs through the
joint sum's carry chain in stage R. The second and third are the fan-out of
a coefficient or a Booth digit to 20 to 44 loads ahead of five or six
full-adder levels.

The same run went on through the clock tree (``clk_core`` latency 307 to
323 ps, skew 15 ps), routing (0 router DRC markers) and GDS. Hold repair
added 1,712 buffers after the tree and 1,200 after global route, mostly on
scan inputs, more than the 2,000 the outline allowed for. The flow's own
vectorless static drop on the placed design was 2.94% at 219 mW after the
straps were tightened (M5 at 2.7 um, M6 at 5.4 um, M7 at 10.8 um pitch) and
3.20% (VDD) and 3.24% (VSS) on the final layout at 258 mW, which is over the
3% limit. Sign-off's own IR analysis was not run. SLVT was 31.5% of the
cells at the end, against a cap of 35%.
