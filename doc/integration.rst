.. ===========================================================================
.. integration.rst : notes for chip integration of the read front end
.. ===========================================================================

=======================================
Mevagissey-RFE: integration notes
=======================================

1 Hand-off views
================

The block is handed over as one hard macro named ``rfe``. ``make handoff``
writes every view from the final layout into one folder (``build/handoff``
unless ``HANDOFF_DIR`` names another). The text views are committed in
``views/``, and ``make views`` copies them there from a new build. The
layout, netlist, parasitics and DEF stay build products, which the committed
``views/MANIFEST`` lists. The files are listed below.

================== ====== ===== ========= =========================================
File               Corner Mode  Committed Made from
================== ====== ===== ========= =========================================
``rfe.lef``        any    any   yes       abstract of the routed layout: pins on
                                          their edges, VDD and VSS as the M9
                                          straps, and every layer in use blocked
                                          over the outline
``rfe_SS.lib``     SS     func  yes       timing model of the routed layout with
                                          sign-off's parasitics and propagated
                                          clocks, in a session that holds the SS
                                          libraries only
``rfe_FF.lib``     FF     func  yes       the same in a session of its own at FF
``rfe_func.sdc``   any    func  yes       the sign-off constraints, written back
                                          from the routed layout with the tree
                                          built
``rfe_shift.sdc``  any    shift yes       the same for scan shift, with
                                          ``scan_en`` held at the scan flip-flops
``rfe_scan.txt``   any    shift yes       chain table of the final netlist
                                          (section 7)
``rfe_spares.txt`` any    any   yes       spare-cell table of the final layout
                                          (datasheet, section 9.6)
``MANIFEST``       any    any   yes       size, sha256 and source commit of the
                                          four build products below
``rfe.gds``        any    any   no        copy of the final layout
``rfe.v``          any    any   no        copy of the final netlist with scan
                                          chains
``rfe.spef``       any    any   no        extraction of the routed layout with
                                          the platform's rules, which ASAP7 has
                                          in one set
``rfe.def``        any    any   no        copy of the final DEF
================== ====== ===== ========= =========================================

Each text view begins with a ruled banner that names the file, ``make
handoff`` and the script that wrote it. The build step writes the banner in
place of the writer's own first line, so a committed view is equal to the one
just built. The sign-off check ``rebuilt`` compares every committed view with
the built one, Liberty figures within 1% or 0.5 ps and the other files
exactly, and ``make views_rebuilt`` runs it in CI. It passed for all seven
files in sign-off run 014. On the views of commit fd08fa6 it failed once
with one changed line in ``rfe_func.sdc`` (a setup uncertainty of 15 ps in
place of 20 ps) and once in ``rfe_SS.lib`` (one pin capacitance).

``MANIFEST`` names the source commit of the run that made the products, with
``-dirty`` appended where the work tree held uncommitted changes outside
``views/``. The GDS holds the time at which it was written in its library and
structure records, so its checksum changes with every build. Two builds of
the same layout gave equal netlist, parasitics and DEF, and GDS files that
differed in those 254 records alone.

The committed views are those of release 1.1. They were built at commit
4777b05 from the layout of its last ECO step, whose whole sign-off is run
017, and ``MANIFEST`` names that commit. Release 1.1 keeps every cell, the
clock tree and the placement of run 014 (run 016), so the figures below
that were read on the layout of run 014 hold for it unless a release 1.1
figure is given.

Each clock-to-output arc of a timing view counts from the clock pin and
holds the insertion delay, the clock-to-Q delay and the output path. The
views are made without a driving cell at the ports and without derates, and
the SoC's own clock driver, input slews and OCV apply on top. The SRAM
macros have a typical view only, which both corners use. Before the SoC's
clocks are propagated, the timer takes the block's tree delay (the views'
clock tree path arcs) out of every arc and times the block as ideally
clocked.

Each port delay in the two constraint files names its reference register.
The files therefore need no sign-off helper and read in a plain timing
session.
The registers are picked at SS. They lie 2.5 ps (``clk_core``) and 0.2 ps
(``clk_ring``) from the mean arrival at SS, and 1.0 ps and 0.1 ps at FF, as
read from the register arrivals of the project's clock check on the layout
of run 014.
Apart from the banner the written files carry no comments. The reasons for
the exceptions stand in the project's own constraint files, and the one that
the shift view adds is given below.

The figures below were read back at no output load and with a sharp clock
edge, on the layout of run 014. The ``rfe.spef`` columns come from the views
of run 014, which were written on ``rfe.spef``, and the sign-off columns from
views written from the same layout on sign-off's parasitics, as ``make
handoff`` now writes them. The committed views of release 1.1 give the
sign-off columns to the 0.1 ps. An input's setup counts from the clock edge
at the pin, and a negative setup lets the data arrive after that edge.

===================================== =============== =============== =========== ===========
Figure                                ``rfe.spef`` SS ``rfe.spef`` FF Sign-off SS Sign-off FF
===================================== =============== =============== =========== ===========
Insertion delay, ``clk_core``         214.8 ps        131.3 ps        202.2 ps    128.8 ps
Insertion delay, ``clk_ring``         64.5 ps         41.1 ps         63.6 ps     40.6 ps
``clk_core`` to ``afe_gain_a[0]``     345.0 ps        205.4 ps        329.2 ps    200.1 ps
``clk_core`` to ``det_data[0]``       334.2 ps        194.7 ps        322.6 ps    193.2 ps
``clk_ring`` to ``ring_out_data[0]``  198.9 ps        103.0 ps        196.6 ps    102.1 ps
Setup of ``afe_adc_b[8]``             -49.5 ps        -51.1 ps        -31.0 ps    -44.4 ps
Hold of ``afe_adc_b[8]``              125.5 ps        98.7 ps         105.8 ps    91.8 ps
===================================== =============== =============== =========== ===========

The views leave out the BUFx2 that the sign-off constraints place at each
clock port as the SoC's clock driver, which section 2 counts. On the layout
of run 009 the views' insertion delays were therefore 12 ps (``clk_core``)
and 22 ps (``clk_ring``) below those of section 2 at SS. On the layout of
run 014 the views written on ``rfe.spef`` put ``clk_core`` 6.4 ps above the
208.4 ps mean of section 2 at SS instead. The cause is the extraction.
``rfe.spef`` is the layout tool's own extraction, and it gives the 42 nets of
the ``clk_core`` trunk, which are routed under the ``clock_trunk`` rule
(0.16 um wide on M6 and M7), 1.71 times the capacitance and 0.62 times the
resistance that sign-off's extraction gives them. Every other net gets about
10% more capacitance. The steps below were measured on the layout of run 014
in the session that writes the views, with the same registers as section 2,
and they lead from the views' figure to the mean of the clock check.

