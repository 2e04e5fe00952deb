.. ===========================================================================
.. 001_trial_synthesis.rst : first cell counts and the choice of EQ_TAPS
.. ===========================================================================

=====================================
Run 001: trial synthesis and EQ_TAPS
=====================================

The first full synthesis of the RTL (commit 5f75436) was run at three values
of ``EQ_TAPS`` with the project's synthesis script at high effort, SS
libraries of all three Vt flavours, 8 threads (``make synth EQ_TAPS=N``).
The counts are listed below.

========= ======== ============ ================= ==============
EQ_TAPS   Cells    Area (um2)   Slack, ideal (ps) Macros
========= ======== ============ ================= ==============
8         27,635    8,609       -72               7
18        44,013   13,031       -143              11
20        48,303   14,292       -125              12
========= ======== ============ ================= ==============

Each tap per reader pair costs about 1,640 cells. The specification's
planned size is about 81,000 cells at 18 taps, and the parameter may be set
from 8 to 20 to come nearest it. No value reaches it: the implementation is
smaller than the plan's estimate, mainly because the equalizer shares one
sign delay line per row instead of one per stage, keeps partial sums in
carry-save form with Booth products, and stores 15 bits of each 16-bit
accumulator. Logic is not added to reach a size.

``EQ_TAPS`` is set to 20, the value nearest the planned size. The tap macro
count is then ``ceil(20 / 3) = 7``, so the block holds 12 macros in place of
the plan's 11. The slack above is the synthesis estimate with ideal clocks
and wires by fan-out, before any repair, and is not a sign-off figure.
