.. ===========================================================================
.. interface.rst : ports, registers and register-ring protocol
.. ===========================================================================

===============================================
Mevagissey-RFE read front end: interface
===============================================

1 Ports
=======

All ports are synchronous to the clock in the last column except the clocks
and resets. Budgets are for ``func`` and count from the mean clock arrival at
the block's registers. In ``shift`` every port has 5 ns of input and
output delay against its test clock. The ports and registers are the same
in every configuration, release 1.x, rfe18 and its speed grade, and release
1.x and rfe18 differ only in the ring's tap words (section 2). The budgets in brackets are those of
release 1.x to 2.1 at 1.5 GHz. In the speed grade ``rfe18_1600`` (1.6 GHz,
datasheet section 9.7) the AFE, detector and formatter-input budgets keep
their share of the period, which gives 406.25 ps, 281.25 ps and 312.5 ps,
and the formatter outputs go from 270 ps (40.5%) to exactly 40% (250 ps).
The ``clk_core`` scan ports, which carry half the core period in ``func``
so that every port is timed, have 312.5 ps there. The ring budgets, the
``clk_ring`` scan ports (2.5 ns in ``func``) and the ``shift`` budgets are
the same in every configuration.

====== ========================= ===== ===== ========= ==============================
Edge   Port                      Dir   Width Clock     Budget
====== ========================= ===== ===== ========= ==============================
West   ``clk_core``              in    1
West   ``afe_adc_a``             in    14    clk_core  65% input (433 ps)
West   ``afe_adc_b``             in    14    clk_core  65% input
West   ``afe_gain_a``            out   8     clk_core  65% output
West   ``afe_gain_b``            out   8     clk_core  65% output
West   ``afe_offset_a``          out   8     clk_core  65% output
West   ``afe_offset_b``          out   8     clk_core  65% output
East   ``det_data``              out   16    clk_core  45% output (300 ps)
East   ``det_valid``             out   1     clk_core  45% output
North  ``fmt_servo_gate``        in    1     clk_core  50% input (333 ps)
North  ``fmt_read_gate``         in    1     clk_core  50% input
North  ``fmt_band``              in    7     clk_core  50% input
North  ``fmt_pes``               out   16    clk_core  270 ps output (40.5%)
North  ``fmt_track_id``          out   16    clk_core  270 ps output
North  ``fmt_servo_valid``       out   1     clk_core  270 ps output
North  ``fmt_sam_found``         out   1     clk_core  270 ps output
South  ``clk_ring``              in    1
South  ``rst_core_n``            in    1     async
South  ``rst_ring_n``            in    1     async
South  ``ring_in_valid``         in    1     clk_ring  2.5 ns input
South  ``ring_in_header``        in    1     clk_ring  2.5 ns input
South  ``ring_in_data``          in    32    clk_ring  2.5 ns input
South  ``ring_out_valid``        out   1     clk_ring  2.5 ns output
South  ``ring_out_header``       out   1     clk_ring  2.5 ns output
South  ``ring_out_data``         out   32    clk_ring  2.5 ns output
South  ``scan_en``               in    1     both      ``shift`` only
South  ``scan_in``               in    16    both      ``shift`` only
South  ``scan_out``              out   16    both      ``shift`` only
====== ========================= ===== ===== ========= ==============================

Every input is registered at the port and every output comes from a
register. ``afe_adc_*`` carry the earlier sample in bits 6:0 and
``det_data`` carries the earlier sample in bits 7:0. ``scan_in[14:0]`` and
``scan_out[14:0]`` are the ``clk_core`` chains and ``scan_in[15]`` and
``scan_out[15]`` the ``clk_ring`` chain. In ``func`` ``scan_en`` is 0 and
``scan_out`` is not specified: in the RTL it is 0, and after stitching each
bit is the last flip-flop of its chain.

1.1 Outputs in normal operation
-------------------------------