============================== ============= ============= ============= =============
Step                           clk_core SS   clk_core FF   clk_ring SS   clk_ring FF
============================== ============= ============= ============= =============
Views on ``rfe.spef``          214.8 ps      131.3 ps      64.5 ps       41.1 ps
Sign-off's parasitics          -12.6 ps      -2.6 ps       -0.9 ps       -0.4 ps
Of that, the 42 trunk nets     -11.3 ps      not read      0.0 ps        not read
BUFx2 at the clock port        +6.2 ps       +3.2 ps       +13.9 ps      +6.9 ps
Clock check (section 2)        208.4 ps      132.0 ps      77.5 ps       47.5 ps
============================== ============= ============= ============= =============

The steps add up to the clock check's mean within 0.1 ps. The views' figure is a mean, not a maximum or
one register's arrival, over the same 7,774 and 159 flip-flops as the clock
check, with spare flip-flops and clock gates in neither. It also counts the
clock pins of the 12 SRAM macros, which moves it by less than 0.01 ps. Both
sessions apply the derates, which move the mean by 0.3 ps at most, and on the
same parasitics and constraints the layout timer and the clock check's timer
agree within 0.06 ps on the mean and 0.14 ps at every flip-flop. ``make
handoff`` therefore writes the timing views on sign-off's parasitics, which
the clock check extracts from the same layout. Their insertion delays then
lie below section 2 by the driver's delay alone, within 0.1 ps (the sign-off
columns above), and the SoC should balance its neighbouring registers to
section 2.

``rfe.spef`` itself and the constraint views are still made with the layout
tool's extraction. The platform's extraction rules hold one wire width for
each layer, and sign-off's extraction gives the trunk's 0.16 um M6 wires the
resistance of a 0.032 um wire (11.9 ohm per um). Which of the two
extractions is nearer the real trunk was not settled.

The shift view holds ``scan_en`` at 1 on the SE pin of each of the 7,934
chained scan flip-flops instead of on the port, and leaves the test pins of
the 162 clock gates (149 and the 13 copies of the clock tree) free, with a
false path to them. Unused spare flip-flops keep their enable tied to their
group's tie cell, and a used one is held like any chained flip-flop. The ASAP7 clock gate has a
falling-edge arc under the condition ``ENA + !ENA*SE`` beside a plain arc for
both edges. Once its test pin is held at 1, the open timer takes that
condition as true and disables the plain arc, so no rising edge passes the
gate and every register behind it is left unclocked. With the test pins free,
both timers pass the clock through the gates. The gates' check against
``scan_en`` is taken off because ``scan_en`` stays at 1 for the whole of
shift. The sign-off command reads the kit's libraries with that condition
removed, so its shift timing was not affected. The slacks read back at SS
are listed below. The first three columns come from the views of commit
c57f446 and, with ``scan_en`` held at the port, of commit 6c94246, both on
the layout of run 009. The last two come from the views of run 014, and the
views of release 1.1 read back 14.07 ps and 15.02 ps of ``func`` setup,
29.23 ps and 29.19 ps of hold and 309.75 ps and 309.80 ps of shift setup.

=========== ============ ============ ============ ============ ============
Slack       Layout timer Open timer,  Open timer,  Layout timer Open timer,
            run 009      port held    run 009      run 014      run 014
=========== ============ ============ ============ ============ ============
func setup  4.00 ps      3.97 ps      3.97 ps      14.07 ps     15.01 ps
func hold   33.60 ps     33.66 ps     33.66 ps     28.92 ps     28.84 ps
shift setup 354.48 ps    394.79 ps    354.47 ps    309.75 ps    309.80 ps
shift hold  33.60 ps     39.76 ps     33.66 ps     28.92 ps     28.84 ps
=========== ============ ============ ============ ============ ============

On the layout of run 014 the two timers' worst ``func`` setup paths end on
different input pins of one cell, because the open timer computes one
AO221x1 arc 0.35 ps faster, so the open timer reads 0.94 ps more slack.

The read-back in the layout timer fails when a slack differs by more than
0.5 ps from the session that wrote the file, and the one in the open timer
by more than 2 ps. ``make handoff_cases`` reads the shift view with
``scan_en`` held at the port as well, which must fail and does (435.06 ps
read back against 309.75 ps on the views of run 014).

The reset inputs have setup arcs only, ``rst_core_n`` to ``clk_core`` and
``clk_ring`` and ``rst_ring_n`` to ``clk_ring``. Each input feeds only the
first stages of its reset synchronizers (section 3). The constraints bound
that path by a maximum delay and take the hold check off, because the
synchronizer absorbs any arrival, so the model has no hold arc to write. The
setup arc is the first stage's own check seen from the pin. The SoC need not
meet it, since an edge that misses it is taken one clock cycle later.

The LEF abstract has been routed only in the small top of section 6, with
its supplies left unjoined, and that limit stays open.

The derivative rfe18 is handed over in the same files under the same names.
``make rfe18_handoff`` writes them from its final layout into
``build/rfe18/handoff``, ``make rfe18_views`` copies the text views into
``views/rfe18``, and the sign-off of rfe18 compares them with a new build as
for release 1.1. Its hand-off reads and writes nothing of release 1.1. The
views of rfe18 differ from those of release 1.1 in their parasitics.
``rfe.spef`` of rfe18 is a copy of sign-off's own extraction of the final
layout (the platform's rules with the kit's via resistances), and every
timing view of rfe18 is written on that file. The table below gives the
extraction behind each view of both configurations.

========================== ============================ ============================
View                       Release 1.1                  rfe18
========================== ============================ ============================
``rfe.spef``               layout tool's extraction     sign-off's extraction
``rfe_SS.lib``,            sign-off's method, extracted sign-off's extraction, the
``rfe_FF.lib``             again by the clock check     hand-off ``rfe.spef``
``rfe_func.sdc``,          layout tool's extraction     sign-off's extraction, the
``rfe_shift.sdc``          (``rfe.spef``)               hand-off ``rfe.spef``
``rfe_spares.txt`` slack   sign-off's extraction        sign-off's extraction
========================== ============================ ============================

Sign-off's extraction writes the same parasitics at every corner, and two
runs of it on one layout differ only in the date line of the SPEF, so the
checksum of ``rfe.spef`` in ``views/rfe18/MANIFEST`` changes with each
build as that of the GDS does. The figures below were read back from the
views of rfe18 built at commit 1f64d4a from the layout of run 020, on which
the whole sign-off of rfe18 (run 025) was run. The views of release 1.1 are
given beside them for comparison.

===================================== =============== =============== =========== ===========
Figure                                Release 1.1 SS  Release 1.1 FF  rfe18 SS    rfe18 FF
===================================== =============== =============== =========== ===========
Insertion delay, ``clk_core``         202.2 ps        128.8 ps        197.0 ps    128.2 ps
Insertion delay, ``clk_ring``         63.6 ps         40.6 ps         84.5 ps     55.0 ps
``clk_core`` to ``afe_gain_a[0]``     329.2 ps        200.1 ps        297.3 ps    179.6 ps
``clk_core`` to ``det_data[0]``       322.6 ps        193.2 ps        315.5 ps    194.0 ps
``clk_ring`` to ``ring_out_data[0]``  196.6 ps        102.1 ps        231.1 ps    122.9 ps
Setup of ``afe_adc_b[8]``             -31.0 ps        -44.4 ps        -44.8 ps    -47.9 ps
Hold of ``afe_adc_b[8]``              105.8 ps        91.8 ps         118.2 ps    95.5 ps
===================================== =============== =============== =========== ===========

