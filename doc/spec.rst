.. ===========================================================================
.. spec.rst : block specification of the read front end
.. ===========================================================================

=========================================
Mevagissey-RFE read front end: datasheet
=========================================

1 Overview
==========

The read front end serves one actuator of a two-reader TDMR hard-disk SoC.
Two readers on the same track each deliver two 7-bit two's-complement ADC
samples per ``clk_core`` cycle. The block aligns the readers down-track,
interpolates both streams onto the symbol grid, recovers timing with coupled
loops, combines both readers in one adaptive equalizer and demodulates the
servo fields. Every cycle that is not a hold cycle it sends two equalized
8-bit samples to the detector. Each servo wedge gives a PES and a track ID to
the formatter. The SoC holds two copies of the block.

The block is one flat level named ``rfe`` on ASAP7. The parameter
``EQ_TAPS`` sets the equalizer taps per reader, from 8 to 20. The block is
built in two configurations, each a layout of its own. Release 1.x has
``EQ_TAPS`` = 20, the value chosen from the first synthesis count
(section 9.1). The derivative rfe18 has ``EQ_TAPS`` = 18 and is built from
release 1.1's sources. Its speed grade ``rfe18_1600`` (release 2.2) is rfe18
at a core clock of 1.6 GHz in place of 1.5 GHz (section 9.7). Where the
configurations differ, this datasheet gives each, and everything else holds
for all. The ports, registers and the register ring
are given in the interface specification, which is part of this
datasheet.

Throughout, a sample is a signed integer, shifts of signed values are
arithmetic, ``sat_n(v)`` clips ``v`` to the range of an ``n``-bit two's-
complement number, and ``sgn(v)`` is +1 for ``v >= 0`` and -1 otherwise.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The block has two clock domains, listed in the table below.

========== ====================== =========== ============================
Clock      ``func``               ``shift``   Source
========== ====================== =========== ============================
clk_core   0.6667 ns (1.5 GHz)    10 ns       AFE sample clock divided by 2
clk_ring   5.0 ns (200 MHz)       10 ns       SoC register ring
========== ====================== =========== ============================

In the speed grade ``rfe18_1600`` ``clk_core`` is 0.625 ns (1.6 GHz) in
``func``, and everything else in the table is unchanged (section 9.7).

The divider is in the AFE, so ``clk_core`` arrives divided. The two clocks
are asynchronous. Only the register-ring handshake and the reset flags cross
between them (section 8).

2.2 Timing reference at the ports
---------------------------------

Every port budget counts from one reference: the mean arrival of
``clk_core`` (or ``clk_ring``) at the block's registers. The block
publishes this insertion delay from the clock pin at SS and FF in the
integration notes, and its hand-off timing views carry it in every port arc.
The SoC must launch and capture the block's port signals against a clock that
reaches its own neighbouring registers at that same arrival. Every port
register of the block lies within 30 ps of the mean arrival.

2.3 Resets
----------

Each domain has an active-low asynchronous reset input. Each passes through
a two-stage synchronizer clocked by its own domain and then acts as a
synchronous reset, because the ASAP7 scan flip-flops have no asynchronous
reset. The ring synchronizer's output is called the ring reset below.

The ring side keeps a core-reset flag of its own, which follows
``rst_core_n`` through two ``clk_ring`` flip-flops and tells the ring side to
refuse core requests (section 8.3). From release 1.1 the core reset waits for
that flag. One more ``clk_core`` flip-flop samples the flag, and the core
synchronizer's second stage takes the first stage's sample of the pin ORed
with the inverse of that flag sample. The second stage therefore enters
reset only once both the pin and the flag have been seen low and set, and it
leaves reset on the pin alone, as in release 1.0. Release 1.0 took the pin
alone, so the core could be in reset while the ring side still took
requests for up to three ``clk_ring`` cycles.

The flag is set at the second ``clk_ring`` edge that samples the pin low,
at most 15.6 ns after the fall (three periods and the 600 ps that the
constraints allow on the pin's path, one period of which covers a first
sample that resolves high). The core reset becomes active at the second or
third ``clk_core`` edge after that and acts at the next one, at most about
19 ns after the fall. The ring side acts on the flag from the edge after
the one that sets it, so the last edge at which the node can still take a
request is the one that sets the flag. That edge comes before the flag is
sampled in ``clk_core`` and therefore at least two ``clk_core`` edges before
the core reset acts, so the node never takes a request at an edge at which
the core reset is active. The core reset needs
``clk_ring`` running, which the SoC's register ring provides.

Core timing after reset is counted from edge E3. Let E1 be the first
``clk_core`` rising edge at which ``rst_core_n`` is sampled high and E2 the
next one. The core reset is inactive from E2, and E3, the edge after E2, is
the first edge at which a core register leaves its reset value. Every core
register has a synchronous reset to zero unless this datasheet gives another
value. The exceptions are the SRAM contents and the handshake's request
synchronizer and read-data register (section 8.3). The read data has no
reset so that a core reset cannot change it after the acknowledge has been
raised. No context-macro access, ring write or write-back is done at a
``clk_core`` edge at which the core reset is active, so a ring write that is
captured at the edge at which the core reset becomes active is lost and sets
NODE.WRITE_LOST.

A reset of one domain leaves the other running. The minimum assertion of
each reset is five ``clk_ring`` periods in ``func`` (25 ns) and ten in
``shift`` (100 ns), for the following reasons.

- ``rst_core_n`` must set the ring side's flag and bring it back into the
  core (at most 19 ns in ``func`` and 71 ns in ``shift``, as above), clear
  the core pipeline (one reset edge) and the handshake. The ring side
  lowers its request at the edge after the one that sets the flag, at most
  20.6 ns after the fall, and the core's request synchronizer sees it low
  two or three ``clk_core`` edges later, before the core leaves reset. Five
  ``clk_ring`` periods leave about 3 ns to spare in ``func``, and ten leave
  about 30 ns in ``shift``. A shorter pulse can end before the core reset
  acts and then leaves the core running.
- ``rst_ring_n`` must reach the ring's internal reset (two synchronizer
  stages and one reset edge) and leave the ring side waiting for the core's
  acknowledge to fall (section 8.3). Five periods cover the three that are
  needed in ``func``. In ``shift`` the acknowledge of a macro access that
  was issued before the drop can take about 100 ns to be seen low (section
  8.3), which the ten periods cover. The ring reset is released two
  ``clk_ring`` edges after ``rst_ring_n`` rises, so the ring side leaves its
  reset at least seven ``clk_ring`` periods after ``rst_ring_n`` falls.

Both resets may be asserted and released together or in any order.

2.4 Clock trees
---------------

In release 1.x, ``clk_core`` clocks 7,774 flip-flops, 149 clock gates and
the 14 clock pins of the twelve memory macros. Of the flip-flops, 901 hang
on the clock directly and the rest behind the gates, 9 to 73 behind each
(run 009). In rfe18 it clocks the 7,217 flip-flops of its 15 scan chains
(run 020) and the 13 clock pins of the eleven macros. The tree is built by
the same rules in both configurations, and the figures of this section are
those of release 1.x. It is rooted at the ``clk_core`` pin in the middle of
the west edge and is built in the parts listed below.

=========== ============================================================
Part        Construction
=========== ============================================================
Trunk       buffered levels from the pin to the leaf drivers, across the
            core (197 um in release 1.x, 189 um in rfe18) on M6
            (horizontal) and M7 (vertical), with a non-default rule of
            0.16 um width and twice the spacing
Gates       each clock gate beside its flip-flops, with a copy for each
            group of them where they span more than 60 um; ICGx1 in LVT
            as synthesized, never resized or swapped by the tree step
Leaves      sink clusters sized by the tree builder, each driven by one
            buffer, on M4 to M7 without the rule
Macros      a branch of two buffers for each macro, taken from the ungated
            trunk three levels above the nearest ungated leaf
=========== ============================================================

The trunk levels are balanced against the gated branches, so that a
flip-flop behind a gate and one on the clock directly see the same
arrival. A clock gate whose flip-flops lie more than 60 um apart would need
a trunk of its own behind it, which lengthens every balanced branch. In
run 009, 25 gates were so spread, all but two of them in the context
controller, whose tap-word stages are spread along the tap array. Each
spread gate gets one copy, so the tree of run 010 holds 174 gates. With the
tap rows fenced over their macros (run 014), 13 gates are so spread and the
tree holds 162. The copies are made by the
flow's clock-tree step after placement and before the tree is built, by
distance and not by region, since 23 of the 25 spread gates lie in the one
centre region. Each copy is named after its original with ``_copyN``
appended and takes the same clock, enable and test enable, so a gated
clock has two drivers of the same function. Sign-off's equivalence check
passed on the layouts of runs 010 and 014 with the copies. The project's
own equivalence proof ended with no answer on them, so it merges each copy
into its original after checking that both take their clock, enable and
test enable from the same nets, and then proves the netlist.

The trunk rule's width is the first that the width table of M6 and M7
allows above the default of 0.032 um. Twice the default width is not in
that table, and the router routes such a rule at the default width.

Each region's copy of the hold ``H`` (section 4) drives the enables of the
gates in its region. Where a held register must still take a context load
or only updates with LMS or a loop enabled (sections 5 and 7.2), the enable
is formed from ``H`` and those terms in the same cycle, and registers that
are loaded are gated apart from registers that are only held. The enable
is launched at the arrival of a leaf and captured at the gate's clock pin,
which is earlier by one gated branch (the gate and its leaf levels, about
80 ps at SS). The gating check of the sign-off times that path, which has
about 550 ps at SS before the launch and the enable logic.

