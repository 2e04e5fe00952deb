.. ===========================================================================
.. 003_first_signoff.rst : first sign-off runs on the routed 20-tap layout
.. ===========================================================================

=====================================
Run 003: first sign-off of the layout
=====================================

The routed layout at ``EQ_TAPS`` = 20 went through the sign-off command's
logic, timing, layout and deck groups twice (``signoff run signoff/rfe.toml
--only logic,timing,layout,decks``), each in about six minutes. The
function group (bench, coverage, mutants, gate simulation) and the project
group were not part of these runs.

The first run (layout of commit 2ac0821, hold margin 10 ps) failed three
checks. ``crossings`` found 117 crossings with no entry: the reset pins, the
handshake request and acknowledge, and the held command, address and data.
``slack`` found one hold miss at FF:

    fail hold/func/FF: -0.000925 ns (at least 0), scan_in[2] to
    u_context.u_reader_b_read.q[45]$_SDFF_PP0_/SI; 1 of 16832 endpoints miss

``power`` and ``ir`` could not run because the bench did not build. The
configuration now lists the five crossings with their schemes, the flow's
hold margin rose from 10 to 15 ps, and the bench builds.

The second run (layout of commit 2cbb099) passed 20 checks and failed one.

========================= ============ ============
Figure                    Run 1        Run 2
========================= ============ ============
Setup slack, func SS      +15.8 ps     +4.2 ps
Hold slack, FF            -0.9 ps      +11.7 ps
Clock latency, clk_core   not read     298 ps (SS)
Clock skew                not read     22 ps
Port register spread      not read     7.9 ps
Router markers            0            0
DRC markers (judged)      0            0
Utilization               not read     65.0%
Power (workload, TT)      not run      109.2 mW
Static drop VDD / VSS     not run      3.07% / 4.28%
========================= ============ ============

The static drop is the open item:

    fail drop/VDD: 3.0689 % (at most 3), 21.5 mV at
    u_capture.u_reader_b.u_delay_memory.u_macro (5.31, 18.096)
    fail drop/VSS: 4.2751 % (at most 3), 29.9 mV at
    u_capture.u_reader_b.u_delay_memory.u_macro (5.31, 17.712)

The worst point is the south-west delay macro, the macro furthest from the
bump sites, which reaches the grid only through its M4 supply bars and the
core's M5 straps. A denser macro grid is the next change. Equivalence,
structure, the RTL comparison (121 of 24,901 points on random cycles), LVS,
routing and DRC passed.
