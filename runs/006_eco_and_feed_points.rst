.. ===========================================================================
.. 006_eco_and_feed_points.rst : ECO stage and bump-pad feed points
.. ===========================================================================

===========================================
Run 006: ECO stage and bump-pad feed points
===========================================

Run 005 left two misses open: setup of -3.35 ps on the input path from
``afe_adc_b[8]`` and a static drop of 3.93% on VSS. Both were taken up
without an RTL change.

The setup miss was left by hold buffers that the flow's hold margin put on
an input-port path. The flow now ends with an ECO stage on the routed and
filled database (``flow/eco.tcl``). It extracts the routed wires, sources the
constraints on the built tree and repairs setup and hold with 3 ps margins
on extracted parasitics, without moving any placed cell. New and resized
cells are legalized with every other cell locked, only their nets are
rerouted, and the stage fails on any router marker. On the layout of the
flow of commit e4355de the stage reported::

    eco before setup    -4.41 ps  hold    12.47 ps
    eco: 43 new or resized cells
    eco: 86 nets rerouted
    eco after  setup     3.02 ps  hold    13.76 ps

The stage took about 8 s and left 0 router markers. CI now judges slack on
these extracted figures in place of the global-route estimate.

The drop analysis fed each bump pad at one point, the pad's centre on one
M9 strap. A 16 um pad joins every strap of its net that it covers over the
whole pad, so each such strap now gets five feed points 3.6 um apart
(``[power]`` of the sign-off configuration). The bump pattern is stated in
the integration notes, section 5.

The whole sign-off run on that layout (both modes, SS, TT and FF) gave
SIGNOFF PASS with 28 checks passed. The run's report folder was not kept,
and run 007 repeats it on the committed flow.

========================== ============ ============
Figure                     Run 005      Run 006
========================== ============ ============
Setup, func SS             -3.35 ps     +4.77 ps
Hold, FF                   +12.9 ps     +12.9 ps
Static drop, VDD           2.81%        1.48%
Static drop, VSS           3.93%        2.71%
Cell area                  8,080.1 um2  8,082.6 um2
Power, workload at TT      109.4 mW     109.4 mW
Verdict                    open         SIGNOFF PASS
========================== ============ ============

The VSS drop peaks at the north-west delay macro of reader A and keeps
0.29 points of the 3% limit. The pad-to-strap joint is the SoC's, so the
figure holds only where the SoC's pads join the straps as stated.