The constraint views of rfe18 hold 440 port delays in ``func`` and 444 in
``shift``, each from a reference register, and read back 18.83 ps of
``func`` setup and 26.44 ps of hold in the layout timer and 20.02 ps and
26.49 ps in the open timer. Its abstract has 227 pins where the layout has
them and 35 VDD and 35 VSS straps on M9, and its spare table lists 640
spare cells, none used, with a setup slack of 20.0 to 79.5 ps and a hold
slack of 10.9 to 18.7 ps near the groups.

Release 2.1 of rfe18 is handed over in the same files, made as for release
2.0 from its own layout (``make rfe18_power_handoff`` into
``build/rfe18_power/handoff``, ``make rfe18_power_views`` into
``views/rfe18_power``), and its sign-off compares them with a new build. Its
outline, pins and supply straps are release 2.0's, and its figures,
read back from the views built at commit 391b156 from the layout of run
028, are given below.

===================================== =========== =========== =========== ===========
Figure                                2.0 SS      2.0 FF      2.1 SS      2.1 FF
===================================== =========== =========== =========== ===========
Insertion delay, ``clk_core``         197.0 ps    128.2 ps    196.0 ps    126.6 ps
Insertion delay, ``clk_ring``         84.5 ps     55.0 ps     92.6 ps     58.9 ps
``clk_core`` to ``afe_gain_a[0]``     297.3 ps    179.6 ps    302.7 ps    182.2 ps
``clk_core`` to ``det_data[0]``       315.5 ps    194.0 ps    304.8 ps    178.5 ps
``clk_ring`` to ``ring_out_data[0]``  231.1 ps    122.9 ps    321.1 ps    161.7 ps
Setup of ``afe_adc_b[8]``             -44.8 ps    -47.9 ps    -50.0 ps    -49.6 ps
Hold of ``afe_adc_b[8]``              118.2 ps    95.5 ps     117.7 ps    93.1 ps
===================================== =========== =========== =========== ===========

The constraint views of release 2.1 hold 440 port delays in ``func`` and
444 in ``shift`` and read back 15.13 ps of ``func`` setup and 30.19 ps of
hold in the layout timer and 15.41 ps and 30.25 ps in the open timer. Its
abstract has 227 pins where the layout has them and 35 VDD and 35 VSS
straps on M9, and its spare table lists 640 spare cells, none used, with
a setup slack of 15.4 to 84.1 ps and a hold slack of 11.2 to 17.9 ps near
the groups. ``ring_out_data[0]`` leaves 90 ps later at SS than in release
2.0, within its budget of 2.5 ns. The new layout places and buffers that
path anew, and the cause of the difference was not looked into.

2 Clocks
========

``clk_core`` is the AFE sample clock divided by two in the AFE and enters on
the west edge. ``clk_ring`` is the SoC's register-ring clock and enters on
the south edge. The two are asynchronous, and the block's own handshake is
the only path between them.

Every port budget counts from the mean arrival of the clock at the block's
registers. The SoC must clock its neighbouring registers (AFE retiming
registers, detector, formatter, ring neighbours) so that their edge lines up
with that mean arrival, not with the edge at the block's clock pin. The
insertion delay from the clock pin to that mean arrival at SS and FF is
published here from the routed run. The Liberty views of section 1 carry the
block's insertion in every port arc, counted without the SoC's clock driver.

The figures below are the mean clock arrivals at all rising-edge registers,
with a BUFx2 as the clock port's driver, from the project's clock check, on
the release 2.3 layout of each configuration (run 038). The clock check
(``make check_clock`` and the same target with the prefix of each rfe18
configuration) reads the rows of its own configuration, and fails when a
measured mean is more than 5 ps from them, or a port register is more than
30 ps from the mean.

=============== =========== ============== ==============
Configuration   Clock       Insertion SS   Insertion FF
=============== =========== ============== ==============
rfe             clk_core    208 ps         132 ps
rfe             clk_ring    96 ps          61 ps
rfe18           clk_core    200 ps         128 ps
rfe18           clk_ring    90 ps          56 ps
rfe18-power     clk_core    211 ps         133 ps
rfe18-power     clk_ring    85 ps          53 ps
rfe18_1600      clk_core    207 ps         133 ps
rfe18_1600      clk_ring    95 ps          58 ps
=============== =========== ============== ==============

The port registers lie within these distances of the mean:

=============== =============== =============== =============== ===============
Configuration   clk_core SS     clk_ring SS     clk_core FF     clk_ring FF
=============== =============== =============== =============== ===============
rfe             10.6 ps         0.8 ps          9.5 ps          1.8 ps
rfe18           11.8 ps         1.8 ps          6.5 ps          1.5 ps
rfe18-power     12.5 ps         2.2 ps          5.4 ps          3.2 ps
rfe18_1600      23.5 ps         1.5 ps          14.0 ps         1.6 ps
=============== =============== =============== =============== ===============

In release 2.1's configuration (``rfe18-power``) each macro clock pin is
behind its own clock gate (datasheet, section 2.4). The macros' clock
arrivals of that configuration's release 2.3 layout are given below beside
those of release 2.0's layout, which the datasheet takes as the reference,
with the mean arrival of the flip-flops that feed each macro's inputs and
of those that its outputs reach (``make rfe18_power_macro_arrivals``, run
038, and ``make rfe18_macro_arrivals`` on release 2.0's layout, run 028,
propagated clocks without derates).

============= ======= ======= ====== ====== ====== ======= ======= ====== ====== ======
Macro pin     SS 2.0  SS 2.3  Change Feed   Read   FF 2.0  FF 2.3  Change Feed   Read
============= ======= ======= ====== ====== ====== ======= ======= ====== ====== ======
Delay a wclk  199.4   217.0   +17.6  208.0  205.0  126.5   132.5   +6.0   130.9  129.3
Delay a rclk  200.1   217.2   +17.2  208.0  205.0  127.2   132.8   +5.6   130.9  129.3
Delay b wclk  196.2   200.2   +4.0   209.7  209.9  124.8   123.7   -1.1   132.3  132.1
Delay b rclk  196.8   201.0   +4.2   209.7  209.9  125.4   124.6   -0.8   132.3  132.1
Tap 0         183.1   199.8   +16.7  212.2  216.1  116.8   121.0   +4.2   133.9  137.6
Tap 1         173.0   186.2   +13.2  212.6  213.9  111.1   110.2   -0.9   133.9  136.5
Tap 2         175.7   184.9   +9.2   211.0  215.6  112.4   109.5   -2.9   132.6  135.3
Tap 3         192.7   176.3   -16.4  213.6  215.3  123.9   103.4   -20.5  133.6  136.5
Tap 4         189.8   173.2   -16.6  211.1  215.3  122.0   101.5   -20.5  132.5  135.5
Tap 5         179.3   173.2   -6.1   210.9  212.4  115.6   101.7   -13.9  132.6  133.8
Reader a      183.4   210.9   +27.5  211.9  211.6  118.2   128.6   +10.4  132.8  132.2
Reader b      175.2   190.5   +15.3  211.9  211.2  114.0   118.0   +4.0   132.8  132.7
Servo         187.2   189.4   +2.2   211.9  213.2  119.2   112.6   -6.6   132.8  134.8
============= ======= ======= ====== ====== ====== ======= ======= ====== ====== ======