The macros' clock pins take no part in the balancing. They are left out
while the tree is built. Each macro then gets a buffer beside a trunk
driver three levels above the ungated leaf nearest to the macro, and a
second buffer at its clock pins, which drives both pins of a 1R1W macro. No
macro is behind a clock gate, because the context controller and the
alignment delay are never held. A macro pin loads its net as much as some
fifty flip-flops, so a macro on a shared leaf would make that leaf late (84
flip-flops about 40 ps late in a trial of run 010). The macros are clocked
about one buffer level ahead of the flip-flops around them, because their
views ask for a hold time of 50 ps. That arrival was not measured apart
from the flip-flops. The hold at the macro inputs is met by the flow's
hold repair, whose buffers run 010 counts.

Every cell of the tree is a buffer, so no level inverts the clock. Rise and
fall delays differ, so the duty cycle is not kept exactly. Nothing in the
block uses the falling edge, and the sign-off's pulse-width check covers
the flip-flops and the gates. The cells are listed below. The builder picks
the size of each buffer by its load.

=========== =================================== ===========================
Level       Cells                               Vt
=========== =================================== ===========================
Trunk       BUFx2 to BUFx24                     SLVT
Leaves      BUFx2 to BUFx24                     LVT
Macros      BUFx4 at the trunk, BUFx8 at pins   SLVT
Gates       ICGx1 (behind ``rfe_clock_gate``)   LVT, as synthesized
=========== =================================== ===========================

The trunk is in SLVT because the tree carries the 5% derates of sign-off on
its whole depth wherever launch and capture branches part. At SS the SLVT
buffers take 0.67 to 0.70 times the delay of RVT buffers at the same load.
The leaves are in LVT because they are three in four of the tree's buffers
and most of its power. An SLVT leaf level cost 0.5 mW in the trials of
run 010. In that run the tree has 298 SLVT buffers in 54,544 placed cells,
and the SLVT share is 18.5%, well under the limit of 35% (section 9.3). The
repair at global route keeps each cell's Vt, because it would otherwise
spend the slack that the tree frees on SLVT logic.

The clock-pin slew is kept at most 40 ps at TT, against the sign-off limit
of 60 ps. The port registers take no branch of their own. They are
clustered with their neighbours, and they must lie within 30 ps of the mean
arrival at SS and FF (section 2.2). The mean and the skew are taken over the
flip-flops' clock pins (gates and macros excluded), with propagated clocks
and without derates. A skew of at most 30 ps at each corner over those pins
keeps every port register in the window.

The targets of the ``clk_core`` tree are given below, with the figures of
the stock tree of run 009, of this tree in run 010, and of the released
layout of run 014, which adds the spare cells, the fenced tap rows and the
5.4 um supply straps.

============================== ======== ======== ======== ========
Figure                         Run 009  Target   Run 010  Run 014
============================== ======== ======== ======== ========
Insertion, mean, SS            281 ps   210 ps   209 ps   208 ps
Insertion, mean, FF            156 ps   120 ps   132 ps   132 ps
Skew over flip-flops, SS       24.9 ps  25 ps    27.3 ps  23.2 ps
Port registers from the mean   7.7 ps   10 ps    12.4 ps  10.4 ps
Clock-pin slew, TT             34 ps    40 ps    32 ps    33 ps
============================== ======== ======== ======== ========

The insertion target is estimated level by level on the clock path of the
register that the worst setup path of run 009 is timed against, which
arrives 10 ps after the mean. Its pin and the port's driving cell take
7 ps, the clock gate 21 ps and the last wire 1 ps, and these are kept. Its
six buffer levels took 263 ps in RVT, which is 181 ps at the SLVT ratio of
0.69, so the path comes to 210 ps. The 10 ps by which it lies above the
mean are plain margin against the estimate. The wider trunk wires are not
counted, and the wire share of each level was scaled with the cells, which
overstates the gain. The FF target is the SS target at the FF-to-SS ratio
of run 009 (0.56), which belongs to the RVT tree. The wire share, which is
the same at both corners, is larger in a tree of faster buffers, so the FF
insertion came out at 132 ps. The tree reached the SS target with LVT
leaves, and missed the FF target and the skew and port targets, which are
within the sign-off limits.

``clk_ring`` clocks the 159 flip-flops of the ring node near its pin on
the south edge and has no clock gate. Its tree is built in the same call
of the builder, which takes one buffer list for both clocks, so it has the
same cells and no trunk rule: one buffer at the pin and one level of leaf
clusters. The plan's RVT for the ring domain therefore holds for its logic
and flip-flops and not for its few tree buffers. The tree reached 105 ps at
SS in run 009 and 74 ps in run 010. Its port registers must lie within
30 ps of its mean, as for ``clk_core``.

The insertion delays that the SoC aligns its neighbouring registers to are
given for each configuration in the integration notes, section 2.

Release 2.1 of rfe18: macro clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 of rfe18 has the function, ports, outline and limits of
release 2.0 and draws less power. In release 2.0 every macro clock pin
toggles in every cycle, and the macro views charge each edge of a clock pin
whether or not the macro is accessed, so the eleven macros draw most of the
block's power (run 027). Release 2.1 puts each of the 13 macro clock pins
behind a clock gate of its own. Release 1.x and release 2.0 keep the
ungated macros described above.

