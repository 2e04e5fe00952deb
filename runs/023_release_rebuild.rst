.. ===========================================================================
.. 023_release_rebuild.rst : release 1.0 and both ECO steps rebuilt
.. ===========================================================================

===============================================
Run 023: release 1.0 and both ECO steps rebuilt
===============================================

The derivative changed the Makefile (its layout settings are now a list,
``FLOW_CONFIGS``), the bump generator and the margins report, and added
``rfe18/``. To show that none of this moves a released layout, a clean
clone of commit ea41682 with an empty ``build/`` ran ``make final eco_metal
eco_release`` at the pinned thread counts, in 8 minutes 10 seconds. The
clone was then brought to commit 3e056ff, and ``make check_layouts``
compared its results with ``runs/layouts.sha256``, which holds the sums of
the signed-off layouts of runs 014, 016 and 017 (the DEF and netlist
sums that sign-off recorded for those runs, and the GDS digests).

::

    PASS layout      build/rfe/final.def
    PASS layout      build/rfe/final.v
    PASS layout      build/eco/metal/final.def
    PASS layout      build/eco/metal/final.v
    PASS layout      build/eco/release/final.def
    PASS layout      build/eco/release/final.v
    PASS layout      build/rfe/final.gds
    PASS layout      build/eco/metal/final.gds
    PASS layout      build/eco/release/final.gds

The DEFs, netlists and the synthesis netlist of 1.0 are equal byte for
byte. The GDS files are not: each GDS write stamps its library and every
cell with the time, and 1,734 bytes of the rebuilt 1.0 GDS differ in those
stamps alone. The check therefore compares a digest of each GDS with the
289 time-stamp records left out, and ``scripts/gds_compare.py`` found the
8,704,551 records of the rebuilt and the signed-off 1.0 GDS equal. The
release GDS digest equals that of the GDS whose sum the hand-off manifest
holds. With one
byte of a boundary changed, the comparison failed on that record, and
``make check_layouts_case`` fails on a list with one wrong sum.