All figures are in ps. The gate and its LVT pin buffer add about 20 ps at
SS to a branch, and the feed is taken one trunk level higher, so the
macros are clocked 0 to 40 ps ahead of their flip-flops. Three pins miss
the datasheet's target of 20 ps: the reader-a context macro by 7.5 ps at
SS, as in release 2.1, because its feed buffer stands at the second trunk
level and drives about 85 um of wire to the macro's pin, and tap macros 3
and 4 by 0.5 ps at FF. Sign-off's timing holds
every macro path at these arrivals (run 038), and times the enables of the
13 gates.

3 Resets
========

``rst_core_n`` and ``rst_ring_n`` are asynchronous, active low and
synchronized inside the block. Each must be held low for at least five
``clk_ring`` periods in ``func`` (25 ns) and ten in ``shift`` (100 ns), and
either may be used alone. From release 1.1 the core reset waits for the
ring side's core-reset flag (the datasheet's section 2.3), so it acts only
while ``clk_ring`` runs, at most about 19 ns after ``rst_core_n`` falls, and
a shorter pulse may leave the core running. From the time the flag is set
until it clears, the ring node answers requests for the core with ERROR, and
the ring keeps forwarding words for other nodes whatever the state of either
reset.

4 Register ring
===============

The node is one stop on the SoC's daisy-chained ring. It forwards every word
one ``clk_ring`` cycle later and decrements the hop count of every header,
so the master addresses the node by the number of nodes before it. A ring
must have at most 64 nodes. Firmware must program every context entry that
it will use before it sets CTRL.ENABLE after a core reset, and keep SP at
or below 8 and SF at or below 12. The data entry in use is written back
with its adapted taps at the end of each switch away from it, apart from
the tap words that a ring write has replaced since the entry was loaded, so
firmware that reads its taps must first clear CTRL.ENABLE and then wait for
STATUS.10 (switch busy) to read 0. Otherwise the two halves of one word can
come from either side of a write-back (the interface specification,
section 4).

The formatter must hold the servo gate at each level for at least 10
``clk_core`` cycles, so that every context switch meets the 8-cycle bound.

5 Power
=======

The block uses one supply pair, VDD and VSS. The core grid has M1 and M2
rails, M5 to M7 straps, and M8 and M9 straps of each net every 5.4 um, and
the SoC feeds it on the M9 straps at its bump sites. The static drop inside
the block is at most 3% per rail, and that share is the block's part of the
SoC's drop budget. The IR analysis adds 2.0 mW to each 256x64 macro and
3.0 mW to each 1R1W macro on top of their Liberty power, so each 1R1W delay
macro in a west corner draws 11.2 mW.

The SoC must give the block this bump pattern or better: bump sites on a
25 um grid, VDD and VSS alternating like a checkerboard, and a 16 um square
pad at each site. A pad joins every M9 strap of its own net that it covers
across its whole width, so the analysis feeds each such strap at five points
3.6 um apart under the pad. Run 005, which fed each pad at its centre only,
read 2.81% and 3.93% on the grid of that run, so the SoC's pads must join
the straps over their whole length.

Each of the two instances must be placed as one of the rows below, and the
two instances may take different rows. The offset is that of a bump site
from the lower-left corner of the placed instance's outline, in the SoC's
coordinates and counted modulo the 25 um pitch, and the net is the one on
that site. MY mirrors the block about its vertical axis. The drops were read
on the layout of run 014 (commit ed4c39a) by sign-off's ``ir`` check, one
run for each row (``make ir_alignments``; the stated row comes from the
whole run), with the feed points that ``make bumps`` writes for each row
from the layout's straps. Run 011 gives the same rows before and after the
change of the grid.

=========== =========== ========= ========= =========
Orientation Offset um   Site net  VDD drop  VSS drop
=========== =========== ========= ========= =========
R0          12.5, 12.5  VDD       1.20%     1.77%
R0          12.5, 12.5  VSS       1.56%     1.25%
R0          25, 12.5    VDD       1.53%     1.08%
R0          25, 12.5    VSS       1.23%     1.41%
R0          12.5, 25    VDD       1.42%     1.32%
R0          12.5, 25    VSS       1.26%     1.39%
R0          25, 25      VDD       1.28%     1.22%
R0          25, 25      VSS       1.42%     1.13%
MY          12.5, 12.5  VDD       1.56%     1.25%
MY          12.5, 12.5  VSS       1.20%     1.70%
MY          25, 12.5    VDD       1.53%     1.08%
MY          25, 12.5    VSS       1.23%     1.41%
MY          12.5, 25    VDD       1.26%     1.39%
MY          12.5, 25    VSS       1.42%     1.32%
=========== =========== ========= ========= =========

The derivative rfe18 supports the same rows. Its drops, given below, were
read in the same way on its layout of run 020 with its own feed-point files
(``make rfe18_ir_alignments``, run 024), and the worst is 1.76% on VDD. Its
share of the SoC's drop budget is the same 3% per rail inside the block, so
an SoC that carries rfe18 in place of release 1.x keeps its own budget for
the drop outside the block unchanged.

=========== =========== ========= ========= =========
Orientation Offset um   Site net  VDD drop  VSS drop
=========== =========== ========= ========= =========
R0          12.5, 12.5  VDD       1.27%     1.56%
R0          12.5, 12.5  VSS       1.56%     1.30%
R0          25, 12.5    VDD       1.46%     1.13%
R0          25, 12.5    VSS       1.29%     1.28%
R0          12.5, 25    VDD       1.48%     1.30%
R0          12.5, 25    VSS       1.26%     1.46%
R0          25, 25      VDD       1.28%     1.31%
R0          25, 25      VSS       1.46%     1.12%
MY          12.5, 12.5  VDD       1.46%     1.12%
MY          12.5, 12.5  VSS       1.29%     1.33%
MY          25, 12.5    VDD       1.47%     1.72%
MY          25, 12.5    VSS       1.76%     1.50%
MY          12.5, 25    VDD       1.27%     1.31%
MY          12.5, 25    VSS       1.46%     1.13%
=========== =========== ========= ========= =========

Release 2.1 of rfe18 has release 2.0's outline, grid and straps, so the
same feed-point files serve it (``make rfe18_power_check_bumps`` finds them
current for its layout), and it supports the same rows. It draws 53.71 mW
on the workload at TT against release 2.0's 101.70 mW (run 028), and each
delay macro 5.20 mW against 11.20 mW, with the limits' 2.0 and 3.0 mW per
macro still added. Its drops, read in the same way on its layout of run 028
(``make rfe18_power_ir_alignments``), are given below, and the worst is
0.84% on VDD. A SoC that carries release 2.1 in place of release 2.0 can
take the smaller drop and current of the block into its own budget.

