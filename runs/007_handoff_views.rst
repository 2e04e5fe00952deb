.. ===========================================================================
.. 007_handoff_views.rst : recorded sign-off run and hand-off views
.. ===========================================================================

=================================================
Run 007: recorded sign-off run and hand-off views
=================================================

The layout was built in an empty build folder by the flow of commit e4355de
(RTL of commit e01843b). Commit c771dd1 changed only comments in the
constraints, and CI's build of commit 6642681 in a clean clone gave a
byte-identical final DEF and a GDS that differs only in its time stamps. The
sign-off command ran every check in one run with ``--record`` (``signoff run signoff/rfe.toml --record``, about
9.5 minutes), and wrote runs/signoff.csv.

    SIGNOFF PASS rfe: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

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
slack                        pass; setup +4.77 ps (SS), hold +12.9 ps (FF)
power, ir                    pass; 109.4 mW; VDD 1.48%, VSS 2.71%
goals                        pass
============================ ================================================

The worst setup path is still an AFE input::

    setup/func/SS 0.004772 ns (at least 0), afe_adc_a[11] to
    u_capture.u_reader_a.adc_pair[11]$_SDFF_PP0_/D
    hold/func/FF 0.012931 ns (at least 0), ...gen_stage[1].u_stage.even_sum[0]
    $_SDFF_PP0_/QN to ...gen_stage[0].u_stage.even_sum[7]$_SDFF_PP0_/SI

Three mutants survive, as in run 005: a Booth digit of reader B's first tap
group, the read enable of reader B's delay macro held at 1, and the
``switch_busy`` term of the context controller's macro access.

The hand-off views were written from this layout (``make handoff``, about
70 s) and read back::

    rfe_func.sdc  440 port delays, each from a reference register; SS setup
                  3.73 ps, hold 32.37 ps (layout timer); 3.70 and 32.28 ps
                  (open timer)
    rfe_shift.sdc 444 port delays; SS setup 349.23 and 386.97 ps, hold
                  32.37 and 39.56 ps (layout and open timer)
    rfe_SS.lib    insertion clk_core 277.5 ps, clk_ring 69.9 ps
    rfe_FF.lib    insertion clk_core 153.9 ps, clk_ring 40.7 ps
    rfe.lef       227 pins where the layout has them; VDD 18 and VSS 19
                  straps on M9

The shift constraints read differently in the two timers. With ``scan_en``
held at 1 the open timer passes no clock through the 149 clock gates, whose
test enable it is, and leaves the registers behind them unclocked: its
report on ``u_context.u_request_address.q[14]``, the layout timer's worst
shift setup endpoint, names no clock and finds the path unconstrained. The
functional constraints agree within 0.1 ps. The project's clock check (``make check_clock``)
measured the same means as sign-off at SS (288.9 ps and 97.9 ps) and passed
against the integration notes::

    PASS insertion   clk_core SS: register mean 288.9 ps, published 289 ps
    PASS port spread clk_core SS: 150 port registers, 0 beyond 30 ps,
         worst +13.1 ps
    PASS insertion   clk_core FF: register mean 160.3 ps, published 160 ps
    PASS port spread clk_core FF: 150 port registers, 0 beyond 30 ps,
         worst +7.9 ps
