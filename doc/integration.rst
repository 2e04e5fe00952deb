.. ===========================================================================
.. integration.rst : notes for chip integration of the read front end
.. ===========================================================================

=======================================
Mevagissey-RFE: integration notes
=======================================

1 Hand-off views
================

The block is handed over as one hard macro named ``rfe`` with the views
listed below, all from one signed-off run of the flow.

=============== ==============================================================
View            Content
=============== ==============================================================
GDS             full layout, kit cells as instances
LEF             abstract with pins on their edges and routing blockages
Liberty SS, FF  timing views, each written in a session with one corner
Netlist         the final netlist with scan chains
SPEF            parasitics of the final layout
SDC             the two sign-off modes, ``func`` and ``shift``
=============== ==============================================================

The run that produced them is named in the README.

2 Clocks
========

``clk_core`` is the AFE sample clock divided by two in the AFE and enters on
the west edge. ``clk_ring`` is the SoC's register-ring clock and enters on
the south edge. The two are asynchronous, and the block's own handshake is
the only path between them.

Every port budget counts from the mean arrival of the clock at the block's
port registers. The SoC must clock its neighbouring registers (AFE retiming
registers, detector, formatter, ring neighbours) so that their edge lines up
with that mean arrival, not with the edge at the block's clock pin. The
insertion delay from the clock pin to that mean arrival at SS and FF is
published here from the routed run and is also carried in every port arc of
the Liberty views, so the SoC's timing sees it in both directions.

The figures below are the mean clock arrivals at the port registers from
sign-off run 005 (layout of the RTL of commit e01843b and the flow of
commit 75e629e). The Liberty views that carry
them are not written yet.

=========== ============== ==============
Clock       Insertion SS   Insertion FF
=========== ============== ==============
clk_core    289 ps         160 ps
clk_ring    98 ps          53 ps
=========== ============== ==============

3 Resets
========

``rst_core_n`` and ``rst_ring_n`` are asynchronous, active low and
synchronized inside the block. Each must be held low for at least five
``clk_ring`` periods (25 ns), and either may be used alone. While the core is
in reset, the ring node answers requests for the core with ERROR, and the
ring keeps forwarding words for other nodes whatever the state of either
reset.

4 Register ring
===============

The node is one stop on the SoC's daisy-chained ring. It forwards every word
one ``clk_ring`` cycle later and decrements the hop count of every header,
so the master addresses the node by the number of nodes before it. A ring
must have at most 64 nodes. Firmware must program every context entry that
it will use before it sets CTRL.ENABLE after a core reset, and keep SP at
or below 8 and SF at or below 12.

The formatter must hold the servo gate at each level for at least 9
``clk_core`` cycles, so that every context switch meets the 8-cycle bound.

5 Power
=======

The block uses one supply pair, VDD and VSS. The core grid has M1 rails and
M8 and M9 straps, which the SoC feeds at its bump sites. The static drop
inside the block is at most 3% per rail, and that share is the block's part
of the SoC's drop budget. The IR analysis counts 2.0 mW for each 256x64
macro and 3.0 mW for each 1R1W macro.
