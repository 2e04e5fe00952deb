.. ===========================================================================
.. 020_rfe18_first_layout.rst : first layout of rfe18, placement to GDS
.. ===========================================================================

=========================================
Run 020: first layout of rfe18
=========================================

The released layout scripts ran unchanged on the outline of run 019, with
``rfe18/config.mk`` as the only new setting (commit 182425e, stages from
``make rfe18_place`` to ``make rfe18_final`` at 8 threads, about 10 minutes
in all). The macro script found six tap macros and placed them in three
back-to-back pairs along the south edge, each under its taps, with none on
the north edge. The picture ``runs/rfe18_placement.png`` shows the fenced
tap rows over the pairs, the servo macro and strip on the north edge and
the ring and scan pins in the channels between the pairs.

The placement was judged first. The flow's timing at SS with scan, clock
gates, derates and uncertainty, with ideal clocks, was inside 5% of the
period, and the floorplan check passed every item.

::

    wns 13.1
    worst_hold 15.6
    PASS utilization  63.8% of the core in cells, taps and macros (target 63%, within 3)
    PASS macro        0 of 6 tap macros without a back-to-back partner
    PASS macro        tap macros west to east: 5 4 3 2 1 0
    PASS scan         16 of 16 chains whole and in one domain, 7376 of 7376 scan flip-flops stitched, 80 tied-off spares, 0 plain flip-flops

Global routing ended with 152 tracks over the adjusted capacity after its
extra passes, and 50 gcell edges over it by 51 tracks after the repair,
all with free tracks, so no edge was short of tracks. Release 1.0 ended
with 35 edges by 35 tracks in the same state. The density picture
(``runs/rfe18_density.png``) peaks at 55% at the mouth of the channel west
of tap macro 5, where its pins face the west region. The detailed router
ended with no violation after six passes.

The clock tree left the 13 clock pins of the 11 macros out of the
balancing, copied 13 clock gates whose flip-flops span more than 60 um,
and the repair after it inserted 1,213 hold buffers. The last repair on
extracted wires found nothing to do.

::

    eco after  setup    10.77 ps  hold     6.81 ps  setup tns       0.00 ps  hold tns       0.00 ps

The project's own checks on this layout gave the results below.

================ ======================================================== ======
Check            Result                                                   Status
================ ======================================================== ======
Floorplan        outline 1.599:1, 63.8%, macros, pins, 16 chains          PASS
Route            0 markers, setup +10.77 ps, hold +6.81 ps                PASS
Vt               SLVT 21.8% of 51,491 cells                               PASS
Clock            clk_core 203.4/131.4 ps at SS/FF, ports within 14.2 ps   PASS
Bump files       all 14 alignments current                                PASS
Scan shift       16 of 16 chains, 0 wrong bits                            PASS
Reset simulation 300 core and 40 ring checks, none unknown                PASS
Equivalence      equivalent after reset, 33 s, with the merge fixed       PASS
================ ======================================================== ======

The equivalence proof needs each clock-gate copy merged into its original,
and the merge first checks that both take their enable from the same net.
In this layout the repair fed the enable of
``u_context.gen_tap[5].u_read_rank.u_gate`` and of its copy through two
inverters of one net (``net5083`` and ``net5084``, both from ``net5082``),
and the merge, which followed buffers only, refused, as it must (review
case DV-6). The merge now follows buffers and inverters and compares the
root net and the polarity. Its merges of the 1.0 and release 1.1 netlists
came out unchanged, a copy rewired to its inverter's input is refused
(``make rfe18_equiv_case``), and the proof of rfe18 then ended equivalent
in 33 s, with both resets named as for release 1.1.
