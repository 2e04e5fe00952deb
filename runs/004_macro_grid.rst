.. ===========================================================================
.. 004_macro_grid.rst : denser macro grid against the static drop
.. ===========================================================================

==============================
Run 004: macro grid and drop
==============================

Run 003-2 failed only the static drop, at the south-west delay macro:

    fail drop/VSS: 4.2751 % (at most 3), 29.9 mV at
    u_capture.u_reader_b.u_delay_memory.u_macro (5.31, 17.712)

The macro carries its supplies as M4 bars, which reached the grid only
where the core's M5 straps (2.7 um pitch) cross them, and it is the macro
furthest from the bump sites. Every macro now gets its own M5 straps at half
that pitch, tied to the M6 straps above. The layout was rebuilt with the
same netlist and checked with the sign-off command's ``ir``, ``drc``,
``routing``, ``grid`` and ``macros`` checks.

=========== ============ ============
Rail        Run 003-2    Run 004
=========== ============ ============
VDD         3.07%        2.81%
VSS         4.28%        3.95%
=========== ============ ============

The router left no marker, and DRC, routing, grid and macro checks passed.
VSS is still over the 3% limit and stays open. The remaining drop lies
along the macro's own supply bars, so the next step is a strap pattern that
feeds the bars from both ends or a VSS bump site nearer the corner, which is
the SoC's choice.