=========== =========== ========= ========= =========
Orientation Offset um   Site net  VDD drop  VSS drop
=========== =========== ========= ========= =========
R0          12.5, 12.5  VDD       0.60%     0.73%
R0          12.5, 12.5  VSS       0.74%     0.62%
R0          25, 12.5    VDD       0.69%     0.54%
R0          25, 12.5    VSS       0.61%     0.60%
R0          12.5, 25    VDD       0.70%     0.62%
R0          12.5, 25    VSS       0.60%     0.69%
R0          25, 25      VDD       0.61%     0.62%
R0          25, 25      VSS       0.69%     0.53%
MY          12.5, 12.5  VDD       0.69%     0.53%
MY          12.5, 12.5  VSS       0.61%     0.63%
MY          25, 12.5    VDD       0.70%     0.81%
MY          25, 12.5    VSS       0.84%     0.71%
MY          12.5, 25    VDD       0.61%     0.62%
MY          12.5, 25    VSS       0.69%     0.54%
=========== =========== ========= ========= =========

Every peak lies at one of the two delay macros in the west corners. Other
placements are not supported. In R90 and R270 the M9 straps would run across
the SoC's own M9, and MX, R180 and offsets other than those above have not
been analysed.


The release 2.3 layouts keep the grid, the macros and the outline of these
runs. For them only the stated row (R0, 12.5 and 12.5 um, VDD) was read
again, by the whole sign-off of run 038: VDD 1.20% and VSS 1.77% for
release 1.x, 1.27% and 1.56% for rfe18, 0.72% and 0.73% for release 2.1's
configuration (0.60% and 0.73% above) and 0.62% and 0.76% for the speed
grade (0.83% and 0.81% in section 9.5). The other rows were not read again,
so for release 2.3 they are estimates, which the stated row's changes of at
most 0.21 points leave far below 3%.

6 Top-level route trial
=======================

``make handoff_top`` places the abstract in a small top and routes every
signal pin of the block to a port of the top with the ASAP7 technology and
cell LEFs of the platform. The top's netlist is written by the trial from
the abstract's own pins, so the trial needs no other view. The top is
built as listed below.

=============== ==============================================================
Item            Setting
=============== ==============================================================
Die             268.218 um by 194.400 um, a margin of 34.56 um round the block
Block           one instance ``u_rfe`` in R0, fixed at (34.56, 34.56) um
Ports           one for each of the 225 signal pins, on the die's edges, on M4
                at the west and east edges and on M5 at the south and north
Far ports       every eighth pin of each edge of the block (28 in all) has its
                port on the opposite edge of the die, so that its net must go
                round the block
Routing         global and detailed route on M1 to M7, at 4 threads
Supplies        VDD and VSS are left unjoined
=============== ==============================================================

The margin is four steps of 8.64 um, which every track pitch and the row
height divide, so the block's pins stay on the top's tracks.

The trial fails on any marker that the detailed route leaves, on any net
that the router reports as unrouted, on any pin that the wires of its net
do not join to the rest of the net, and on any top wire or via within the
block's outline that does not lie on a pin of its own net. The outline is
read from the layout's DEF, not from the abstract, so an abstract that has
lost its obstructions fails although the router then reports nothing.

The figures below were read on the abstract and final DEF of run 009, and
the run 014 column on those of run 014, whose abstract carries twice the M9
supply pins of run 009 (section 5).

============================= ======================= =====================
Figure                        Run 009                 Run 014
============================= ======================= =====================
Nets routed                   225 of 225              225 of 225
Wire length                   15,740 um               15,668 um
Vias                          304                     284
Router markers                0                       0
Open pins                     0                       0
Top shapes within the outline 225, each on the end    the same
                              of its own pin
Run time at 4 threads         under 1 s               not read
============================= ======================= =====================

``make handoff_top_cases`` runs the trial on two bad abstracts, which must
both fail with the messages below.

====================== ================================ ====================================
Case                   Change to ``rfe.lef``            Message
====================== ================================ ====================================
``top_buried_pin``     ``afe_adc_a[0]`` moved 10.08 um  3 router markers (shorts with the
                       inward, under the obstruction    block on M4, M5 and M6) and 7 top
                                                        wire shapes over the block
``top_no_obstruction`` the obstructions removed         361 top wire shapes over the block,
                                                        with no router marker
====================== ================================ ====================================

``make rfe18_handoff_top`` runs the same trial on the abstract and final
DEF of rfe18, and ``make rfe18_handoff_top_cases`` runs its two bad
abstracts. On the layout of run 020 (run 025) the top was 260.388 um by
189.540 um with the same margin, and the trial gave the figures below. The
buried pin left 3 router markers and 7 top wire shapes over the block, and
the abstract without obstructions let 392 top wire shapes over it, so both
cases failed as they must. ``make rfe18_power_handoff_top`` runs it on
release 2.1's abstract, whose outline and pins are release 2.0's, in the
same top (run 028), and its bad abstracts run in the release run (run
029).

============================= ================= ======================
Figure                        rfe18, run 025    rfe18 2.1, run 028
============================= ================= ======================
Nets routed                   225 of 225        225 of 225
Wire length                   15,454 um         15,339 um
Vias                          322               296
Router markers                0                 0
Open pins                     0                 0
Far ports                     28, round the     28, round the block
                              block
Top shapes over the block     0 off a pin of    0 off a pin of their
                              their net         net
============================= ================= ======================

Like the trial of release 1.x, it places one instance. The SoC's two
instances of either configuration are placed by the rules of section 8.

On the layout of run 008 the same script also ran in OpenROAD 26Q2. There
the top routed with no marker or open pin in 95 s at 4 threads, with 886
vias, and both bad abstracts failed: the buried pin stopped the detailed
route because the pin had no access point, and the abstract without
obstructions let 28 top wire shapes over the block.

The trial leaves the following unchecked:

- Supplies. In a separate run, outside the trial, a top-level M8 and M9
  grid made by the grid generator round the placed abstract stopped about
  1 um outside the outline, because the abstract blocks M9 over the whole
  outline, and the block's M9 straps begin 1.071 um inside it. A top-level
  M9 strap therefore cannot reach them from the side, and the SoC must join
  them from above at its bump sites, as section 5 describes.
- The real shapes of the layout. Every layer within the outline counts as
  occupied, as the abstract states, so spacing from the top's wire ends to
  the block's own wires next to a pin is not measured.
- Timing, crosstalk and LVS of the top, and the GDS view. The platform
  carries no antenna rules, so no antenna check is made either.
- Other orientations of the block, and offsets that are not whole steps of
  8.64 um, which can put the block's pins off the top's tracks.

7 Scan
======

Every flip-flop of the block is a muxed-D scan flip-flop on one of 16
chains. ``make handoff`` traces the chains from the final netlist into
``rfe_scan.txt``, which also names the first and last flip-flop of each
chain. Fifteen chains run in ``clk_core`` and one in ``clk_ring``, so no
chain crosses a domain. The chains of the committed table are listed below.

