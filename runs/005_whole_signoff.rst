.. ===========================================================================
.. 005_whole_signoff.rst : first whole sign-off run, both modes
.. ===========================================================================

=================================
Run 005: first whole sign-off run
=================================

The layout was rebuilt from a clean build with the RTL of commit e01843b
and the flow of commit 75e629e (``make final``), and the sign-off command ran
every check in one run, ``func`` and ``shift`` at SS, TT and FF
(``signoff run signoff/rfe.toml``, about 8.5 minutes). 26 checks passed,
two failed and one stayed open.

============================ ================================================
Check                        Result
============================ ================================================
lock, design, bench          pass; figures 1.9612, 13 and 6 cycles
coverage, mutants            pass; 99.2% lines, 96.4% branches; 93.3% and 95%
gatesim                      pass on the synthesized and final netlists
size, structure, crossings   pass; 47,939 synthesized cells
equiv, rtl                   pass
placement, macros, grid      pass; 65.1% utilization
routing, drc, lvs            pass; 0 router and 0 judged DRC markers
clocks, electrical, sdc      pass; skew 29.6 ps, port register spread 13.1 ps
constrained, exceptions      pass
slack                        **fail**: setup func SS -3.35 ps, one endpoint
power                        pass; 109.4 mW on the workload at TT
ir                           **open**: VSS 3.93%, at the south-west delay macro
goals                        pass
record                       **fail**: no runs/signoff.csv yet
============================ ================================================

The setup miss is an input-port path:

    fail setup/func/SS: -0.00335 ns (at least 0), afe_adc_b[8] to
    u_capture.u_reader_b.adc_pair[8]$_SDFF_PP0_/D; 1 of 16837 endpoints miss

The path carries three hold buffers (``hold8773`` to ``hold8775``) that the
flow's 15 ps hold margin added for the 0 ps minimum input delay at FF, and
they cost 67 ps at SS. The margin rose from 10 ps in run 003 to clear a
0.9 ps hold miss on a scan input, so the two corners now pull against each
other on port paths. The fix for the next run is a hold margin that applies
to internal paths only, or a port register placed at the pin so that the
hold buffers have delay to spare. A second whole run on the same layout with
``--record`` wrote runs/signoff.csv, which the sign-off command generates,
and ended SIGNOFF OPEN: every failure is on the pending list.

The insertion delays at the port registers were 289 ps (SS) and 160 ps (FF)
for ``clk_core``, and 98 ps and 53 ps for ``clk_ring``. SLVT is 16.3% of the
placed cells, LVT 32.4% and RVT 51.4% (``make check_vt``).