============= ================ ===============================================
Macro         Gate             Enable (the port's access in the next edge)
============= ================ ===============================================
256x64 macro  ``u_clock_gate`` chip enable: switch read, write-back (tap
                               macros), ring read or write of that macro
1R1W read     ``u_read_gate``  read enable: group phase 2
1R1W write    ``u_write_gate`` write enable: group phase 0 with a group
                               count above 0
============= ================ ===============================================

Each gate is an ICG behind ``rfe_clock_gate`` inside the macro's wrapper,
with ``scan_en`` as its test enable. Its enable is the macro pin's enable of
release 2.0 ORed with the synchronized core reset. The pin's enable is
formed in the cycle before the edge at which the macro samples it, from the
same registers as in release 2.0 (the switch steps, the write-back flags,
the synchronized ring request with its pending and issued flags, the
captured request address, the switch-due terms, the core reset, and the
group phase and count), so no stage is added to any path: the context load stays 6 cycles, the interpolator-to-phase
latency 13 cycles and the throughput 1.9612 samples a cycle. A macro that
is not accessed in a cycle gets no clock edge and keeps its read output,
which is what it does in release 2.0 with its enable low, so every read
result and every port is unchanged cycle for cycle. The gate is open while
the core reset is asserted, so the macros are clocked through a reset as in
release 2.0. No access is issued while the reset is asserted, so that term
changes no macro's contents or output, and no simulation can see it. In shift mode the test enable opens every gate, so every macro
is clocked in shift as in release 2.0. ``clk_ring`` clocks no macro.

In the tree, each gate replaces nothing and joins the macro's branch. The
gate's clock pin is left out of the tree while it is built, as the macro
pins are in release 2.0. The branch is then built as in release 2.0, a
buffer beside a trunk driver and a buffer at the macro's clock pin, with
the gate between them, placed at the pin buffer. A 1R1W macro has two
gates on one feed buffer and a pin buffer behind each gate. The gate
delays the macro's clock, which gains setup into the macro and loses hold
into it. To keep the macro about one buffer level ahead of the flip-flops
around it, the feed is taken one trunk level higher than in release 2.0,
four levels above the nearest ungated leaf. That level lies near the
centre of the core, so each feed net runs up to 90 um to its macro and
takes the trunk's non-default rule. Each macro pin's arrival must
lie within 20 ps of its release 2.0 arrival at SS and at FF. The gate's
clock pin is reached one pin buffer earlier than the macro pin, and the
enable is launched at a leaf, so the enable path is shorter than the path
into the macro's enable pin by that buffer and the OR gate. The sign-off's
gating check times every gate enable. The pin buffers behind the gates are
LVT, because a gated branch toggles only on an access. Arrivals and the
enable slack are given with the run that measures them in the integration
notes, section 2.

No register gate is added and no term of a release 2.0 gate enable is
changed in release 2.1. The measured breakdown of release 2.0 (run 027)
gives the macros 77.81 mW of 101.70 mW at TT, the flip-flops 9.16 mW and
the clock tree 5.17 mW (14% together). With each macro pin clocked only
on its accesses, the macro clock pins fall from about 52 mW to about 4 mW
on the workload, which puts the block at about 54 mW, under its target of
65 mW. That figure is an estimate, because the macro views charge a clock
edge the same energy with or without an access, and the limits add a
fixed 2.0 or 3.0 mW to each macro. Register gating by activity and operand
isolation are therefore not used. Release 2.1 must also keep the SLVT share
at most release 2.0's 21.83% (11,241 of 51,491 cells) and the leakage at
most release 2.0's 1.5593 mW at TT.

Release 2.1 is built from release 2.0's sources with one more patch,
which adds the gates and takes ``scan_en`` and the core reset into both
macro wrappers and ``scan_en`` into the capture unit. It has its own
layout on rfe18's outline, its own sign-off configuration (``rfe18-power``)
and its own hand-off views. Release 2.0 and release 1.x are rebuilt from
their own sources and settings, unchanged.

3 Data flow
===========

The units are listed in data-flow order, with their floorplan regions.

================ ================== =========================================== =======
Unit             Module             Function                                    Region
================ ================== =========================================== =======
Input capture    ``rfe_capture``    ADC registers, alignment delay, gain and    West
                                    DC-offset loops
Interpolator     ``rfe_interp``     4-tap, 32-phase interpolation per reader    West
Timing loops     ``rfe_timing``     NCO, frequency and reader phases, hold      West
Joint equalizer  ``rfe_eq``         two transposed rows, LMS, row sums,         Centre,
                                    rounding, slicer, timing error              east end
Servo            ``rfe_servo``      SAM, track ID, bursts, PES                  North
Context          ``rfe_context``    context macros, switch, write-back,         South,
                                    core side of the ring handshake             centre
Ring node        ``rfe_ring``       ring stop, ring side of the handshake       South
================ ================== =========================================== =======

The per-reader timing error uses that reader's row output and the joint
decision, so each reader phase is steered by its own reader while both share
the frequency register.

4 The hold
==========

The NCO phase ``P`` (16-bit unsigned fraction of a ``clk_core`` cycle)
advances by the frequency register ``F`` in every cycle that is not a hold
cycle. The registered carry out of ``P + F`` is the hold ``H``:

- if ``H`` is 0: ``P <= (P + F) mod 65536`` and ``H <= carry(P + F)``;
- if ``H`` is 1: ``P`` keeps its value and ``H <= 0``.

A cycle in which ``H`` is 1 is a hold cycle. At the edge that ends a hold
cycle, every held register keeps its value. The held registers are ``P``,
``F``, both reader phases, and every register from the interpolator's first
phase-dependent stage onward: the interpolator stages, the equalizer with its
broadcast, partial sums, coefficients and sign delay lines, the row sums, the
decision stage, the timing-error and loop-filter stages and the servo
demodulator. The ADC registers, the alignment delay, the sample window, the
gain and offset loops, the context controller, the ring node and the port
valid and strobe registers are not held. A context load (section 7.2) writes
its registers even at the end of a hold cycle.

``H`` is kept in one copy per floorplan region, each loaded from the same
carry, and each copy drives the enables of the clock gates in its region.
No register stands on the hold beyond its copy, so every region stalls on
the same edge. The pair that would be computed from the wrapped phase is
never formed, and ``P`` does not advance in the hold cycle.

``F`` is limited to 0 to 1310, which is 1/50 of a cycle rounded down in
steps of 2^-16. Two holds are therefore at least 50 cycles apart
(65536 / 1310 = 50.03).

5 Datapath
==========

5.1 Stages
----------

The stages below are counted from the edge that loads a sample pair into the
sample window (stage W, edge 0). Each stage is one register rank. Held
stages skip an edge in a hold cycle, so each hold adds one cycle to the
count for data that is in a held stage at that time.

===== ===== ================================================== =========
Edge  Stage Content                                            Held
===== ===== ================================================== =========
0     W     capture output pair into the sample window          no
1     I1    selected samples and coefficient row per output     yes
2     I2    sixteen interpolation products                      yes
3     I3    interpolated pair per reader                        yes
4     B1    broadcast source: even, odd and previous odd        yes
5     B2    broadcast at each tap group                         yes
6     S     partial sums of the tap stages (stage 0 at east)    yes
7     R     resolved row outputs and joint sums                 yes
8     D1    detector output, decisions, error signs, yq         yes
9     D2    timing errors; servo registers take the D1 pair     yes
10    L1    loop filter: error sum                              yes
11    L2    loop filter: shifted increments                     yes
12    U     update of F and the reader phases                   yes
===== ===== ================================================== =========

The interpolator input registers are the capture output register, which is
rank W0 of the sample window, and the ranks W1 to W4 behind it (section
5.4). The loop latency is counted from the edge that loads the window rank
that I1 reads to the edge at which the update that it causes reaches a
phase register: 12 cycles to the reader phases at U, and 13 to ``P``
through ``F``, plus one for each hold in between. Holds are at least 50
cycles apart, so the latency is at most 14, which is the specification's
limit.

5.2 Input capture
-----------------

Each reader ``r`` (a, b) has an ADC register that loads ``afe_adc_r`` at
every edge. The pair that it loads at edge E3 + i is pair ``i``, holding
samples ``x_r[2i]`` (bits 6:0) and ``x_r[2i+1]`` (bits 13:7). Samples of
negative index are zero.

The alignment delay ``D_r`` (0 to 1023 samples) is split into a coarse part
``c = D_r >> 3`` and a fine part ``f = D_r & 7``. The capture works in groups
of four cycles. Group ``g`` holds pairs ``4g`` to ``4g+3``, and its eight
samples form word ``w(g) = x[8g .. 8g+7]``, written into the delay macro at
address ``g mod 128`` at edge E3 + 4g + 4. ``w(g)`` is zero for ``g < 0``.

For output group ``G``, let ``c_G`` and ``f_G`` be the parts of the delay
register's value after edge E3 + 4G - 4. The 16-sample window of the group is
``V_G[0..7] = w(G - 3 - c_(G-1))`` and ``V_G[8..15] = w(G - 2 - c_G)``. At
edge E3 + 4G + k + 1 (k = 0 to 3) the capture output register loads, as
samples j = 0 and 1,

    s_r[j] = V_G[8 + 2k + j - f_G]

With a steady delay ``D``, the pair loaded at edge E3 + m therefore holds
``x[2m - 18 - D + j]``, a base latency of 18 samples. After a change of
delay, the first group uses the older word of the previous coarse value, as
the formula gives. The delay register loads only with a context (section
7.2) and resets to 0.

5.3 Gain and offset loops
-------------------------

Each reader has a 16-bit unsigned gain accumulator ``GA`` and a 16-bit signed
offset accumulator ``OA``, updated at every edge from the two samples in the
ADC register (``x0``, ``x1``) and the reader's target amplitude ``T``
(7 bits, from the context):

    GA <= clip(GA + gain_step * (e(x0) + e(x1)), 0, 65535)

    OA <= clip(OA - offset_step * (s(x0) + s(x1)), -32768, 32767)

where ``e(x)`` is +1 if ``|x| < T``, -1 if ``|x| > T`` and 0 otherwise, and
``s(x)`` is +1, 0 or -1 for a positive, zero or negative ``x``. The steps
come from LOOP_CTRL. A context load sets ``GA = {gain, 8'h00}`` and
``OA = {offset, 8'h00}`` and wins over the update at the same edge. The port registers ``afe_gain_r`` and
``afe_offset_r`` load ``GA[15:8]`` and ``OA[15:8]`` at every edge.

5.4 Interpolator
----------------

The sample window of each reader has five ranks. W0 is the capture output
register and W1 to W4 load from the rank before them at every edge, so the
window holds samples ``s[2q-8 .. 2q+1]`` when pair ``q`` is in W0. The phase of
reader ``r`` is

    theta_r = P + PH_r

in steps of 2^-16 cycle, where ``PH_r`` is the reader phase (17-bit signed,
-65536 to 65535). The sample offset is ``k = floor(theta_r / 32768)``
(-2 to 3) and the table index is ``mu = (theta_r mod 32768) >> 10``
(0 to 31). Output ``j`` (0, 1) is

    acc_j = sum over i = 0..3 of h[mu][i] * s[2q - 6 + k + j + i]

    y_j = sat_8((acc_j + 16) >> 5)

Stage I1 takes ``P``, ``PH_r`` and the window as they are after the same edge
and registers the four selected samples per output and the table row. I2
registers the sixteen products and I3 the rounded, saturated pair.

The table is the cubic Lagrange interpolator at ``mu / 32``, scaled by 64 and
rounded to nearest with ties away from zero. The table below is generated by
doc/gen/interp_table.py.

   ===== ===== ===== ===== =====
   mu    h0    h1    h2    h3
   ===== ===== ===== ===== =====
   0     0     64    0     0
   1     -1    63    2     0
   2     -1    62    4     -1
   3     -2    60    6     -1
   4     -2    59    8     -1
   5     -3    58    11    -2
   6     -3    56    13    -2
   7     -3    54    15    -2
   8     -4    53    18    -3
   9     -4    51    20    -3
   10    -4    49    22    -3
   11    -4    47    24    -3
   12    -4    45    27    -3
   13    -4    43    29    -4
   14    -4    40    31    -4
   15    -4    38    34    -4
   16    -4    36    36    -4
   17    -4    34    38    -4
   18    -4    31    40    -4
   19    -4    29    43    -4
   20    -3    27    45    -4
   21    -3    24    47    -4
   22    -3    22    49    -4
   23    -3    20    51    -4
   24    -3    18    53    -4
   25    -2    15    54    -3
   26    -2    13    56    -3
   27    -2    11    58    -3
   28    -1    8     59    -2
   29    -1    6     60    -2
   30    -1    4     62    -1
   31    0     2     63    -1
   ===== ===== ===== ===== =====

5.5 Joint equalizer
-------------------

Each reader has one row of ``N = EQ_TAPS`` taps in transposed form. Tap
``i`` holds a 16-bit signed accumulator ``A_i`` whose upper ten bits are the
coefficient ``c_i = A_i >> 6``. A row has ``M = ceil(N/2)`` stages. Stage
``m`` holds taps ``2m`` and ``2m+1``; with ``N`` odd the last stage has only
tap ``2m``, and a missing tap contributes nothing. Stage 0 is at the east
(output) end.

B1 registers the interpolated pair (``xe``, ``xo``) and the odd sample of the
previous pair (``xp``). B2 is a second rank with the same content, placed at
each group of tap stages, so every stage sees the samples after the same
two edges. The partial sums, at every edge that is not held, are

    SE[m] <= SE[m+1] + c_(2m) * xe + c_(2m+1) * xp

    SO[m] <= SO[m+1] + c_(2m) * xo + c_(2m+1) * xe

with ``SE[M] = SO[M] = 0`` and ``xe``, ``xo``, ``xp`` from B2. The values are
exact integers. The implementation keeps them in carry-save form and
resolves them once, in stage R, which registers each row's ``ye = SE[0]``
and ``yo = SO[0]`` and the joint sums ``ze = ye_a + ye_b`` and
``zo = yo_a + yo_b``. No width can overflow at ``EQ_TAPS`` up to 20.

Stage D1 registers, for each of the two samples (``z`` = ``ze`` or ``zo``):

- the detector sample ``d = sat_8(sign(z) * ((|z| + 64) >> 7))``, that is
  ``z / 128`` rounded to nearest with ties away from zero and saturated,
  where ``sign(z)`` is -1 for negative ``z`` and +1 otherwise;
- the ternary decision ``a`` = +1 if ``z >= 128 * TH``, -1 if
  ``z <= -128 * TH``, else 0;
- the error sign ``se = sgn(z - 128 * TA * a)``;
- per reader, ``yq = sat_9(y >> 7)`` of that reader's row output.

``TH`` and ``TA`` are the slicer threshold and target level from EQ_CTRL.
``det_data`` is the D1 detector pair, the earlier sample in bits 7:0.

5.6 Sign-sign LMS
-----------------

The error signs of D1 are broadcast back along each row through two
registers (E1 at the source, E2 at each tap group), like the samples. Each
stage ``m`` delays the sign bits of its B2 samples by ``m + 5`` stage updates,
so that the error of an output pair meets the samples that formed it. Let
``ee`` and ``eo`` be the error signs in E2 and ``ve``, ``vo``, ``vp`` the
signs of ``xe``, ``xo``, ``xp`` from ``m + 5`` updates earlier. At every
edge that is not held, with ``LMS`` enabled:

    A_(2m)   <= clip(A_(2m)   - mu_step * (ee * ve + eo * vo), -32768, 32767)

    A_(2m+1) <= clip(A_(2m+1) - mu_step * (ee * vp + eo * ve), -32768, 32767)

``mu_step`` is the 8-bit step from EQ_CTRL. ``LMS`` is enabled when the
formatter input registers, in the cycle before the edge, hold read gate 1
and servo gate 0. A context load sets ``A_i = {c_i, 6'b0}`` and wins over
the update. The sign delay lines, E1 and E2 reset to zero, that is sign +1.

5.7 Timing error and loop filter
--------------------------------

Stage D2 registers, per reader, the Mueller and Muller error of the pair in
D1 (``yqe``, ``yqo``, ``ae``, ``ao``) and the odd values of the previous D1
pair (``yqp``, ``ap``):

    e_r = yqe * ap - yqp * ae + yqo * ae - yqe * ao

The loop integrators carry fraction bits below the units that the NCO and
the interpolator use, so that small errors still move them. The reader phase
integrator ``PHX_r`` has 8 more bits than ``PH_r = PHX_r >> 8`` (25-bit
signed) and the frequency integrator ``FX`` 12 more than ``F = FX >> 12``
(23-bit unsigned). L1 registers ``e_a``, ``e_b`` and their sum. L2 registers

    dPHX_r = (e_r * 256) >> SP

    dFX = ((e_a + e_b) * 4096) >> SF

and at edge U, if the loop is enabled,

    PHX_r <= clip(PHX_r + dPHX_r, -65536 * 256, 65535 * 256 + 255)

    FX <= clip(FX + dFX, 0, 1310 * 4096)

The loop is enabled when the formatter input registers, in the cycle before
the edge, hold read gate 1 or servo gate 1. ``SP`` and ``SF`` come from
LOOP_CTRL. Above 8 and 12 respectively the shifts drop fraction bits, and
the floor of the shift then biases small errors downwards, so firmware keeps
them at or below these values. A context load sets ``PHX_r = PH * 256`` and
``FX = min(F, 1310) * 4096`` and wins over the update.

6 Servo demodulator
===================

The servo demodulator's registers take the D1 pair at every edge that is not
held (stage D2), in the states idle, search, track ID, bursts, result,
output and done. Below, "the gate" is the formatter's servo gate register in
the cycle before the edge. At any edge that is not held and at which the
gate is 0, the state becomes idle. At an edge at which the gate is 0, no
mark is found and no result is loaded. From idle with the gate at 1 it
becomes search. From release 1.1 the search is held while the context in use
is not a servo context, so that every mark is decided with the SAM pattern
of the servo context in use (section 6.1). The data-bit shift register and
the saved odd-sample terms of sections 6.2 and 6.3 update at every edge that
is not held, in every state.

6.1 Servo address mark
----------------------

A 16-bit shift register ``SR`` takes the data bits ``b = (d >= 0)`` of each
pair, even sample first, newest bit in bit 0. At an edge in search at which
a servo context is in use (bit 7 of the entry in use, which the register
``STATUS`` of the interface specification shows, is set), with ``be`` and ``bo`` the bits
of the D1 pair, the mark is found when
``{SR[13:0], be, bo}`` equals the SAM pattern of the servo parameters (the
mark ends on the odd sample, checked first) or when ``{SR[14:0], be}`` equals
it (the mark ends on the even sample). The D1 pair at that edge is pair
``c``. The state becomes track ID, and ``fmt_sam_found`` is high in the single
cycle after that edge. The search is not repeated until the state has been
idle again.

The match compares signs only, and a detector sample of 0 gives the bit 1.
A mark is therefore decided by the signal only when each of its 16 detector
samples lies clearly on the side of zero that its symbol gives. At about
one sample per symbol, a sample taken at a symbol transition lies near
zero, and its sign then follows the interpolator's table row (section 5.4),
which moves with ``P``. A mark is decided with a margin when the sampling
points lie near the symbol centres while it passes, which the timing loop
(section 5.7) or the reader phases of the servo context (section 7.1) must
bring about before the mark.

At an edge in search at which a data context or no context is in use, no
mark is found, whatever ``SR`` holds. The servo context is loaded at edge 6
of the switch that the gate's rise starts (section 7.2), together with its
SAM pattern, so the first edge at which a mark can be found is edge 7, which
is 7 cycles after the edge that registers the gate. A format must therefore
end its mark at pair 7 or later, counted from the edge that registers the
gate. The alignment delay loads at edge 6 as well, and pairs captured with
the old delay can still reach D1 at edge 29 (sections 5.1, 5.2 and 5.4).
When the servo context's alignment delay differs from that of the context in
use before the switch, every sample of the mark must therefore reach D1 at
edge 30 or later, plus one edge for each hold after edge 6. ``SR`` keeps
shifting while the search is held, so a mark that starts before edge 7 and
ends after it is found. Release 1.0 searched from edge 2 with the SAM
pattern of the context that was in use before the switch. While CTRL.ENABLE
is clear no switch starts, so a gate that rises while a data context or no
context is in use finds no mark, and the wedge gives no result. With a gate
level shorter than the 10 cycles of section 7.2, a gate that rises again
while the switch to a data context is still busy finds the outgoing servo
context in use until edge 6 of that switch, and a mark can then be found
with that context's pattern.

6.2 Track ID
------------

Sixteen Manchester bits follow the mark, each two samples long, with the
first bit the Gray code's most significant. The soft metric of a bit whose
samples are ``u0`` and ``u1`` is
``(yq_a[u0] + yq_b[u0]) - (yq_a[u1] + yq_b[u1])``, and the bit is 1 when the
metric is not negative. When the mark ended on an odd sample the bits are the
pairs ``c+1`` to ``c+16``; when it ended on an even sample, bit ``n`` is the
odd sample of pair ``c+n-1`` and the even sample of pair ``c+n``, for
``n`` = 1 to 16. For this the demodulator keeps ``yq_a + yq_b`` of the odd
sample of the previous pair. The track ID is the 16-bit Gray code converted
to binary. After the edge that takes bit 16 the state becomes bursts.

6.3 Bursts and PES
------------------

The bursts A, B, C and D are the 64 samples that follow the track ID's last
sample, 16 each. The edges that take the pairs ``c+17`` to ``c+48`` are in
the state bursts, and the edge that takes pair ``k`` adds to the burst
numbered ``(k-c-17) / 8``, rounded down, with A as 0 and D as 3. After a
mark that ended on an odd sample it adds pair ``k``. After one that ended on
an even sample it adds the odd sample of pair ``k-1`` and the even sample of
pair ``k``, so each burst starts one sample earlier. For this the
demodulator keeps each reader's ``yq`` of the odd sample of the previous
pair. The table gives the first and last sample of each burst.

===== ============================== ==============================
Burst Mark ended on an odd sample    Mark ended on an even sample
===== ============================== ==============================
A     even ``c+17`` to odd ``c+24``  odd ``c+16`` to even ``c+24``
B     even ``c+25`` to odd ``c+32``  odd ``c+24`` to even ``c+32``
C     even ``c+33`` to odd ``c+40``  odd ``c+32`` to even ``c+40``
D     even ``c+41`` to odd ``c+48``  odd ``c+40`` to even ``c+48``
===== ============================== ==============================

Each reader's burst amplitude is the sum of ``|yq|`` over its 16 samples.
Then, per reader,
``N_r = A_r - B_r`` and ``Q_r = C_r - D_r``, and

    N = (WA * N_a + WB * N_b) >> 6

    Q = (WA * Q_a + WB * Q_b) >> 6

    PES = sat_16(((KN * N) >> 4) + ((KQ * Q) >> 4) + PO)

with ``WA``, ``WB``, ``KN``, ``KQ`` 8-bit signed and ``PO`` 16-bit signed
from the servo parameters. After the edge that takes pair ``c+48`` the state
is result. The arithmetic takes four ranks, at the next four edges that are
not held. The first three are in the state result and take the four products
``WA * N_a``, ``WB * N_b``, ``WA * Q_a`` and ``WB * Q_b``, then ``N`` and
``Q``, then ``KN * N`` and ``KQ * Q``, and the third sets the state output.
The fourth is in the state output, loads ``fmt_pes`` and ``fmt_track_id``
and sets the state done. ``fmt_servo_valid`` is high in
the single cycle after that last edge. The demodulator stays in done until
the gate is 0.

The strobes ``fmt_sam_found`` and ``fmt_servo_valid`` are port registers that
are not held. Each loads the strobe condition ANDed with the inverse of the
hold, so it is never high in two cycles for one event.

7 Contexts
==========

7.1 Entries and macros
----------------------

A context entry covers one radial band (0 to 127) and one field kind (data 0,
servo 1). Its index is ``kind * 128 + band``. Each of the 256x64 macros
holds one 64-bit word of every entry.

============ =============== =======================================================
Macro        Ring base       Word content
============ =============== =======================================================
Tap n        0x0000 + 0x200n taps 3n to 3n+2 of reader a and of reader b;
                             bits 63:60 zero
Reader a     0x1000          reader a timing, gain, offset, delay; F
Reader b     0x1200          reader b timing, gain, offset, delay
Servo        0x1400          PES weights and linearization, SAM pattern
============ =============== =======================================================

Tap macro ``n`` holds taps ``3n`` to ``3n+2`` of both readers, so each macro
can lie beside the taps that it holds at any ``EQ_TAPS`` (section 9.3). In its word, bits
``10q+9`` to ``10q`` hold reader a's tap ``3n+q`` for ``q`` = 0 to 2 and
reader b's tap ``3n+q-3`` for ``q`` = 3 to 5. The tap macro count is
``ceil(EQ_TAPS / 3)``, and the slot of a tap past ``EQ_TAPS - 1`` is unused
and written as zero. The macros of the two configurations are listed below.

================================ ======================= =======================
Figure                           Release 1.x             rfe18
================================ ======================= =======================
``EQ_TAPS``                      20                      18
Tap macros                       7 (n = 0 to 6)          6 (n = 0 to 5)
Last tap macro                   6: taps 18 and 19,      5: taps 15 to 17, full
                                 bits 29:20 and 59:50
                                 zero
Context macros                   10                      9
Macros in all                    12                      11
================================ ======================= =======================

The reader words are laid out as follows.

======== ======== ============================================================
Bits     Field    Use
======== ======== ============================================================
16:0     PH       reader phase, 17-bit signed
26:17    D        alignment delay, 0 to 1023
34:27    GAIN     initial gain code
42:35    OFFSET   initial offset code, signed
49:43    T        target amplitude of the gain loop
60:50    F        frequency, reader a only; loaded as min(F, 1310)
63:61    --       unused
======== ======== ============================================================

The servo word holds ``WA`` (7:0), ``WB`` (15:8), ``KN`` (23:16), ``KQ``
(31:24), ``PO`` (47:32) and the SAM pattern (63:48).

7.2 Switch
----------

After a core reset no context is in use, and the controller starts no switch
until CTRL.ENABLE is set over the ring, so nothing is loaded from an
unprogrammed macro. Until the first load the context registers keep their
reset values, while the loops and LMS run as usual. Clearing ENABLE stops
further switches and leaves the context in use loaded. A switch in progress
completes. In every cycle in which it
is idle and enabled, the controller compares the formatter's servo gate
register with the kind of the context in use. When no context is in use or
the two differ, a switch starts at the next edge, which registers the entry
index from the servo gate and band registers of that cycle. A band change
alone does not start a switch.

The switch below starts at edge 1. When it follows a gate change, edge 0 is
the edge that registered the new gate.

==== ===========================================================================
Edge Action
==== ===========================================================================
1    entry index ``{gate, band}`` registered; write-back decision taken
2    all context macros read at that index (ten in release 1.x, nine in
     rfe18)
3    macro outputs registered
4    first distribution stage
5    second distribution stage
6    every tap and loop register loads the new context; the data taps in use
     are captured for write-back
7    first gather stage
8    second gather stage
9    write-back of the armed tap words to the data entry in use
==== ===========================================================================

From the gate's registration to the new context in every tap and loop
register is 6 cycles against the specification's 8. The entry and kind in
use change at edge 6. The controller is busy
from edge 1 to edge 9 and compares again in the cycle after edge 9, so an
edge that comes while it is busy is acted on then, and a level that returns
before then causes no second switch.

A ring access to a macro is issued at the edge at which it reaches the
macro. In a cycle in which the controller is idle, a captured access that
has not been issued is issued at the next edge if no switch is due, or if
the cycle is the first after a switch (the cycle after its edge 9). A switch
that is due in that first cycle is then compared again in the next cycle,
with that cycle's gate and band, and starts one edge later if the gate still
differs from the kind in use. In any other idle cycle a due switch goes
first. An access therefore waits for at most one switch and is issued at
most 10 edges after the edge that captured it.

The 8-cycle bound holds while CTRL.ENABLE is set and the servo gate stays at
each level for at least 10 cycles, which the SoC's formatter must observe
(servo gates last hundreds of cycles). No switch is then due in the first
cycle after another, so no ring access delays one. The new context is loaded
at edge 6, 6 cycles after the edge that registers the gate and 7 after the
formatter's edge that launches it, so the bound has one cycle to spare. With
shorter levels the delays of successive switches can add up, and no bound is
given. The edge table, the 8-cycle bound and the 10-cycle gate levels are
the same in both configurations.

The context controller is never held (section 4), so a hold at any edge of
the switch, 1 to 9, moves none of its edges. A hold at edge 6 leaves the
load its priority, because a context load writes its registers even at the
end of a hold cycle (section 4). This holds in both configurations.

The loaded registers are the tap accumulators, ``PH_a``, ``PH_b``, ``F``,
``GA``, ``OA``, ``T`` and ``D`` of each reader, and the servo parameters.

7.3 Write-back
--------------

The write-back is armed for each tap word of the entry in use on its own.
Loading a data context arms every tap word, and loading a servo context or a
core reset disarms all of them. A ring write to a tap macro at the data
entry in use disarms that tap word alone, at the edge at which the write
reaches the macro. A switch decides at edge 1 which words are armed and
writes only those at edge 9, with the taps captured at edge 6, to the data
entry that was in use before edge 6. Bit 9 of STATUS reads 1 while any tap
word is armed. A ring write to the taps of the data entry in use therefore
wins over the tap word that it writes. A write before the switch disarms
that word, and a write that arrives during the switch waits until edge 9 has
passed and then overwrites the word. The other words keep their adaptation,
so firmware that replaces a whole tap set writes every tap word of the entry
in use, which cancels the whole write-back.

8 Register ring
===============

The node's ring protocol, address map and ordering rules are given in the
interface specification. This section gives the clock-crossing structure.

8.1 Forwarding
--------------

The forwarding registers (``ring_out_*``) have no reset and load at every
``clk_ring`` edge, so the ring keeps working for other nodes while this
node is in reset. A header's hop count is decremented at every node,
including the node that takes the request and a node in reset.

8.2 Ring-side states
--------------------

The ring side holds one request at a time in the states idle, write data,
request, drop, read done and read error. The ring reset leaves it in drop,
waiting for the core's acknowledge to be low.

8.3 Handshake
-------------

Requests cross to ``clk_core`` by a four-phase handshake. The ring side
raises ``req`` with the command, address and 64-bit write data already
stable, and keeps them stable until the acknowledge has been seen low again.
The core side synchronizes ``req`` through two flip-flops that have no reset.
When the synchronized ``req`` is high and ``ack`` low in a cycle and no
request is pending, the next edge captures the command, address and data.
The request is pending from that edge to the edge that raises ``ack`` or
drops it. A control-register access is done at the edge after the capture
edge, which raises ``ack``. A macro access is issued at the edge at which it
reaches the macro (section 7.2), and ``ack`` rises with the read data at the
edge after. The core side lowers ``ack`` at the edge after a cycle in which
the synchronized ``req`` is low. The ring side synchronizes ``ack`` through
two flip-flops that have no reset, and the ``rst_core_n`` pin through two
more, which give the core-reset flag. The flag also enters the core's
reset (section 2.3). If the flag is set while ``req`` is high, the ring side
lowers ``req``, marks the request as failed and waits for ``ack`` to be
low. The core is still running at that edge and for two or three
``clk_core`` edges after it, so a ring write can still be done in the macro
in those cycles although the ring side has marked it failed.

``req`` falls before ``ack`` rises only after a ring reset, or after the
core-reset flag, when the core side is already in reset and holds no
request. A pending request that has not been done or issued is dropped at
the first ``clk_core`` edge after any cycle in which the synchronized
``req`` is low, whatever the controller is doing. The drop wins over an
issue at the same edge, so that edge issues nothing, and a dropped request
raises no ``ack``. A macro access that was issued before completes as
usual.

In ``func`` the drop cannot be late for the next request. After
``rst_ring_n`` falls, ``req`` falls within three ``clk_ring`` periods, the
drop and any last acknowledge follow within five ``clk_core`` edges, and the
ring side's synchronized ``ack`` is low two ``clk_ring`` edges later. The
ring side leaves its reset at least seven ``clk_ring`` periods after
``rst_ring_n`` falls (section 2.3), at least two periods later, and only
then raises its next ``req``. The next request is therefore never answered
by the acknowledge of the one before. Four ``clk_core`` periods are also
shorter than one ``clk_ring`` period, so a request is captured before the
ring side can change its word.

9 Size and physical plan
========================

9.1 Sizing parameter
--------------------

The first synthesis count sets ``EQ_TAPS``, which may be set from 8 to 20.
The plan's first estimate of about 81,000 cells at 18 taps was corrected to
the measured size. Synthesis gave 27,635 cells at 8 taps, 44,013 at 18 and
48,303 at 20 (run 001), which is about 1,720 cells for each tap of each
reader over a base of about 13,900 cells, so ``EQ_TAPS`` is 20 in release
1.x and the planned size is about 48,500 cells. The netlist of run 009 has
48,472 cells. Nothing was added to reach a size and nothing was cut to fit
one.

The derivative rfe18 takes the block at the planned 18 taps. Its estimate
was about 44,600 cells, the 44,013 of run 001 with the RTL changes made
since. Synthesis of release 1.1's sources at 18 taps gave 44,594 cells,
7,376 of them registers (run 019), so the estimate holds.
The sizes of the two configurations are listed below.

==================== ========================== ==========================
Figure               Release 1.x                rfe18
==================== ========================== ==========================
``EQ_TAPS``          20                         18
Estimate             about 48,500 cells         about 44,600 cells
Synthesis            48,472 cells (run 009)     44,594 cells, 7,376
                                                registers (run 019)
==================== ========================== ==========================

9.2 Memories
------------

The block holds 12 macros in release 1.x and 11 in rfe18, each behind a
wrapper. Two ``fakeregfile_128x64`` (1R1W, 8.36 x 33.60 um) hold the
alignment delays behind ``rfe_sram_128x64_1r1w``. The others are
``fakeram_256x64`` (1RW, 16.72 x 42.00 um) behind ``rfe_sram_256x64``, ten
in release 1.x and nine in rfe18. Of these, the tap macros are seven in
release 1.x and six in rfe18 (section 7.1), two hold the reader contexts and
one the servo context. Both macro kinds have only a
typical timing view (218 ps clock to output), so every figure that rests on
them is an estimate. Both clock pins of the 1R1W macro take ``clk_core``.

9.3 Floorplan
-------------

The core is a 1.6:1 rectangle, long west to east, at 63% utilization. The
outline is fixed at RTL freeze (section 9.5). Data flows west to east. The
regions are listed below.

======== ======================================================================
Region   Contents
======== ======================================================================
West     AFE pins in the middle of the west edge, the 1R1W macros in the
         north-west and south-west corners, capture, interpolators, NCO, the
         two reader context macros
Centre   the two interleaved tap rows, tap 0 at the east end; the tap macros
         along the south edge in back-to-back pairs, each under the taps it
         holds; with an odd count (release 1.x), the macro of taps 0 to 2 on
         the north edge above the east end
East     row sums, rounding, slicer, error signs, the detector registers and
         the ``det_`` pins
North    servo demodulator, the servo context macro, ``fmt_`` pins
South    ring node, handshake, control registers, ``ring_`` and ``scan_`` pins
======== ======================================================================

The two rows interleave by tap group. From the east end, each group of both
rows takes a span of the centre in proportion to its cells, row b east of
row a, so that every group lies over the tap macros that hold its taps or,
where a macro serves two groups, beside it.

Release 1.x has seven tap macros, so six lie along the south edge in three
back-to-back pairs and tap macro 0 lies alone on the north edge above the east end. rfe18 has six, in
three back-to-back pairs along the south edge, each pair under the taps that
it holds, and no tap macro on the north edge. Its macros are placed as
listed below, by lower-left corner in die coordinates, from its first
floorplan (run 020).

========== ========================== ================== ===========
Macro      Kind                       Lower left (um)    Orientation
========== ========================== ================== ===========
Delay a    ``fakeregfile_128x64``     1.130, 85.728      MY
Delay b    ``fakeregfile_128x64``     1.130, 1.152       MY
Reader a   ``fakeram_256x64``         25.440, 77.328     R0
Reader b   ``fakeram_256x64``         25.440, 1.152      R0
Tap 5      ``fakeram_256x64``         56.528, 1.152      R0
Tap 4      ``fakeram_256x64``         73.498, 1.152      MY
Tap 3      ``fakeram_256x64``         100.468, 1.152     R0
Tap 2      ``fakeram_256x64``         117.438, 1.152     MY
Tap 1      ``fakeram_256x64``         144.408, 1.152     R0
Tap 0      ``fakeram_256x64``         161.378, 1.152     MY
Servo      ``fakeram_256x64``         110.763, 77.328    MY
========== ========================== ================== ===========

The tap rows of rfe18 are fenced over the pairs, from y = 51.15 um, 8 um
above the south macros, up to y = 109.34 um, 10 um below the north edge of
the core. The fences are listed below, with the servo fence along the north
edge.

=================== ===================== ==================================
Fence               x (um)                Over
=================== ===================== ==================================
``rfe_taps_a2/b2``  56.5 to 94.2          tap macros 5 and 4
``rfe_taps_a1/b1``  94.2 to 143.6         tap macros 3 and 2, notched round
                                          the servo macro
``rfe_taps_a0/b0``  143.6 to 180.2        tap macros 1 and 0
``rfe_taps_servo``  north strip and the   servo demodulator and the servo
                    notch, 56.5 to 180.2  context ranks
=================== ===================== ==================================

The pins of rfe18 stand on the same edges as in release 1.x, in the spans
below (run 020). The south pins lie in the channels between the tap pairs,
1 um inside each channel.

====== ================================== ==================================
Edge   Pins                               Span (um)
====== ================================== ==================================
West   ``afe_``, ``clk_core``             y 36.75 to 83.73
East   ``det_``                           y 36.13 to 84.29
North  ``fmt_``                           x 129.48 to 167.48
South  ``ring_``, ``clk_ring``, resets    channel x 90.22 to 100.47, between
                                          the west and middle pairs
South  ``scan_``                          channel x 134.16 to 144.41, between
                                          the middle and east pairs
====== ================================== ==================================

The error sign travels east to west along the array and the samples west to
east, each through two register ranks of equal depth to every tap group.
The hold copies take the carry directly. The macro pins need hold padding at
FF from the typical-only views, so the channels beside them keep room for
1,000 to 2,000 hold buffers. Signals use M1 to M7. The power grid has M1
and M2 rails, M5 to M7 straps, and M8 and M9 straps of each net every
5.4 um, which the SoC's bump pads join (integration notes, section 5). The static drop is at most 3% per rail. SLVT
cells are at most 35% of cells, LVT is the base flavour.

9.4 Scan and clock gating
-------------------------

Every flip-flop is a muxed-D scan flip-flop. Every flip-flop but an unused
spare (section 9.6) is stitched by placement into one of 15 chains in
``clk_core`` or the one chain (``scan_in[15]``) in ``clk_ring``, so no
chain crosses a domain. No chain ends on the first stage of a
synchronizer. Clock gates are ASAP7 ICG cells behind ``rfe_clock_gate``,
whose test enable is ``scan_en``. In release 1.x, groups of 9 to 73
flip-flops share a gate (run 009).

In release 2.1 of rfe18 each macro clock pin is also behind its own ICG
(section 2.4), with ``scan_en`` as its test enable, so in shift mode every
macro is clocked as in release 2.0. Its enable ORs the synchronized core
reset into the access, so a reset in any mode clocks every macro. The
macro gates are in no chain and add no flip-flop.

The chains of rfe18 are listed below (run 020). They hold the 7,376
registers of synthesis. The 80 spare flip-flops are tied off and in no
chain, so the layout holds 7,456 scan flip-flops.

=============================== ============ ============================
Chains                          Domain       Flip-flops in each
=============================== ============ ============================
``scan_in[14:0]``, 15 chains    ``clk_core`` 481, two of them 482 (7,217)
``scan_in[15]``, 1 chain        ``clk_ring`` 159
=============================== ============ ============================

9.5 RTL freeze and outline
--------------------------

The RTL of release 1.x is frozen at the commit that declares it in the
README, after the first whole sign-off run (run 005). From then on an RTL
change needs a reason from a report, a review or a failing test.

Its outline is derived from that run's netlist. Synthesis gives 47,939
cells. The floorplan adds the area of the scan flip-flops, 2,000 hold
buffers and the tap cells to the cells and the twelve macros (7,584 um2),
and sizes a 1.6:1 core for 63% utilization. The result is a core of
196.938 x 123.120 um (24,247 um2, 1.600:1) inside a 1.08 um margin, a die
of 199.098 x 125.280 um (24,943 um2). Placed, the core is 63.3% full;
after the tree, hold repair and routing it is 65.1% full.

The RTL change that closed review cases RS-5 and RS-7 after freeze raised
synthesis to 48,472 cells. The flow keeps the frozen outline, which the new
netlist fills to 63.6% placed and 65.1% routed (run 009). With the spare
cells, the own clock tree and the fenced tap rows of run 014, the core is
64.3% full placed and 65.7% routed.

The RTL of rfe18 is release 1.1's, with both fixes of release 1.1, and is
frozen from the start. Its outline was derived from its first synthesis by
the same method and fixed before its first floorplan (run 019). The
floorplan adds the growth of the scan flip-flops (538 um2), the 2,000 hold
buffers (146 um2) and the tap cells (122 um2) to the cells (6,395 um2) and
the eleven macros (6,882 um2), and sizes a 1.6:1 core for 63% utilization
inside the same 1.08 um margin. The outlines of the two configurations are
listed below.

==================== ============================== ==============================
Figure               Release 1.x                    rfe18
==================== ============================== ==============================
Netlist              47,939 cells (run 005)         44,594 cells (run 019)
Macros               twelve, 7,584 um2              eleven, 6,882 um2
Core                 196.938 x 123.120 um, 1.600:1  189.108 x 118.260 um, 1.599:1
Die                  199.098 x 125.280 um           191.268 x 120.420 um
Die area             24,943 um2                     23,032.49 um2
==================== ============================== ==============================

The specification's limits bound the die area at 24,900 to 24,943 um2 for
release 1.x and 22,990 to 23,033 um2 for rfe18, and the sign-off of each
configuration checks it (run 025 for rfe18).

9.6 Spare cells
---------------

The spares are a provision for fixes after release and take no part in the
function. They are added by the layout flow, not by the RTL, and every cell
figure of sections 9.1 and 9.5 and of synthesis excludes them. The block
carries 40 groups of spare cells in its base layers, so that a fix after
release can be made in metal only. Each group holds the cells below and one
``TIELOx1`` that drives every input of the group. Every output is left open.

=============== ====== ======== =================================================
Cell            Kind   In group Use in a fix
=============== ====== ======== =================================================
``INVx2``       inv    2        inverted condition, mux select, buffer as a pair
``NAND2x1``     nand2  2        added or changed qualifier of a condition
``NOR2x1``      nor2   2        added or changed qualifier of a condition
``AOI21x1``     aoi21  1        AND-OR term in one cell
``OAI21x1``     oai21  1        OR-AND term in one cell
``AOI22x1``     aoi22  1        two-term select or enable in one cell
``OAI22x1``     oai22  1        two-term select or enable in one cell
``AO22x1``      ao22   1        2:1 mux with one of the group's inverters on the
                                select
``BUFx4f``      buf    1        drives a large net whose driver a fix replaces
``SDFHx1``      flop   2        added pipeline stage or state bit
``TIEHIx1``     high   1        constant 1, output open
=============== ====== ======== =================================================

Most small logic fixes change a polarity or add a term to a condition, so
inverters and two-input gates make up most of each group. The complex gates
let a changed select or enable be made in one cell, which keeps the new
wires short. The kit has no 2:1 mux cell, so ``AO22x1`` and a spare inverter
stand in for one. The buffer lets a fix keep an old driver of a high-fanout
net as the input of a new one. Each group gives two register bits, so a fix
that adds a register to a bus wider than the flip-flops of a few
neighbouring groups is not a metal fix.

Every spare in a ``clk_core`` unit is LVT, the base flavour, because a fix
there lands on 1.5 GHz paths and a flavour cannot be changed in metal. The
spares of ``u_ring`` are RVT. No spare is SLVT. At SS, an RVT NAND2x1 is
about 24% slower than LVT.

The scan flip-flops' clock, D, SI and SE pins are tied low like the other
inputs, so the clock tree has no spare sink and the scan chains hold no
spare. A fix that uses a flip-flop connects its clock pin to the leaf of the
clock gate that drives the registers of the same pipeline stage, so that it
is held exactly when they are, and in a unit that is never held to a leaf of
its own domain. Its D input takes a NAND2 of the new value and the core
reset (active low), so that QN gives the register in true polarity with the
synchronous reset to zero of section 2.3. The fix stitches it into the
nearest chain of its own domain (SI from the predecessor, QN to the
successor's SI, SE on ``scan_en``), and the scan shift test takes the chain
lengths from the netlist. A flip-flop that serves as a synchronizer stage,
as the flag sample of release 1.1 does (section 2.3), has no reset and takes
the leaf of the synchronizer that it joins.

The groups are shared among the units in proportion to their logic. A
register belongs to the unit that its name starts with, and a gate to the
unit of the first registers that it feeds, found by a walk back from their D
pins. Cells that belong to no unit are not counted. Two groups go to each
unit whose share is below two, and the others are shared by largest
remainder. Within a unit, the sites follow from halving its cells along the
longer side until each part holds one group, and each site is on the cell
nearest the median of its part. In release 1.x, the cells that each unit
holds by that count at global placement, and its groups, are listed below.

============= ================ =======
Unit          Cells            Groups
============= ================ =======
``u_eq``      29,611           22
``u_context`` 7,989            6
``u_servo``   3,728            3
``u_interp``  3,292            3
``u_capture`` 3,002            2
``u_timing``  1,343            2
``u_ring``    525              2
============= ================ =======

rfe18 carries the same 40 groups of the same content, shared by the same
rule. The unit counts of its placement (run 020) give the groups below.

============= ================ =======
Unit          Cells            Groups
============= ================ =======
``u_eq``      26,645           21
``u_context`` 7,193            6
``u_servo``   3,916            3
``u_interp``  3,285            3
``u_capture`` 3,350            3
``u_timing``  1,475            2
``u_ring``    547              2
============= ================ =======

The flow adds the groups after global placement, ahead of repair and
legalization, so detailed placement puts them on the rows, and the power
grid reaches them through the global connection. Every spare, each tie cell
and each tie net is dont_touch, so repair and the last repair on routed
wires never resize, remove or reconnect them. Spare names follow the pattern
``spare_UNIT_GROUP_KIND_N`` (``spare_eq_7_nand2_1``), with GROUP counted
from 0 within its unit and N from 0 within its kind, and the tie cell
``spare_UNIT_GROUP_tie`` on the net ``spare_UNIT_GROUP_low``. The hand-off
generates a table of every spare cell with its master, location,
orientation and use from the final layout, and of every group with the
slack near it.

A metal fix changes only V1 and the layers above it. It uses only the spare
cells and the pins of existing cells, and runs no placement, clock-tree,
repair, tie or filler command, so its timing is closed by the choice of
spare and by the layers of its wires. It clears dont_touch on the tie net
and on each spare that it uses before it reconnects them, puts it back
afterwards, and the table of the new layout marks the spares that it used.
A spare 16 um from the point of a fix adds about 70 ps at SS to the path, so
a fix needs that much slack on the paths it touches. Its equivalence proof
gets a map from each spare flip-flop that it uses to the register of the
patched RTL, which each ECO step writes.

The slack near a group is the worst setup slack of the functional mode at
SS, and the worst hold slack at FF, over the register endpoints whose pins
lie within 16 um of the group's centre in Manhattan distance. The endpoints
are the D and SI pins of the flip-flops and the inputs of the macros, and
the centre is the mean of the centres of the group's cells. The radius is
the spare distance of the 70 ps above, and the timing uses sign-off's extracted
parasitics of the same layout. Where a group's setup figure is below 70 ps,
a fix that uses it must be timed on the paths that it touches before it is
released. A spare counts as used when its output drives a load or when one
of its inputs is on no tie net, and the table's header gives the count.

The equivalence proof of the released netlist reads it with the spares,
whose outputs have no load and so no effect on any compared point. The
spares' inputs are constant from their tie cells, so timing sees their
flip-flops as unclocked and no constraint names a spare. Each tie net has
37 loads, which no fanout limit of the library or the constraints bounds.

The figures of the layout of run 014 are listed below, with those of
release 1.1 (run 017) where they differ. The spares' share of the cells
counts every spare cell against the 48,472 cells of synthesis, and the
distance is the Manhattan distance from each other placed cell to the
centre of the nearest group. The slack near a group is that of the
spare-cell table, made from the sign-off parasitics of each layout.

=================================== ============================= ==========================
Figure                              Run 014                       Release 1.1
=================================== ============================= ==========================
Spare cells                         600 and 40 tie-low cells,     as run 014
                                    1.2% of the cells of
                                    synthesis
Area                                82.2 um2, 0.34% of the core   as run 014
Flavour                             608 LVT and 32 RVT            as run 014
                                    (``u_ring``)
Distance to the nearest group       half of the cells within      as run 014
                                    10.3 um, 90% within 19.0 um,
                                    99% within 42.5 um
Setup slack near a group, SS        15.6 to 115.0 ps, 38 groups   15.5 to 115.0 ps, 38
                                    below 70 ps                   groups below 70 ps
Hold slack near a group, FF         11.0 to 17.9 ps               11.0 to 17.9 ps
Used spares                         none                          8 in 3 groups: 2 INVx2 and
                                                                  2 NOR2x1 of spare_eq_18 and
                                                                  the BUFx4f of spare_eq_11
                                                                  (RS-9), a flip-flop, a
                                                                  NOR2x1 and an INVx2 of
                                                                  spare_eq_2 (RS-6)
=================================== ============================= ==========================

In rfe18 the 600 spare cells are 1.3% of the 44,594 cells of synthesis, and
with the 40 tie-low cells they are 1.3% of the 48,313 cells placed in
run 020. Its spare-cell table, made from the sign-off parasitics of that
layout (run 025), gives a setup slack of 20.0 to 79.5 ps at SS near the
groups, 38 of the 40 groups below 70 ps, and a hold slack of 10.9 to
18.7 ps at FF, with no spare used. The distances to the nearest group were
not measured for rfe18.

9.7 Speed grade rfe18_1600
--------------------------

The SoC's faster drive runs both readers at 3.2 GS/s, so ``clk_core``, still
the AFE sample clock divided by two, runs at 1.6 GHz (0.625 ns). The speed
grade of rfe18 for that drive is release 2.2, named ``rfe18_1600`` as a
level and as a configuration. It is release 2.1 at the shorter period: the
same function cycle for cycle, the same 11 macros with their 13 clock gates
(section 2.4), the same outline, pin positions, macro places and tap-row
fences (section 9.3), so that the SoC's floorplan takes either grade, and
the same modes, resets and register ring. Only the core period and what
follows from it change. Release 2.1 stays the 1.5 GHz grade, and releases
1.x, 2.0 and 2.1 are rebuilt from their own sources and settings,
unchanged.

Clocks and ports. The port budgets of the speed grade are those of
interface section 1 at 0.625 ns. ``clk_ring``, ``shift``, the ring ports,
the clock uncertainty, the derates, the SLVT limit of 35%, the static drop,
the routing layers and the die area are unchanged. The 600 ps bound on each
clock crossing and reset input is unchanged. A request word that has
settled within it is captured two ``clk_core`` edges after the
synchronized request (section 8.3), so it keeps more than 600 ps of margin
at 0.625 ns. The speed grade publishes its own insertion delays at SS and
FF in the integration notes, section 2, and the SoC aligns its neighbouring
registers to the grade that it places.

Throughput and latency. The bench's workload measures 1.9612 samples per
cycle, above the bound of 1.9608 of interface section 1.1, which is about
3.14 G equalized samples per second at 1.6 GHz (2.94 G at 1.5 GHz). The
latencies in cycles are those of the locked model: 13 cycles from the
interpolator to the phase update (8.13 ns at 1.6 GHz, 8.67 ns at 1.5 GHz)
and 6 cycles for a context load (3.75 and 4.00 ns), so the phase loop's
bandwidth in samples is unchanged. No stage is added anywhere.

Resets. The minimum assertion of each reset is 25 ns in ``func`` and 100 ns
in ``shift``, as in section 2.3. That is 40 ``clk_core`` cycles at 0.625 ns
in ``func`` (38 at 0.6667 ns), so a SoC that counts core cycles must count
40 for the speed grade. The core reset acts at the third or fourth
``clk_core`` edge after the ring side's flag is set, which is up to 0.17 ns
sooner at 1.6 GHz than at 1.5 GHz, so the bound of about 19 ns after the
pin's fall holds for both grades.

Synchronizers. The register ring stays at 200 MHz and asynchronous, and
every synchronizer keeps its two stages, since a third stage would change
the ring's timing against the locked model. A two-stage synchronizer's
resolution time is the setup slack at SS of the path from its first stage
to its second. The ``clk_core`` synchronizers (the ring request, the core
reset and the ring side's core-reset flag) lose about 42 ps of it at
0.625 ns, and the ``clk_ring`` synchronizers keep theirs. Synchronizer
flip-flops take no useful skew, and each ``clk_core`` synchronizer must keep
a resolution time of at least 250 ps at SS at 0.625 ns, many times the
resolution time constant of a flip-flop. In release 2.1 the ring request's
synchronizer has 493.7 ps and the core reset's, whose second stage takes
the OR with the flag sample, 341.9 ps at 0.6667 ns. The integration notes
give every synchronizer's resolution time in release 2.1 at 0.6667 ns and
in the speed grade at 0.625 ns.

Closure. Release 2.1 has +15.4 ps of setup at SS at 0.6667 ns, and every
register-to-register path loses 41.7 ps at 0.625 ns. The groups that then
fail, their margins before any change and the means that each may use are
listed below. A group that is not listed keeps its release 2.1 design and
may be changed by placement and the flow's repair only.

======================= ================= ===========================================
Group                   Margin at 0.625   Means allowed
======================= ================= ===========================================
Equalizer rows a and b  -24 and -26 ps    Vt, placement, useful skew, retiming
Interpolators           -19 ps            Vt, placement, useful skew, retiming
Servo                   -19 ps            Vt, placement, useful skew, retiming
Row sums and slicer     -10 ps            Vt, placement, retiming
Capture                 -5 ps             Vt and placement only
Timing loops            -3 ps             Vt and placement only
AFE inputs              +6 ps             none, the margin may not be spent
======================= ================= ===========================================

Capture holds the gain and offset accumulators and the macro gate enables,
and the timing loops hold the one-cycle phase, frequency and hold paths, so
neither takes useful skew or retiming. Retiming moves logic across a
register boundary inside a feed-forward pipeline. It never adds a stage,
never enters a loop that updates itself every cycle (the gain and offset
accumulators, the phase, frequency and hold paths, the LMS taps, the
context switch steps), never crosses the boundary between the unheld
window register and the first interpolator stage (section 5.4), and never
moves a macro gate enable or its source registers. A moved register keeps
the clock gate and enable of the registers that it replaces, and every port
and every register that the model or the ring exposes keeps its value in
every cycle. Each move is a patch after release 2.1's with a path report as
its reason, and the final netlist is proved equal to the patched RTL. A
move may change the number of flip-flops, so the chain lengths are those
that the stitching of the speed grade reports, in 15 ``clk_core`` chains
and one ``clk_ring`` chain as in section 9.4.

Threshold voltage. The 36 slots of the tap array fail together, not a few
paths, so the speed grade drops the rule that the multiply-accumulate
closes in LVT. Flip-flops come first: an LVT scan flip-flop is faster from
clock to output than the RVT one that synthesis gives most registers, and
an LVT cell counts nothing against the SLVT share. Gates on the failing
cones may then be SLVT within the allowance of their unit. The spares
(section 9.6), the RVT of the ring domain and the clock-tree flavours
(section 2.4) are unchanged. Release 2.1's bounds on the SLVT share
(21.83%) and on leakage (1.5593 mW) do not apply to the speed grade, whose
leakage is reported. The allowances below count every kit cell of the
final netlist except taps and fill, each attributed to the unit of the
nearest named cell in its fan-out, else in its fan-in, and sum to 17,905
cells, under 35% of release 2.1's 52,368 cells (18,329). Release 2.1's
SLVT cells by unit are given for comparison (9,597 in all).

=================== =========== ============== =========================
Unit                Release 2.1 Allowance      Use
=================== =========== ============== =========================
``u_eq.u_row_a``    3,371       5,500          tap products and sums
``u_eq.u_row_b``    3,003       5,800          tap products and sums
``u_eq.u_decision`` 208         600            row sums and slicer
``u_servo``         1,151       1,800          servo demodulator
``u_context``       815         1,200          contexts and switch
``u_interp``        287         1,000          interpolators
``u_capture``       272         800            capture and AFE loops
``u_timing``        188         800            timing loops
``u_core_reset``    1           5              core reset
Clock tree          301         400            trunk buffers (section 2.4)
``u_ring``, spares  0           0              unchanged flavours
=================== =========== ============== =========================

The project's Vt check reports the SLVT cells of every unit against its
allowance and fails when a unit exceeds it, a unit has none, or the
allowances sum above 35% of the cells. The first split gave the timing
loops 500 cells and row a 5,800. The closure layout of release 2.2 used 615
in the timing loops, whose only means are Vt and placement, and 4,632 in
row a, so 300 cells of row a's allowance were moved to the timing loops
(run 031), and the sum is unchanged.

Clock skew. Useful skew is allowed only inside a unit whose launch and
capture paths both gain, and only in the groups of the table above that
allow it. The mean arrival of ``clk_core`` at the registers is the
reference of every port budget (section 2.2), so the AFE input registers
keep at least their release 2.1 offset from the mean arrival, every port
path is read again after a skew change, and every port register stays
within 30 ps of the mean. Each macro clock pin stays within 20 ps of its
release 2.0 arrival, as in release 2.1, or within what its own feed and
read paths leave at 0.625 ns, whichever is tighter. Hold does not depend on
the period, but skew, faster flip-flops and SLVT cells move it. Hold at FF
is therefore read in ``func`` and in ``shift`` after every clock tree and
after routing, and the placement density inside each tap-row fence is read
after hold repair and must stay at most 90%.

Release 2.2 uses no useful skew for closure. Its tree clocked the AFE input
registers about 5 ps before the mean arrival and the gates of tap macros 3
and 4 about 27 ps before their release 2.0 arrivals at SS, so after the
tree one buffer is put in front of the AFE input registers' clock pins on
each of their leaf nets, and one in front of each of those two gates
(integration notes, sections 9.1 and 9.4).

Power and drop. Power rises with the clock rate and with the added LVT and
SLVT cells. By frequency alone release 2.1's 53.71 mW at TT (run 028)
becomes about 56 mW, since the fixed macro power that the limits add and
the leakage do not scale with the clock. The speed grade must draw at most
65 mW on release 2.0's workload at TT, and its static drop must stay within
3% at every one of the 14 bump alignments of the integration notes,
section 5.

Build. The speed grade has its own functional-mode constraints at 625 ps,
its own layout settings, build folder and sign-off configuration
(``rfe18_1600``), and its own hand-off views, whose LEF has release 2.1's
size and pin positions. Its copy of the design file gives ``clk_core``
0.625 ns, so the bench and the power workload run at the new period, and
names the speed grade's constraints for the layout. The bench, the model,
the workload and the macro models are release 2.0's, unchanged. The bench
places core edges on even picoseconds, so at 0.625 ns it runs ``clk_core``
at 624 ps. The ring edges then slide 8 ps against the core edges in each
``clk_ring`` period and pass over a whole core period every 78 ring periods
(390 ns). A test shorter than that sees only part of the alignments, which
at 0.6667 ns (666 ps in the bench) slide 38 ps a ring period.