============================== ========================== ========== ====== =========
Chains                         Ports                      Clock      Length Inverting
============================== ========================== ========== ====== =========
0, 1, 2, 4, 5, 6, 8, 9, 10,    ``scan_in[n]``,            clk_core   518    no
12, 13                         ``scan_out[n]``
3, 11, 14                      ``scan_in[n]``,            clk_core   519    yes
                               ``scan_out[n]``
7                              ``scan_in[7]``,            clk_core   520    no
                               ``scan_out[7]``
15                             ``scan_in[15]``,           clk_ring   159    yes
                               ``scan_out[15]``
============================== ========================== ========== ====== =========

The ASAP7 scan flip-flop has an inverted output only, so a chain of odd
length, with the inverters on its path, gives at ``scan_out`` the complement
of the bit that entered at ``scan_in``. The table gives the polarity of each
chain.

7.1 Shift
---------

The shift settings are listed below.

=============== ==============================================================
Item            Setting
=============== ==============================================================
Scan enable     ``scan_en``, active high
Shift clocks    ``clk_core`` and ``clk_ring``, each 10 ns (100 MHz), the
                period of the shift constraints
Flip-flops      8,013: 7,934 on chains, one of them a used spare, and 79
                unused spares off them
Clock gates     162 (149 and 13 copies made by the clock tree), open while
                ``scan_en`` is 1, with 6,873 of the chained flip-flops
                behind them
Reset inputs    no effect, because every flip-flop takes SI
=============== ==============================================================

At ``scan_en`` = 1 every scan flip-flop takes SI and every clock gate passes
its clock, because ``scan_en`` drives the test pin (SE) of each gate. The
table's generator checks that ``scan_en`` reaches all 7,934 scan muxes and
all 162 gates without inversion, and that the SE = 1 input of the scan cell
selects SI. Both clocks can pulse together, since each chain lies in one
domain. The shift testbench drives them from one source.

7.2 Capture
-----------

At ``scan_en`` = 0 every flip-flop takes D and each clock gate follows its
enable, which registers on the chains set, so a pattern loads the gate
enables with the rest of the state. The reset inputs feed only the first
stages of the reset synchronizers, and the synchronized resets come from
registers on the chains, so the reset state during a capture is the one that
was shifted in.

The first stages of the six synchronizers lie on chains, and no chain ends
on one, so ``scan_out`` never carries a first stage's bit straight out. They
are listed below. The sixth is the spare flip-flop that samples the ring
side's core-reset flag in release 1.1 (the datasheet's section 2.3).

================================================== ===== ======== ==============
First stage                                        Chain Position Fed from
================================================== ===== ======== ==============
``spare_eq_2_flop_0``                              7     127      ``clk_ring``
``u_context.u_request_sync.first_stage``           7     519      ``clk_ring``
``u_core_reset.u_sync.first_stage``                6     6        ``rst_core_n``
``u_ring.u_ack_sync.first_stage``                  15    80       ``clk_core``
``u_ring.u_core_reset_sync.first_stage``           15    29       ``rst_core_n``
``u_ring_reset.u_sync.first_stage``                15    26       ``rst_ring_n``
================================================== ===== ======== ==============

Paths between the domains carry no hold check in either mode, and their
setup is only bounded (600 ps, clock latency ignored). The ``clk_core`` tree
is about 131 ps later than the ``clk_ring`` tree at SS (section 2), so with
both clocks pulsed in one capture a register fed from the other domain can
take the value launched on the same edge. A capture must therefore pulse one
clock only, or the pattern generator must treat as unknown the 81
``clk_core`` and 33 ``clk_ring`` flip-flops whose D is fed from the other
domain, which the table lists by name. This rule follows from the
constraints and was not simulated.

The twelve SRAM macros are on no chain, and the table does not describe
them. Their enables are decoded from registers on the chains, so the macros
can be written during shift.

7.3 Spare flip-flops
--------------------

Unused spare flip-flops are on no chain and have their clocks tied off. A
used one is stitched into the chain link nearest to it, preferably one of
its own clock leaf, like any other scan flip-flop. The generator lists as
spares the unchained scan flip-flops whose names match ``spare*``, and it fails on any other unchained scan flip-flop, on a flip-flop without a scan mux, on a
chained flip-flop with a tied clock and on a chain that mixes clocks.
``make handoff_cases`` adds one tied-off flip-flop to a copy of the netlist.
Named ``spare_flop_0`` it is listed as a spare, and named ``lost_flop`` it
fails the table. The committed table of release 1.1 lists 79 unused spare
flip-flops and the used one on chain 7.

7.4 Checks made
---------------

The lengths and polarities of the committed table equal those that the shift
testbench traces for itself from the same netlist, which was compared once
for commit c57f446. On that netlist and on the netlist of run 014 the
shift simulation (``make scan_sim``) passed all 16 chains. No test patterns were generated and no fault coverage
or capture cycle was simulated.

8 Two instances
===============

The SoC carries two instances of the block, one for each actuator. Each is
placed, clocked, reset and fed on its own, and they meet only on the
register ring. This section gives what an integrator needs beyond the views
of section 1.

8.1 Placement
-------------

The abstract is 199.098 um by 125.280 um. It blocks every layer from M1 to
M9 over the whole outline, so the top routes nothing over the block and
reaches each pin from outside the outline on the pin's own layer. The pins
lie on the outline's edges, as listed below.

====== ========= ================================================ ===========
Edge   Layer     Pins                                             Span (um)
====== ========= ================================================ ===========
West   M4        ``clk_core``, ``afe_*``                          y 36.8 to 88.5
East   M4        ``det_*``                                        y 81.6 to 87.7
North  M5        ``fmt_*``                                        x 134.0 to 161.6
South  M5        ``clk_ring``, ``rst_*``, ``ring_*``, ``scan_*``  x 87.8 to 139.0
====== ========= ================================================ ===========

Every pin is centred on a routing track of the platform's grid (M4 and M5
at a 0.048 um pitch with a 0.012 um offset). The block keeps its pins on
the top's tracks when its placed origin (the lower-left corner of the
placed outline) lies on the grid below.

=========== =================== ===================
Orientation Origin x            Origin y
=========== =================== ===================
R0          0 mod 0.048 um      0 mod 0.048 um
MY          0.030 mod 0.048 um  0 mod 0.048 um
=========== =================== ===================

MY mirrors the block about its vertical axis, so its AFE pins face east.
The width is not a whole number of M5 pitches, hence the offset in x.
The supported offsets against the bump grid are those of section 5, and
the orientations R90, R180, R270 and MX are not supported. The track grid
allows those offsets only to within 0.024 um. A shift of 0.024 um changes
which straps a pad covers whole at some offsets, by up to five of the
105 to 129 groups of feed points that the generator writes, and the drop at
such shifted offsets was not analysed. The top keeps
its standard cells at least 2 um from the outline, so that its rails and
cell pins leave the pin ends free. The supplies are joined only from above
at the bump sites (section 5).

