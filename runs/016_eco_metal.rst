.. ===========================================================================
.. 016_eco_metal.rst : metal ECO step of release 1.1 (RS-9)
.. ===========================================================================

=========================================
Run 016: metal ECO step for RS-9
=========================================

Release 1.1 is made as an ECO on the signed-off database of release 1.0
(run 014), which ``make final`` still rebuilds from the frozen sources. The
RTL, model and bench changes are patches in ``eco/``, and ``make
eco_sources`` applies them to a copy for each step. This run is the first
step, ``make eco_metal`` (``flow/eco_metal.tcl``), which makes review case
RS-9 with spare cells only. It reads sign-off's extraction of the 1.0
layout for the slack before the edit, and the flow's final stage writes the
database, DEF and GDS. The step took 33 s, and the final stage and GDS
about a minute more.

The SAM comparators of the 1.0 netlist end in two nets, the match of the odd
alignment (``_019583_``, an AND5) and the mismatch of the even one
(``_037244_``, an OR4). Every use of the mark (state, count, odd_mark,
``fmt_sam_found`` and the burst clock gate) goes through them, so both are
gated with the servo context's bit, bit 7 of ``u_context.entry_in_use``,
whose register's QN is the inverse of that bit. The edits are listed below.

================================ ==================================================
Spare cell                       Connection
================================ ==================================================
``spare_eq_18_inv_0``            inverts the odd match
``spare_eq_18_nor2_0``           odd mark, from the inverted match and the
                                 inverted servo bit, to the two loads of the match
``spare_eq_18_nor2_1``           even mark, from the mismatch and the inverted
                                 servo bit
``spare_eq_18_inv_1``            inverts the even mark, to the two loads of the
                                 mismatch
``spare_eq_11_buf_0``            drives the 80 um branch of the inverted servo bit
                                 from beside its register
================================ ==================================================

The first attempt had no buffer. The servo bit's register then drove the
long branch itself, and the flow's extraction after the edit read
-47.1 ps of setup on its paths into the tap macros, against +104.8 ps before.
With the spare buffer beside the register those paths kept their slack, and
the step ended with the flow's figures of 1.0 (setup +14.07 ps, hold
+7.75 ps). The edited nets read, in the flow's extraction:

::

    eco: net eco_sam_mark_odd             setup    30.39 ps  hold   103.96 ps
    eco: net eco_sam_mark_even_n          setup    28.01 ps  hold   110.17 ps
    eco: net _000357_                     setup    40.85 ps  hold    43.97 ps
    eco: net eco_sam_not_servo            setup    90.33 ps  hold   107.98 ps

The ten nets rerouted are the two comparator nets, the servo bit and its
buffered branch, the four new nets and the two tie nets of the used groups.
Their wires were destroyed inside an incremental global route, and the
detailed router left no marker. No filler was taken out or put back, since
a metal step moves no cell and runs no filler command, and the layout has
no metal fill to redo.

The first whole sign-off of the step failed in equiv and rtl on 65
registers of the servo demodulator. The RS-9 patch had added the servo bit
as an output of the context controller but had not connected it at the top,
so the patched RTL never found a mark, and the bench had failed on
``fmt_sam_found`` for the same reason. The patch was corrected, and the
layout, which had been right, was kept. The configuration
``signoff/rfe_metal.toml`` starts from the 1.0 DEF and keeps
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, with
goals set from the plan before the run. The whole run with ``--record``
ended in SIGNOFF PASS with 29 checks passed.

::

    PASS  frozen       5 of 5 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS rfe-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures and the goals set on them are listed below.

======================== ============== ============
Frozen figure            Goal           Run 016
======================== ============== ============
Cells added              at most 0      0
Cells removed            at most 0      0
Cells moved              at most 0      0
Nets rerouted            at most 60     10
======================== ============== ============

Sign-off's figures of run 014 and of this step are tabled in run 017 beside
those of release 1.1. The equivalence proof of this step's netlist against its
patched RTL found no relation within its 500 s budget with the hints of the
1.0 synthesis, and passed in 19 s with those of the step's own synthesis.