``det_valid`` is 1 in every cycle except the cycle after a hold cycle, in
which ``det_data`` repeats its previous value, and except while the core is
in reset. Over a long run at frequency ``F`` one cycle in ``65536 / F + 1``
is a hold, so the block sends ``2 * 65536 / (65536 + F)`` samples per
cycle, at least 1.9608. The strobes
``fmt_sam_found`` and ``fmt_servo_valid`` are high for exactly one cycle per
event and never in the cycle after a hold cycle. ``fmt_sam_found`` rises
only while a servo context is in use (the datasheet's section 6.1). ``fmt_pes`` and
``fmt_track_id`` keep their values until the next servo result.
``afe_gain_*`` and ``afe_offset_*`` change at most once per cycle as the
loops of the datasheet's section 5.3 run.

1.2 Outputs in reset
--------------------

While the core reset is active, every core output register is zero, so
``det_valid``, the strobes and the codes are 0. The ring outputs follow the
ring inputs one ``clk_ring`` cycle later from the first ``clk_ring`` edge,
whatever the state of either reset (section 3.1).

2 Control registers
===================

The registers below are reached over the ring (section 3). The core
registers reset with the core. A control-register write takes effect at the
core edge at which the handshake's acknowledge rises (section 3.3). A read
returns the registers as they were before that edge.

======= ========== ====== ========== ===========================================
Address Name       Access Reset      Fields
======= ========== ====== ========== ===========================================
0x2000  EQ_CTRL    rw     0x00402004 7:0 MU (LMS step), 14:8 TH (slicer
                                     threshold), 22:16 TA (target level)
0x2001  LOOP_CTRL  rw     0x000011C8 3:0 SP (phase shift), 7:4 SF (frequency
                                     shift), 11:8 GAIN_STEP, 15:12 OFFSET_STEP
0x2002  CTRL       rw     0x00000000 0 ENABLE (contexts)
0x2003  STATUS     ro     0x00000000 7:0 entry in use, 8 a context is in use,
                                     9 write-back armed for any tap word,
                                     10 switch busy, 26:16 F
0x3000  NODE       r/w1c  0x00000000 0 WRITE_LOST (ring domain), 1 core in reset
======= ========== ====== ========== ===========================================

Unnamed bits read as 0 and ignore writes. A write to STATUS is done and has
no effect. Control-register accesses never wait for a switch, so STATUS can
show bit 10 set. NODE is in the ``clk_ring`` domain and is reached without a
handshake. Its WRITE_LOST bit is set when a taken write fails because the
core reset came while it was pending, and a write of 1 clears it.

Context words are at ``base + 2 * entry + half`` for the macros of the
datasheet's section 7.1, with half 0 the bits 31:0 and half 1 the bits 63:32.
A write to half 0 only loads a ring-side staging register. A write to half 1
writes the whole 64-bit word, ``{data, staging}``, into the macro. One
staging register serves every context word of every macro, and a half-1
write uses it and leaves it as it was. Two half-1 writes after one half-0
write therefore store the same low half, and a half-0 write to one macro's
word followed by a half-1 write to another's puts that low half into the
second. Only a taken half-0 context write or a ring reset, which clears it,
changes the staging register. A read of either half reads the macro. The core addresses are the control registers,
every context-word read and every half-1 write. Half-0 writes and NODE are
served on the ring side.

The tap macros are ``ceil(EQ_TAPS / 3)``, so the two configurations differ
only in the number of tap words. Tap macro ``n`` has its words from
``0x0000 + 0x200n``, for ``n`` = 0 to 6 in release 1.x and 0 to 5 in rfe18.
The address map of each configuration is given below.

================= =============== =============== ===============
Words             Macro           Release 1.x     rfe18
================= =============== =============== ===============
0x0000 to 0x0BFF  tap 0 to 5      mapped          mapped
0x0C00 to 0x0DFF  tap 6           mapped          unmapped
0x0E00 to 0x0FFF  none            unmapped        unmapped
0x1000 to 0x11FF  reader a        mapped          mapped
0x1200 to 0x13FF  reader b        mapped          mapped
0x1400 to 0x15FF  servo           mapped          mapped
0x2000 to 0x2003  control         mapped          mapped
0x3000            NODE            mapped          mapped
================= =============== =============== ===============

Every other address is unmapped in both. A write or read of an unmapped
word, of either half, is answered with ERROR (section 3.2) and is not taken.
It sends no request to the core and leaves the node's state, its staging
register and any held read result as they were, so the next access is
served as usual. In rfe18 this is the answer to every access to the words of
tap macro 6 (0x0C00 to 0x0DFF), which exists only at 20 taps.

3 Register ring
===============

3.1 Words and forwarding
------------------------

The ring carries a 32-bit word with a valid bit and a header bit in each
``clk_ring`` cycle. A transaction is a header word followed, in the very
next cycle, by its data word. The node forwards every word one cycle later,
never creates one, and changes only the hop count and status bits of a
header and the data word of a fetch that it answers. That data word is the
word in the cycle after the answered header, and it is filled only if it is
valid and not a header, so a missing data word cannot break another
transaction. The node gives up the result when it answers the fetch, so a
missing data word loses it.

===== ========= ================================================================
Bits  Field     Meaning
===== ========= ================================================================
31:30 CMD       0 write, 1 read, 2 fetch, 3 unused (answered with ERROR)
29:24 HOP       nodes still to pass; taken where it arrives as 0
23    TAKEN     set by the target when it accepts the request
22    BUSY      set by the target when it holds another request; retry
21    ERROR     set by the target: unmapped address, core in reset, fetch
                without a read, or a read that failed
20    READY     set with TAKEN on a fetch answered while a read result is
                held
19:16 --        forwarded unchanged
15:0  ADDR      word address in the node
===== ========= ================================================================

Every node decrements HOP at every header that passes, including the node
that takes the request and a node in reset, with 0 wrapping to 63. A node
takes a request only when HOP arrives as 0, so only the addressed node takes
it. A ring has at most 64 nodes, so no header reaches 0 twice. The status
bits are ORed into the header. The master clears them when it sends a
header.

3.2 Requests
------------

The node is idle, holds a request, or holds a read result. Its answer to a
header that arrives with HOP 0 and the node out of ring reset is given in
the table below, where the first row that applies wins. A node in ring reset
answers nothing. The data word of a fetch answered before the ring reset
acts is still filled. A fetch's ADDR is not compared.

================== ======================== =====================================
Command            Node state               Answer and action
================== ======================== =====================================
unused command     any                      ERROR
fetch              read result held         TAKEN, READY; data word filled;
                                            node becomes idle
fetch              read failed              ERROR; node becomes idle
fetch              read still pending       BUSY
fetch              otherwise                ERROR
write, read        unmapped address         ERROR
write, read        core address, core-reset ERROR
                   flag set
write, read        not idle                 BUSY
write, read        idle                     TAKEN; the request is held
================== ======================== =====================================

A taken write takes its data from the following data word. Writes to
staging and to NODE complete at once. A taken read of NODE holds its result
at the edge that takes it, with bit 1 the flag as it was before that edge.
Every other request crosses to the core (the datasheet's section 8.3),
and the node stays busy until the acknowledge has been seen low again. A
read's result is held until fetched. A request succeeds when the ring side
sees the acknowledge high, even if the core-reset flag is set in the same
cycle. It fails when the flag is seen set before the acknowledge. A write
that fails sets NODE.WRITE_LOST, and a read that fails is answered with
ERROR at its fetch.

The flag follows ``rst_core_n`` through two ``clk_ring`` flip-flops, so a
request that arrives in the first two or three ``clk_ring`` cycles of a core
reset is taken. From release 1.1 the core reset waits for the flag (the
datasheet's section 2.3), so the core is still running when such a request
is taken, and the request then fails in the way above once the flag is set.
A write that fails in this way can still have been done in the macro in the
last ``clk_core`` cycles before the core reset acted, so the master must
write it again after the reset. A read is pending from the edge that takes
it until its result or its failure is held, also while the node waits in
drop for the acknowledge to fall, and a fetch in that time is answered with
BUSY.

3.3 Handshake time
------------------

For a request that crosses to the core, ``req`` rises at the ``clk_ring``
edge that takes a read's header or a write's data word. A request reaches
the core two to three ``clk_core`` cycles after ``req`` rises. The core
edges are as follows. When the synchronized ``req`` is high and ``ack`` low
in a cycle, the next edge captures the command, address and data. A
control-register access is done at the edge after that, which also raises
``ack``. No access is captured again while one is pending, that is until the
edge that raises ``ack`` or drops the request. A macro access is issued at
the first edge after the capture edge that follows a cycle in which the
controller is idle and either no switch is due or the cycle is the first
after a switch (the datasheet's section 7.2). A ring write to a macro is
done at that edge, and ``ack`` rises at the next, with the read data for a
read. A pending request that has not been done or issued is dropped at the
edge after any cycle in which the synchronized ``req`` is low, and the drop
wins over an issue at the same edge (the datasheet's section 8.3). When the
synchronized ``req`` is low in a cycle with ``ack`` high, the next edge
lowers ``ack``. The acknowledge is seen by the ring side two to three
``clk_ring`` cycles later, and its fall takes the same again. From its
header, a write holds the node for 8 ``clk_ring`` cycles, and a read's
result is held 7 cycles later. The rise and the fall of ``ack`` each add one
cycle when its synchronizer takes its third edge, so these are at most 10
and 9 cycles when every synchronizer takes its third edge, apart from a wait
for a switch, which adds more. A third edge of the request synchronizer adds
no ``clk_ring`` cycle at either core frequency. A master that sends requests
more often is answered BUSY and retries.

4 Ordering and shared resources
===============================

The cases below are the ones in which two requests can meet on one address
or resource. Each gives the outcome.

============================== ================================================
Case                           Outcome
============================== ================================================
Ring write and write-back on   The ring write wins over the tap word that it
the data entry in use          writes, and the other words are written back.
                               A write that reaches the macro before the
                               switch starts disarms that word's write-back.
                               One that arrives later waits until the
                               write-back is done and then overwrites the
                               word.
Macro access during a switch   It waits until the switch has written back
                               (edge 9) and is issued at the next edge, ahead
                               of any new switch, which starts one edge later.
Macro access in a cycle in     The switch goes first, unless the cycle is the
which a switch is due          first after a switch. The access is issued in
                               the first cycle after that switch, at most 10
                               edges after its capture.
Servo-gate edges closer than   The switch in progress finishes. The controller
the switch                     then compares the gate with the kind in use and
                               switches again only if they differ. The 8-cycle
                               bound holds for the gate levels that the
                               datasheet's section 7.2 gives.
Ring write to a context entry  The macro holds the ring's word. The taps in use
that is in use                 are not reloaded until the next switch.
Ring reads of the two halves   Each half is read from the macro at its own
of the data entry in use       issue edge. A write-back between the two issues
                               gives one half from the old word and one from
                               the adapted word, so the pair can form a
                               coefficient that the macro never held.
                               Firmware reads that entry with CTRL.ENABLE
                               clear and STATUS.10 at 0.
Two ring requests              One is held; the other is answered BUSY.
Core reset during a handshake  The ring side lowers ``req``. A read is answered
                               ERROR at its fetch, a write sets WRITE_LOST.
                               A write that the core had already done stays
                               done.
Ring reset during a handshake  The ring side forgets the request and waits for
                               the acknowledge to fall. An access that the core
                               has issued stays done. One that it has captured
                               and not yet issued is dropped and raises no
                               acknowledge.
Both resets together           Both sides start from reset; the ring side waits
                               for the acknowledge to be low.
============================== ================================================

5 Reset behaviour
=================

The reset lengths and the first edge after a core reset are in the
datasheet's section 2.3. A ring reset clears the ring-side state, the
staging register and NODE.WRITE_LOST. NODE bit 1 always shows the
core-reset flag. Once the flag is set, two to three ``clk_ring`` cycles after
``rst_core_n`` falls, the node answers core requests with ERROR until the
flag clears at the second or third ``clk_ring`` edge after the pin rises
(5 to 15.6 ns after the rise). A request that arrives at the edge after that
is taken. After a ring reset the node answers
nothing until the ring reset ends, and then takes requests once the
acknowledge is low.