The abstract of rfe18 is 191.268 um by 120.420 um (23,032.49 um2) and
blocks every layer over its outline in the same way. Its pins keep the
edges and layers of release 1.x at other positions, as listed below, read
from ``views/rfe18/rfe.lef``.

====== ========= ================================================ ===========
Edge   Layer     Pins                                             Span (um)
====== ========= ================================================ ===========
West   M4        ``clk_core``, ``afe_*``                          y 36.8 to 83.7
East   M4        ``det_*``                                        y 82.4 to 84.2
North  M5        ``fmt_*``                                        x 129.5 to 133.5
South  M5        ``clk_ring``, ``rst_*``, ``ring_*``, ``scan_*``  x 91.3 to 143.3
====== ========= ================================================ ===========

Every pin of rfe18 is centred on a track of the same grid. Its width is
3,984.75 M5 pitches, so the placed origin that keeps the pins on the top's
tracks is 0 mod 0.048 um in x and y in R0, and 0.036 mod 0.048 um in x and
0 mod 0.048 um in y in MY. The bump offsets and orientations that rfe18
supports are those of section 5, with the same rounding to the track grid.

8.2 Clocks
----------

Each instance takes ``clk_core`` from its own AFE and ``clk_ring`` from the
SoC's ring clock. The insertion delays of section 2 for the instance's
configuration hold for each instance alike, in either orientation, because
the layout is the same. The SoC
clocks its neighbouring registers of each instance (AFE retiming,
detector, formatter and ring neighbours) so that their edge lines up with
that instance's mean register arrival, not with the edge at the block's
clock pin. The two instances' ``clk_core`` domains are unrelated, and no
path runs between them.

8.3 Resets and the ring
-----------------------

Each instance has its own ``rst_core_n`` and ``rst_ring_n``, with the
rules of section 3. The two instances are two nodes of the same ring, in
either order and next to each other or apart. Each node forwards every word
one ``clk_ring`` cycle later and decrements the hop count of every header,
so the master reaches each instance by the number of nodes before it, and
the ring, both instances included, has at most 64 nodes. The forwarding
registers have no reset, so either reset of one instance leaves the ring
running for the other and for every other node. The ring stops only where
``clk_ring`` stops, so the SoC must not gate ``clk_ring`` of one instance
while the ring carries traffic. ``ring_out_*`` of one instance may drive
``ring_in_*`` of the other directly: the output and input budgets of
section 8.4 add up to the ring period, and the views give the block's own
share of each.

Firmware programs each instance's contexts and control registers on its own
(section 4). A request to one instance never reaches the other, because
only the node at which the hop count arrives as 0 takes it.

8.4 Port budgets
----------------

Each instance gives the SoC the budgets below at every port, counted from
the mean register arrival of section 2 (``clk_ring`` for the ring ports).
The budget is the part of the period that the SoC may use outside the
block. The block's own worst slack within the rest of the period is given
beside it, from the margin table of run 014 (``runs/path_groups.rst``),
setup at SS and hold at FF in ``func``. The minimum delay outside is 0 at
every port, so hold is met with no delay outside.

=================== ========= ============================ ========= ========
Interface           Direction Budget outside               Setup SS  Hold FF
=================== ========= ============================ ========= ========
AFE (``afe_adc_*``) in        433 ps (65% of 666.7 ps)     +15.6 ps  +15.8 ps
AFE (gain, offset)  out       433 ps (65%)                 +64.3 ps  +48.1 ps
Detector            out       300 ps (45%)                 +137.9 ps +58.8 ps
Formatter           in        333 ps (50%)                 +101.3 ps +24.6 ps
Formatter           out       270 ps (40%)                 +106.1 ps +57.1 ps
Ring                in        2.5 ns (50% of 5 ns)         +1488 ps  +14.6 ps
Ring                out       2.5 ns (50%)                 +2183 ps  +59.4 ps
=================== ========= ============================ ========= ========

The reset inputs have only a 600 ps bound to their synchronizers, and the
scan ports have 5 ns each way in ``shift`` (interface specification,
section 1).

9 Speed grade rfe18_1600
========================

Release 2.2 (``rfe18_1600``) is rfe18 release 2.1 at a core clock of
1.6 GHz (datasheet, section 9.7). It has release 2.1's outline, pins,
macros, modes, resets, scan chains and register ring, and its abstract
``views/rfe18_1600/rfe.lef`` equals release 2.1's, so the SoC's floorplan
takes either grade in the same place. Its views are written into
``build/rfe18_1600/handoff`` by ``make rfe18_1600_handoff`` and copied to
``views/rfe18_1600`` by ``make rfe18_1600_views``, in the same set as
section 1, and every figure below comes from its layout of run 031 and the
sign-off of run 032 unless it names another run.

9.1 Clocks and port budgets
---------------------------

The budgets of the two grades are given below, each counted from its own
mean register arrival (section 2, rows ``rfe18-power`` and
``rfe18_1600``), with the block's own worst slack at each interface
(setup at SS and hold at FF in ``func``, ``runs/rfe18_power_path_groups.rst``
and ``runs/rfe18_1600_path_groups.rst``, release 2.3 layouts).

=================== ===== ============= ============= ============= =============
Interface           Dir   1.5 GHz       Setup, hold   1.6 GHz       Setup, hold
=================== ===== ============= ============= ============= =============
AFE inputs          in    433.3 ps      +29.8, +18.4  406.25 ps     +12.1, +13.0
AFE outputs         out   433.3 ps      +79.8, +45.4  406.25 ps     +67.5, +40.1
Detector            out   300 ps        +154.9, +54.8 281.25 ps     +125.6, +50.7
Formatter           in    333.3 ps      +111.8, +14.0 312.5 ps      +68.3, +24.8
Formatter           out   270 ps        +128.3, +56.2 250 ps        +129.8, +55.0
Ring                in    2.5 ns        +1477, +19.2  2.5 ns        +1537, +15.8
Ring                out   2.5 ns        +2217, +57.6  2.5 ns        +2142, +60.6
=================== ===== ============= ============= ============= =============

All figures are in ps, and the budgets are the shares of the core period
in interface section 1 (``clk_ring`` for the ring).

The SoC that places the speed grade must align its neighbouring registers
to the speed grade's insertion rows of section 2 (207 ps at SS and 133 ps
at FF for ``clk_core``), not to release 2.1's. In the speed grade the 28
AFE input registers are clocked behind one buffer on each of their leaf
nets, +13.9 to +23.5 ps after the mean arrival at SS and +5.4 to +14.0 ps
at FF, and every port register lies within 23.5 ps of the mean at SS.

Throughput on the bench workload is 1.9614 samples per cycle at 0.625 ns,
about 3.14 G equalized samples per second (1.9612 and 2.94 G at 1.5 GHz).
The latencies stay 13 cycles (8.1 ns) from the interpolator to the phase
update and 6 cycles (3.75 ns) for a context load. A SoC that times the
reset minimum in core cycles counts 40 at 1.6 GHz.

9.2 Synchronizers
-----------------

