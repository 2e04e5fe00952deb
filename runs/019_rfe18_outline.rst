.. ===========================================================================
.. 019_rfe18_outline.rst : first synthesis and outline of rfe18
.. ===========================================================================

=============================================
Run 019: first synthesis and outline of rfe18
=============================================

The derivative rfe18 is release 1.1's sources at ``EQ_TAPS`` = 18: ``make
rfe18_sources`` copies the RTL, bench and model, applies every patch of
release 1.1 and then ``rfe18/taps.patch``, and ``make rfe18_synth`` runs
the released synthesis script on the copy in ``build/rfe18``. Its RTL is
frozen from the start, so the outline was derived from this netlist and
fixed in ``rfe18/config.mk`` before the first floorplan (commit 182425e).

::

    cells 44594
    area 13136.990
    rfe outline: derived core 189.108 x 118.260 um
    rfe outline: cells 6395, scan 538, hold 146, taps 122, macros 6882 um2

The plan's estimate was about 44,600 cells, so it holds. The floorplan
hook sizes the core by the released method: cells, scan growth, 2,000
hold buffers and tap cells with the eleven macros, at 63% of a 1.6:1 core.

============== ====================== =====================
Figure         Release 1.x            rfe18
============== ====================== =====================
Synthesis      48,472 cells (run 009) 44,594 cells
Macros         12, 7,584 um2          11, 6,882 um2
Core           196.938 x 123.120 um   189.108 x 118.260 um
Die            199.098 x 125.280 um   191.268 x 120.420 um
Die area       24,943 um2             23,032.5 um2
============== ====================== =====================

The die area is not in the locked limits yet, so the sign-off runs of rfe18
have no die-area goal until it joins them.
