.. ===========================================================================
.. 017_release_1_1.rst : release 1.1, RS-6 in metal and whole sign-off
.. ===========================================================================

==============================================
Run 017: release 1.1
==============================================

Release 1.1 adds review case RS-6 to the metal step of run 016 in a second
metal step, ``make eco_release`` (``flow/eco_reset.tcl``), whose database is
the product that is signed off and handed over. Its configuration
``signoff/rfe_release.toml`` starts from the 1.0 DEF and keeps
``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order`` and
``outline``. The whole run with ``--record`` (both modes, SS, TT and FF)
ended in SIGNOFF PASS with 30 checks passed, and the own checks passed on
the same layout.

::

    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS rfe-release: 30 passed; not applicable: antenna, levels, faults, record

RS-6 was first specified with an asynchronously set core-reset flag on the
ring side, a flip-flop with an asynchronous reset that the spares lack and
an ECO placement would have added. The review of that text found that
several ring-side registers would sample the flag at the edge where the
pin's fall meets a request, with lost requests and a node that answers BUSY
for ever as outcomes (review case ECO-1, serious). The change was redone so
that no register samples an asynchronous signal: the ring side keeps its
synchronized flag of 1.0, and the core reset waits for it (datasheet,
section 2.3). That design needs one more flip-flop and two gates, which the
spares have, so RS-6 too is made in metal and no cell is placed.

The edits are listed below. The group is the nearest one to the core
synchronizer's second stage with a flip-flop, a NOR2 and an inverter free.

================================ ==================================================
Spare cell                       Connection
================================ ==================================================
``spare_eq_2_flop_0``            samples the ring side's flag (QN of
                                 ``u_ring.u_core_reset_sync.q``) on the core
                                 synchronizer's clock leaf; chained on chain 7
                                 between ``u_context.entry_in_use[2]`` and an
                                 accumulator of equalizer row a, SE on that
                                 link's ``scan_en`` net
``spare_eq_2_nor2_0``            NOR of the first stage's sample and the flag
                                 sample's QN
``spare_eq_2_inv_0``             its inverse, to the D of
                                 ``u_core_reset.u_sync.q``
================================ ==================================================

A first form gated the core reset after the second stage with a NAND2 and
an inverter, behind a second spare flip-flop. The spare flip-flop (LVT,
78.7 ps from clock to QN on a late leaf) and the two gates then started the
reset tree's worst path, which read -6.0 ps in the flow's extraction. Joining
the flag sample to the second stage's D instead keeps the SLVT second stage
as the start of the reset tree, and the step ended at the flow's figures of
1.0. The edited nets read:

::

    eco: net eco_core_flag_sample_n       setup   504.67 ps  hold    16.33 ps
    eco: net eco_core_release             setup   347.32 ps  hold    32.64 ps
    eco: net _007830_                     setup    52.98 ps  hold    43.65 ps

The nine nets rerouted in this step are the ring flag, the clock leaf, the
first stage's sample, the chain link and its ``scan_en`` net, the group's tie
net and the three new nets. With the ten of run 016 they give sign-off's 19.

The frozen figures and the goals set on them before the run are listed
below.

======================== ============== ============
Frozen figure            Goal           Run 017
======================== ============== ============
Cells added              at most 0      0
Cells removed            at most 0      0
Cells moved              at most 0      0
Nets rerouted            at most 120    19
======================== ============== ============

Sign-off's figures of release 1.0, the metal step and release 1.1 are
listed below. Slack is in ps.

=================================== ================ ================ ================
Figure                              Run 014 (1.0)    Run 016 (metal)  Run 017 (1.1)
=================================== ================ ================ ================
Setup, ``func`` SS                  +15.62           +15.62           +15.49
Setup, ``shift`` SS                 +315.8           +315.8           +315.8
Hold, FF, both modes                +10.99           +10.99           +10.99
``clk_core`` insertion SS / FF      208.4 / 132.0 ps 208.4 / 132.0 ps 208.4 / 132.0 ps
Skew over flip-flops, SS            23.2 ps          23.2 ps          23.2 ps
Port registers from the mean        10.4 ps          10.4 ps          10.4 ps
Power, workload at TT               109.646 mW       109.646 mW       109.650 mW
Clock power                         5.742 mW         5.742 mW         5.742 mW
Static drop VDD / VSS               1.20% / 1.77%    1.20% / 1.77%    1.20% / 1.77%
SLVT share of cells                 22.2%            22.2%            22.2%
Signal wire                         465,234 um       465,371 um       465,449 um
Vias                                550,651          550,740          550,788
Router markers, DRC markers         0, 0             0, 0             0, 0
Coverage, lines and branches        99.2%, 96.5%     99.19%, 96.49%   99.19%, 96.49%
Mutants caught, all and control     96.7%, 100%      96.67%, 100%     96.67%, 100%
=================================== ================ ================ ================

The worst ``func`` setup path is still the AFE input of run 014. The
release netlist times 34,046 endpoints, four more than 1.0, and 468 of them
lie under exceptions, also four more. They belong to the used spare
flip-flop, whose D comes from the other clock, and were not traced one by
one. The SLVT share is the own check's figure on the release layout
(``make check_vt``).

The bench of release 1.1 is that of 1.0 with the patches ``eco/rs9_bench.patch``
and ``eco/rs6_bench.patch``, written from the revised specification. They
change the model's SAM search and core reset, put the SAM swap case into
the ``servo`` run and the reset sweep ``reset_meet`` in place of the
``reset_both`` entry (the bench may have twelve runs, and ``reset_meet`` runs
the both-resets test after its sweep). The rows whose expectations they
alter are the checks of core outputs during a core reset in the
``reset_core``, ``reset_both``, ``switch`` and ``delay`` runs (the core
now enters reset after the ring side's flag), and the answers in the first
ring cycles of a core reset in ``reset_core``. Against the 1.0 RTL the new
cases fail:

::

    BENCH ERROR at core edge 6173: sam_swap: gate registered at core edge 6023, 1 strobes,
        first 2 edges after it, expected one at the mark's end, 10
    BENCH ERROR at core edge 1564: read of 15e1 taken at the clk_ring edge at 1042.501 ns,
        core reset active from 1038.406 ns
    reset_meet: 200 trials, 80 core requests taken after the fall, 74 with the core reset active

On release 1.1 every run passes, with ``reset_meet: 200 trials, 80 core
requests taken after the fall, 0 with the core reset active``. Four mutants
of the new reset logic made by hand (the flag sample stuck at 1, release on
the flag alone, AND in place of OR, the ring flag stuck at 0) were each
caught by ``reset_meet``. The draw's one mutant in the new logic was caught,
and its one survivor is the read enable of a delay macro, as in 1.0.

The own checks on the release layout are the scan shift simulation through
all 16 chains (chain 7 now 520 flip-flops), the four-state reset simulation
on the patched RTL, the equivalence proof of the release netlist against its patched RTL,
and the Vt, clock, route, bump and hand-off checks. The equivalence proof found no
relation within 500 s until both resets were named and held for 16 ticks,
with registers that no reset sets chosen after it. It then proved the
netlist in 127 s, so the proof covers the states that follow a reset, and
the release netlist with one inverter made a buffer fails under the same
settings. The hand-off views were rewritten from this layout, and the shift
view's read-back first gave -5345.55 ps of setup, because the used spare
flip-flop's enable was left free. It is now held like every chained
flip-flop, and the read-back gives 309.75 ps as in 1.0.

Not run on this layout: scan patterns or fault coverage, a top-level trial
of the release views, and a timed check of a first flag sample that
resolves late, which simulation cannot show.