The resolution time of each synchronizer, the setup slack at SS from its
first stage to its second on sign-off's parasitics
(``make rfe18_1600_sync_resolution``; release 2.1's layout at 0.6667 ns,
run 030, and the speed grade's release 2.3 layout, run 038), is given
below. The datasheet's bound is 250 ps for the ``clk_core`` ones at
0.625 ns.

============================== ========== ================ ================
Synchronizer                   Clock      Release 2.1      Release 2.3
============================== ========== ================ ================
Ring request                   clk_core   493.7 ps         356.1 ps
Core reset                     clk_core   341.9 ps         399.4 ps
Acknowledge                    clk_ring   4,819.9 ps       4,792.7 ps
Ring side's core-reset flag    clk_ring   4,771.1 ps       4,826.3 ps
Ring reset                     clk_ring   4,711.1 ps       4,753.7 ps
============================== ========== ================ ================

The core reset's synchronizer of the speed grade is faster than release
2.1's although the period is shorter, because its flip-flops are LVT and its
layout bounds the path from the first stage to the second.

9.3 Vt mix and power
--------------------

The speed grade's release 2.3 layout has 55,044 cells in its final
netlist, 25.35% SLVT (13,955), every unit within its allowance after the
last repair's Vt swaps (datasheet, section 9.7). The scan flip-flops of the
capture, interpolator, timing-loop, equalizer, servo and core-reset units
are LVT. Sign-off gives 56.55 mW on the bench workload at TT, of which the
macros 30.18 mW (an estimate, as in section 5), the clock tree 5.32 mW, the
flip-flops 10.23 mW and leakage 1.60 mW, against 53.63 mW for release
2.1's configuration (run 038).

9.4 Macro clock arrivals
------------------------

The macro clock pins of the speed grade's release 2.3 layout are given
below against release 2.0's (section 2), with the mean arrival of the
flip-flops that feed each macro and of those that its outputs reach (``make
rfe18_1600_macro_arrivals``, run 038, propagated clocks without derates).
The gates of tap macros 3 and 4 are each behind one buffer. Tap macro 1
lies 28.6 ps after its release 2.0 arrival at SS, 8.6 ps past the
datasheet's 20 ps, and every other pin lies within 20 ps at both corners.
Sign-off's timing holds every macro path at these arrivals. All figures are
in ps.

============ ====== ====== ====== ===== ===== ====== ====== ====== ===== =====
Macro pin    SS 2.0 SS 2.3 Change Feed  Read  FF 2.0 FF 2.3 Change Feed  Read
============ ====== ====== ====== ===== ===== ====== ====== ====== ===== =====
Delay a wclk 199.4  204.4  +5.0   209.1 205.9 126.5  127.0  +0.5   134.5 132.6
Delay a rclk 200.1  204.2  +4.1   209.1 205.9 127.2  127.5  +0.3   134.5 132.6
Delay b wclk 196.2  178.7  -17.5  207.4 204.3 124.8  108.6  -16.2  133.5 131.9
Delay b rclk 196.8  177.4  -19.4  207.4 204.3 125.4  108.1  -17.3  133.5 131.9
Tap 0        183.1  196.0  +12.9  203.3 208.2 116.8  122.0  +5.2   130.4 134.1
Tap 1        173.0  201.6  +28.6  206.8 208.6 111.1  123.8  +12.8  131.9 133.6
Tap 2        175.7  194.0  +18.3  204.8 211.8 112.4  118.5  +6.1   131.9 138.5
Tap 3        192.7  211.2  +18.5  206.1 209.0 123.9  127.9  +4.0   130.9 132.2
Tap 4        189.8  205.6  +15.8  205.2 206.3 122.0  124.5  +2.5   131.7 130.7
Tap 5        179.3  174.6  -4.7   204.8 212.1 115.6  107.8  -7.8   132.1 135.9
Reader a     183.4  199.2  +15.8  205.2 204.4 118.2  123.5  +5.3   131.0 131.6
Reader b     175.2  169.5  -5.7   205.2 206.4 114.0  101.3  -12.7  131.0 132.9
Servo        187.2  200.2  +13.0  205.1 205.7 119.2  122.2  +3.0   130.9 130.6
============ ====== ====== ====== ===== ===== ====== ====== ====== ===== =====

9.5 Static drop
---------------

The speed grade has release 2.1's grid and feed points, so it supports the
same bump rows (section 5). It draws 56.76 mW on the workload at TT, 5.7%
more than release 2.1. Its drops, read in the same way on its layout of
run 031 (``make rfe18_1600_ir_alignments``, run 032), are given below, and
the worst is 0.87% on VDD. Every peak lies at a clock leaf buffer near
the centre of the rows (129.2, 90.5 um) or at a delay macro in a west
corner.

=========== =========== ========= ========= =========
Orientation Offset um   Site net  VDD drop  VSS drop
=========== =========== ========= ========= =========
R0          12.5, 12.5  VDD       0.83%     0.81%
R0          12.5, 12.5  VSS       0.86%     0.76%
R0          25, 12.5    VDD       0.86%     0.80%
R0          25, 12.5    VSS       0.84%     0.80%
R0          12.5, 25    VDD       0.84%     0.80%
R0          12.5, 25    VSS       0.85%     0.79%
R0          25, 25      VDD       0.85%     0.80%
R0          25, 25      VSS       0.84%     0.80%
MY          12.5, 12.5  VDD       0.87%     0.77%
MY          12.5, 12.5  VSS       0.82%     0.81%
MY          25, 12.5    VDD       0.83%     0.84%
MY          25, 12.5    VSS       0.87%     0.79%
MY          12.5, 25    VDD       0.85%     0.79%
MY          12.5, 25    VSS       0.83%     0.80%
=========== =========== ========= ========= =========

10 Servo formats
================

The address mark is matched on the signs of the detector samples, and a
sample of 0 reads as a 1 (datasheet, section 6.1). The design finds a mark
reliably only when its sampling points lie near the symbol centres while
the mark passes. At a transition of the mark, a sample taken between two
symbols lies near zero, and whether the mark is found then depends on the
interpolator's table row at that moment, that is on elapsed cycles.

Firmware must therefore write each servo context with reader phases
(``PH``) and a frequency (``F``) that place the sampling points near the
symbol centres of its servo format, or the format must give the timing
loop a preamble long enough to settle before the mark. The loop runs from
the edge that registers the servo gate, acts 13 cycles after a change at
its input (``timing_loop_latency_cycles``), and its steps are set by
LOOP_CTRL. A format whose mark samples lie within a few codes of zero will
find or miss its mark by chance. The testbench places every mark that it
sends at the symbol centres and requires each mark sample to lie at least
20 codes from zero, of 56 at full scale (run 035).

Each reader's alignment delay (``D``) changes at edge 6 of the switch to
the servo context, and samples captured with the old delay can reach the
detector up to edge 29, counted from the edge that registers the servo gate
(datasheet, section 6.1). Where the servo context's alignment delay differs
from that of the context in use before the switch, for example after a band
change between the data context in use and the servo context, the format
must place the mark so that its first sample reaches the detector stage D1
at edge 30 or later, one edge later for each hold after edge 6. Otherwise
part of the mark is matched on samples taken with the old delay.
