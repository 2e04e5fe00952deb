.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==============================
Mevagissey-RFE: design review
==============================

1 Findings on the first plan
============================

The plan was worked through by reviewers who had no part in it and read only
the requirements and the plan. Each finding below gives the failing case, its
severity, the change to the plan and the bench run or layout run that covers
it. Bench runs are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - F = 0.02, P wraps from 0.99 to 0.01. With unheld interpolator stages
       the boundary pair is lost and the pair from the wrapped phase, 0.04
       samples after its predecessor, enters the equalizer.
     - serious
     - The hold freezes P, F and every register from the interpolator's
       first phase-dependent stage onward. P does not advance in the hold
       cycle, so the wrapped-phase pair is never formed.
     - ``test=hold``, ``test=workload`` (bit-exact over many holds)
   * - DR-2
     - A register on the east hold copy stalls the east end one edge late;
       one error sign is lost and another used twice.
     - serious
     - No register on the hold beyond its regional copy. Only samples and
       error signs are pipelined, with matched depth.
     - ``test=hold``; placed timing of carry to copy and copy to gate
   * - DR-3
     - Two samples per cycle with partial sums moving one tap per cycle
       space taps two samples apart. An impulse on the even sample with
       only c1 set comes out a cycle late.
     - serious
     - Two neighbouring taps per stage, even and odd partial sums.
     - ``test=impulse`` (pulses of both signs on every tap and parity)
   * - DR-4
     - Two resolved 10x8 products and a resolved sum do not fit one cycle at
       SS (about 800 ps against 666.7 ps), and SLVT for the whole array
       breaks the 35% cap.
     - serious
     - Partial sums stay in carry-save form and are resolved once in the row
       sum.
     - placed timing at SS with scan, gates, OCV; Vt-mix count
   * - DR-5
     - A reader phase of 0.75 cycle must interpolate at 2c + 1.5 samples;
       indexing the table with the top five fraction bits gives 2c + 0.75.
     - serious
     - Phases are in cycles. The bit of weight 1/2 selects the base sample
       and the next five bits index the table.
     - ``test=phase``
   * - DR-6
     - A read response inserted into an empty ring slot needs the next slot
       for its data, which holds another node's header.
     - serious
     - Nodes never create words. A read is a request and a later fetch whose
       data word the node fills.
     - ``test=ring``
   * - DR-7
     - A ring reset in mid-traffic drops a data word, so the next node parses
       a header as data.
     - serious
     - A header bit beside every word. Forwarding, hop decrement and header
       bit take no reset, so a node in reset forwards and takes nothing.
     - ``test=reset_ring``
   * - DR-8
     - Writes every two ring cycles against a handshake of four to five lose
       writes silently.
     - serious
     - One request held at a time, every request answered in its header
       status, BUSY retried by the master.
     - ``test=ring``
   * - DR-9
     - A core reset during the handshake clears ack before the ring samples
       it, and a reset request synchronizer reads as request low, so a
       request runs twice or the node hangs.
     - serious
     - The core's request synchronizer takes no reset. A synchronized
       core-reset flag makes the ring side lower the request, mark it failed
       and wait for ack low. The minimum core reset is five ``clk_ring``
       periods.
     - ``test=reset_core``
   * - DR-10
     - The first rising servo-gate edge after a core reset writes reset taps
       over a programmed data entry.
     - serious
     - Write-back only of taps loaded from a data entry since the reset.
       After a core reset nothing is loaded until CTRL.ENABLE, and the
       controller compares gate levels, so no edge is invented.
     - ``test=switch``
   * - DR-11
     - 0x7FC0 plus two steps of 32 wraps the accumulator to 0x8000, and the
       write-back stores it.
     - serious
     - The accumulator saturates at 0x7FFF and 0x8000.
     - ``test=lms``
   * - DR-12
     - A falling edge three cycles after a rising one reads the data entry
       before its write-back.
     - minor
     - A switch finishes its read and write-back before the next one
       starts. The 8-cycle bound holds for gate levels of at least 7 cycles.
     - ``test=switch``
   * - DR-13
     - F = 1311/65536 gives a hold interval of 49 every 94th hold.
     - minor
     - F is limited to 1310, which is 1/50 rounded down.
     - ``test=hold``
   * - DR-14
     - The typical-only macro views need about 63 ps of hold at FF against
       37 ps of clock-to-output, on about 950 macro input pins.
     - minor
     - Channels beside the macro pins keep room for 1,000 to 2,000 hold
       buffers, counted in the area estimate.
     - hold at FF in the first routed sign-off run (not run yet)
   * - DR-15
     - The case counted the whole clock insertion delay of the west registers
       against the 65% output budget.
     - not adopted
     - Budgets count from the mean register arrival, so insertion delay
       cancels. Port registers must lie within 30 ps of the mean.
     - clock check of the sign-off run (not run yet)

2 Findings on the revised plan
==============================

A second reading of the plan, with nothing run, gave the cases below. Each
was checked against the specification as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Node A takes a request that arrives with hop count 0 and forwards it
       still at 0, so neighbour B, the other actuator's node, takes the same
       write. A node in reset forwards it at 0 too.
     - serious
     - Every node decrements the hop count of every header, the target and a
       node in reset included, with 0 wrapping to 63. A request is taken
       only where it arrives as 0. A ring has at most 64 nodes.
     - ``test=ring`` (two nodes in series)
   * - SR-2
     - After power-up the controller loads band 5's data entry from
       unprogrammed SRAM and arms the write-back. Firmware then programs the
       entries, and the next servo wedge writes the random taps over them.
     - serious
     - Nothing is loaded before CTRL.ENABLE is set. A ring write to a tap
       word of the data entry in use disarms the write-back of that word
       alone, so firmware that programs every tap word of the entry in use
       cancels the whole write-back.
     - ``test=switch``
   * - SR-3
     - With the read gate low for a whole data wedge, LMS adapts on noise
       and the write-back saves the result as the band's context.
     - serious
     - LMS runs only with the read gate high and the servo gate low; the
       timing loops only with one of the gates high.
     - ``test=lms``
   * - SR-4
     - Port budgets count from the mean register arrival while the AFE is
       told that ports are timed at the block edge, so 200 ps of insertion
       delay is counted twice.
     - serious
     - One reference, the mean register arrival. Its insertion delay at SS
       and FF is published, and the hand-off timing views carry it in every
       port arc.
     - ``make check_clock`` (the published insertion against the measured
       mean within 5 ps, port registers within 30 ps of it) and the
       read-back of the Liberty views in ``make handoff`` (each port arc
       longer than the insertion); figures from run 007 in the integration
       notes, sections 1 and 2
   * - SR-5
     - A hold in the cycle of ``fmt_servo_valid`` or ``fmt_sam_found``
       stretches the strobe over two cycles, so the formatter takes one
       result twice.
     - minor
     - Both strobes are port registers that are not held and load the strobe
       condition ANDed with the inverse of the hold.
     - ``test=hold``

3 Findings on the specification
===============================

The specification that refines the plan was reviewed in the same way, by a
reader who had no part in it and read only the requirements and the
specification. The table lists the faults that the reader showed. The places
that were too vague for an independent model (servo input stage, ENABLE,
order of ring answers, STATUS during a switch, executor edges, the window's
first rank, reset lengths in ``shift``) were settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The timing errors lie within -2046 to 2042, so ``(e_a + e_b) >> 12``
       is only ever 0 or -1. F can never rise, and the phase steps carry a
       bias of half a step.
     - serious
     - The frequency and phase integrators carry 12 and 8 fraction bits
       below F and the reader phases.
     - ``test=workload``, ``test=phase``
   * - SP-2
     - A core reset just after the acknowledge rises clears the read data
       before the ring side captures it, so a fetch returns zero marked
       READY.
     - serious
     - The read-data register has no reset. A seen acknowledge is success,
       even with the core-reset flag in the same cycle.
     - ``test=reset_core``
   * - SP-3
     - A ring write to the data entry in use, accepted one cycle before a
       gate change, could reach the macro after the write-back decision and
       be overwritten at edge 9.
     - serious
     - The write disarms the write-back of its tap word at the edge at which
       it reaches the macro, and a macro access is issued only after a cycle
       in which the controller is idle and starts no switch.
     - ``test=switch`` (a ring write and a ring read swept across a switch)
   * - SP-4
     - With a negative reader phase, I1 reads an older window rank, so the
       count from W0 to the update reaches 15 or 16 cycles.
     - serious
     - The latency is counted from the window rank that I1 reads: 12 to the
       reader phases, 13 to P, one more per hold, at most 14.
     - ``test=workload`` (figure ``timing_loop_latency_cycles``)
   * - SP-5
     - A 6-cycle servo-gate pulse brings the data context back 9 cycles
       after the falling edge.
     - minor
     - Not adopted. A switch must finish its write-back before the next
       (DR-12), so the bound holds for gate levels of at least 7 cycles.
       This is an integration rule, and real servo gates last hundreds of
       cycles.
     - ``test=switch``
   * - SP-6
     - The 40% output budget of the formatter outputs is 266.7 ps, 3.3 ps
       under the 270 ps that the requirements state.
     - minor
     - The constraints use 270 ps.
     - sign-off ``sdc`` check
   * - SP-7
     - The throughput formula ignored that P stands still in a hold cycle.
     - minor
     - ``2 * 65536 / (65536 + F)``, 1.9608 at F = 1310.
     - ``test=workload`` (figure ``det_samples_per_cycle``)
   * - SP-8
     - With six consecutive combined taps per macro, a tap count that is not
       a multiple of six puts one macro under both ends of the array.
     - minor
     - Tap macro n holds taps 3n to 3n+2 of both readers.
     - ``test=switch`` (write-back words), floorplan check
   * - SP-9
     - Both outputs of a pair use one phase, so the odd output sits up to
       0.01 sample early at F = 1310.
     - minor
     - Not adopted. The error is below the table's step of 1/32 sample.
     - none
   * - SP-10
     - The core-reset flag reaches the ring side up to about 11 ns after the
       core reset acts, and a request in that window is answered TAKEN.
     - minor
     - Stated: such a request fails, with WRITE_LOST for a write and ERROR at
       the fetch for a read. From release 1.1 the core reset waits for the
       flag, so the core is still running when such a request is taken
       (RS-6).
     - ``test=reset_core``, ``test=reset_meet``

4 Findings on the revised specification
=======================================

The changes that followed (``EQ_TAPS`` = 20 with seven tap macros, four PES
ranks, the loop fraction bits, the ENABLE and handshake rules) were reviewed
in the same way. The vague sentences that the reader listed (write-back
entry, macro placement beside the taps, executor capture, READY) were
settled in the specification. The faults are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - Gate edges every 7 cycles: each switch starts 2 cycles later than the
       last, and the third edge loads its context after 10 cycles.
     - serious
     - The integration rule is a level of at least 10 cycles with ENABLE
       set (9 before the change of section 5).
     - ``test=switch`` asserts the load edge of each of 400 gate changes at
       levels of 10 to 16 cycles under ring traffic. Levels of 1 to 9
       cycles, which have no bound, are run but not asserted.
   * - RS-2
     - READY cannot depend on the data word that arrives after the header.
     - serious
     - READY is set on every fetch answered while a result is held; the word
       after it is filled only if valid and not a header.
     - ``test=ring``
   * - RS-3
     - The core-reset flag was synchronized from the core reset in one
       section and from the pin in another.
     - serious
     - From the ``rst_core_n`` pin, as the design does.
     - ``test=reset_core``
   * - RS-4
     - A pending access could be captured a second time.
     - minor
     - No capture while an access is pending, as the design does.
     - ``test=ring``
   * - RS-5
     - A gate toggling every 9 cycles keeps the controller busy, so a
       waiting macro access can starve, and a ring reset during that wait
       can pair a new request with the old acknowledge.
     - minor
     - Fixed after RTL freeze (section 5): a captured request that has not
       been issued drops once the synchronized ``req`` is low, and a waiting
       access goes in the first idle cycle after a switch.
     - ``test=reset_ring``, ``test=switch``
   * - RS-6
     - The ring node takes a request in the first two or three ring cycles
       of a core reset, while the core is already in reset.
     - minor
     - Fixed in release 1.1 (section 7): the core reset waits for the ring
       side's flag, so the core is still running when such a request is
       taken, and the request then fails and is reported.
     - ``test=reset_meet``, ``test=reset_core``
   * - RS-7
     - After a mark that ends on an even sample, burst A starts one sample
       later than the format's field, so each burst takes one sample of the
       next.
     - minor
     - Fixed after RTL freeze (section 5): after an even-ended mark each
       burst takes the odd sample of the previous pair.
     - ``test=servo`` (two wedges of each parity, bursts of distinct
       amplitude)
   * - RS-8
     - SP above 8 or SF above 12 floors away the fraction bits and biases
       small errors.
     - minor
     - Stated as a firmware limit.
     - none
   * - RS-9
     - The SAM search after a rising gate uses the pattern of the previous
       context for 5 cycles.
     - minor
     - Fixed in release 1.1: the search is held while the context in use is
       not a servo context (datasheet 6.1).
     - ``test=sam_swap``, ``test=servo``

5 Findings on the ring-access and burst-window change
=====================================================

Review cases RS-5 and RS-7 were closed after RTL freeze by a change to the
datasheet's sections 6.3, 7.2 and 8.3 and the interface specification's
sections 3.3 and 4. The change was read twice against the requirements and
the plan by a reader who had no part in it, each time with a cycle model of
the controller and the handshake kept outside the project. The first
reading found the DR2 cases below. The second checked the revision and
found the DR3 cases, which were then settled in the text.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR2-1
     - A drop that acts only when the access would be issued leaves the
       pairing fault open while switches run back to back.
     - major
     - The drop acts at the first edge after any cycle in which the
       synchronized ``req`` is low, whatever the controller is doing.
     - ``test=reset_ring``
   * - DR2-2
     - Drop against issue at one edge, an access captured while idle, and
       the acknowledge of an access issued before the drop were unstated.
     - minor
     - The drop wins over an issue, the rule covers every pending request,
       and an issued access completes as usual.
     - ``test=reset_ring``
   * - DR2-3
     - ``req`` also falls before ``ack`` on the core-reset flag.
     - minor
     - Stated, with the core side already in reset.
     - ``test=reset_core``
   * - DR2-4
     - "Executed" meant either the issue edge or the acknowledge edge.
     - minor
     - The text uses "issued" for the edge at which the access reaches the
       macro.
     - none needed
   * - DR2-5
     - A gate at levels of 9 cycles keeps the controller switching and
       starves a waiting access, and CTRL cannot be reached meanwhile.
     - major
     - An access that waited goes in the first idle cycle after the
       switch, so it waits for at most one switch (10 edges).
     - ``test=switch``
   * - DR2-6
     - The wait bound was not a number.
     - minor
     - 10 edges from the capture edge to the issue edge.
     - ``test=switch``
   * - DR2-7
     - The gate level for the 8-cycle bound was 9 cycles in the datasheet
       and 7 in the interface specification.
     - minor
     - 10 cycles, stated once in the datasheet's section 7.2 and in the
       integration notes.
     - ``test=switch``
   * - DR2-8 to DR2-10
     - The saved odd-sample ``yq`` was missing from section 6's update
       rule, the burst windows were given for one parity, and the PES ranks
       were not tied to states.
     - minor
     - Update rule extended, a table of the windows of both parities, and
       the state of each rank edge.
     - ``test=servo``
   * - DR2-11
     - The RTL, model and bench were not yet changed.
     - minor
     - Changed, with a bench run that fails on the old RTL.
     - ``test=servo``, ``test=reset_ring``
   * - DR2-12, DR2-13
     - The drop's timing margin was not written down, and some sentences
       were strung together.
     - note
     - Margins in section 8.3, text rewritten.
     - none needed
   * - DR3-1
     - The 6 cycles count from the gate's registration, while the
       requirement counts from the gate's edge at the port. With an access
       first the bound had no margin.
     - minor
     - A due switch goes first except in the first idle cycle after a
       switch, so with levels of 10 cycles no access delays a switch. The
       count from the formatter's launching edge is 7, one to spare.
     - ``test=switch``
   * - DR3-2
     - A switch that an access delays could take the gate and band of
       either cycle.
     - minor
     - It compares again in the next cycle, with that cycle's gate and
       band.
     - ``test=switch``
   * - DR3-3, DR3-4
     - "Pending" was undefined, and the interface specification lacked the
       drop's priority and the case of a capture as a switch starts.
     - minor
     - Pending runs from the capture edge to the edge that raises ``ack``
       or drops the request. Both cases added to the ordering table.
     - ``test=ring``, ``test=reset_ring``
   * - DR3-5 to DR3-7
     - The acknowledge of an issued access, the drop margins given in
       nanoseconds only, and the capture argument that holds in ``func``
       only.
     - minor
     - Margins in clock periods for ``func``, with the ring reset's release
       edges in section 2.3.
     - none needed
   * - DR3-8, DR3-9
     - The third rank edge's state, burst numbering, long lines and mixed
       citations.
     - note
     - Settled in the text.
     - none needed

6 Findings on the clock-tree and spare-cell plans
=================================================

The clock-tree plan of the datasheet's section 2.4 and the spare-cell plan
of its section 9.6 were each read by a reviewer who had no part in them and
read only the requirements, the plan and the datasheet. The clock-tree
reading took place while the tree was being built, so some of its cases
were already met by the tree of run 010, and the text was then changed to
say so. Each case, its fix and what covers it are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - Macro clock pins hung on the nearest leaf sit behind a hold-enabled
       gate, so a context read or write-back on a hold edge is lost.
     - serious
     - Each macro gets a branch of its own from the ungated trunk, and no
       macro is behind a gate. Both pins of a 1R1W macro share it.
     - ``flow/post_cts.tcl``; gate-level bench and equivalence in
       sign-off
   * - CR-2
     - Gate copies by region make none for the 23 spread gates inside the
       centre region.
     - serious
     - Copies are made by distance (more than 60 um), 25 gates, one copy
       each.
     - run 010
   * - CR-3
     - Stage, names and equivalence of the gate copies were unstated.
     - moderate
     - Made by the clock-tree step before the tree, named ``_copyN``, same
       clock, enable and test enable.
     - sign-off equivalence on runs 010 and 014
   * - CR-4
     - "One flip-flop and one gate" cannot express the enables of loaded
       or LMS-gated registers.
     - moderate
     - The enable is formed from ``H`` and the load or update terms, and
       loaded registers are gated apart from held ones.
     - bench (``test=switch``, ``test=lms``)
   * - CR-5
     - Leaves "on M4 and up" admit M8 and M9.
     - moderate
     - Clock nets use M4 to M7. The trunk takes M6 and M7 with its rule.
     - sign-off routing (top layer M7)
   * - CR-6
     - The macro clock arrival, which sets the hold padding at the macro
       inputs, was not chosen.
     - moderate
     - About one buffer level early, for the macros' 50 ps hold time. Not
       measured apart from the flip-flops.
     - open: hold buffer count only
   * - CR-7
     - The FF target used the RVT tree's ratio.
     - minor
     - Stated. The tree gave 132 ps against 120 ps.
     - run 010
   * - CR-8
     - The SS estimate scaled wire delay with the cells.
     - minor
     - Stated, and the 10 ps are called plain margin.
     - run 010
   * - CR-9
     - ``ICGx1`` "as synthesized" fixed neither cell nor resizing.
     - minor
     - ICGx1 in LVT, never resized or swapped by the tree step.
     - none needed
   * - CR-10
     - SLVT in the ring tree against the plan's RVT for the ring domain,
       and no ring figures.
     - minor
     - The builder takes one buffer list for both clocks, so the few ring
       tree buffers share the core's cells. The 30 ps window applies.
     - clock check (``make check_clock``)
   * - CR-11
     - Mean and skew sets undefined, no FF skew target.
     - minor
     - Flip-flop clock pins only, propagated, no derate. A skew within
       30 ps keeps every port register in the window.
     - clock check
   * - CR-12
     - "9 to 73" against "8 to 64" flip-flops a gate.
     - minor
     - Section 9.4 gives the measured 9 to 73.
     - none needed
   * - CR-13
     - Leakage given at TT against total power.
     - minor
     - The claim was dropped. The tree's power share at TT is recorded in
       run 010.
     - run 010
   * - CR-14
     - A buffer tree keeps polarity, not duty cycle.
     - minor
     - Stated.
     - sign-off pulse-width check
   * - SC-1
     - A metal-only fix was never defined, so an ECO could add base-layer
       cells.
     - serious
     - A metal fix changes V1 and above only, uses spares and existing
       pins, and runs no placement, tree, repair, tie or filler command.
     - both fixes of release 1.1 (runs 016, 017): sign-off frozen with
       ``base_layers``
   * - SC-2
     - A used spare flip-flop on "a leaf of the tree" can miss the hold.
     - moderate
     - It takes the leaf of the gate of its own pipeline stage, and a
       NAND2 with the core reset on D. A synchronizer stage has no reset
       and takes the leaf of its synchronizer.
     - release 1.1: the flag sample on the core synchronizer's leaf, hold
       in sign-off slack (run 017)
   * - SC-3
     - Spares serve no function, against the requirement that every cell
       serves the function.
     - moderate
     - Section 9.6 opens with their reason and keeps them out of every
       cell figure.
     - none needed
   * - SC-4
     - One flip-flop a group cannot add a register to a bus.
     - moderate
     - Two flip-flops a group, and the limit is stated.
     - spare-cell table
   * - SC-5
     - Flavour by neighbourhood made 19 groups RVT on 1.5 GHz logic.
     - moderate
     - Every spare in a ``clk_core`` unit is LVT, the ring's are RVT, none
       is SLVT.
     - spare-cell table
   * - SC-6
     - No spare can drive a large net.
     - moderate
     - One ``BUFx4f`` a group.
     - spare-cell table
   * - SC-7
     - A used spare flip-flop stays off the chains.
     - moderate
     - A fix stitches it into the nearest chain of its domain.
     - release 1.1: the flag sample on chain 7, scan shift simulation
       (run 017)
   * - SC-8
     - What the equivalence proof does with the spares was unstated.
     - moderate
     - Their outputs have no load. A fix's proof maps each used spare
       flip-flop to its register.
     - ``make equiv_release`` with the ECO step's register map, sign-off
       equivalence (run 017)
   * - SC-9
     - Unclocked spare flip-flops in timing were not foreseen.
     - moderate
     - Stated. No constraint names a spare.
     - sign-off timing
   * - SC-10
     - No constant 1 in a group.
     - minor
     - One ``TIEHIx1`` a group, output open.
     - spare-cell table
   * - SC-11
     - One tie cell on every input under dont_touch, against an unstated
       fanout limit.
     - minor
     - 37 loads. Neither the library nor the constraints limit fanout.
       Tie cells are dont_touch too.
     - sign-off electrical
   * - SC-12
     - The allocation could not be reproduced from the text.
     - minor
     - Largest remainder after two groups for each small unit, cells of
       no unit left out.
     - none needed
   * - SC-13
     - The slack that a fix needs was not stated.
     - minor
     - About 70 ps at SS for a spare 16 um away. The spare table gives the
       worst setup and hold slack within 16 um of each group.
     - spare-cell table, ``make handoff_spare_cases``
   * - SC-14
     - Layout figures were tied to a commit, not a run.
     - minor
     - The figures name run 014.
     - run 014
   * - SC-15
     - Kinds, numbering and the record after a fix were incomplete.
     - minor
     - Kind column, numbering rule, and dont_touch put back with used
       spares marked.
     - none needed

7 Findings on the release 1.1 changes
=====================================

The two changes of release 1.1 (RS-6 and RS-9 above) were first specified
with an asynchronously set core-reset flag on the ring side. That text was
read against the requirements and the plan by a reviewer who had no part
in it, hunting for faults across the ring node, the handshake and the servo
controller. Its serious case ECO-1 led to the synchronous design of the
datasheet's section 2.3, in which the core reset waits for the ring side's
flag, and this also removed ECO-2 and ECO-3. The reviewer recomputed and
confirmed the 1.33 ns, the single edge within 600 ps, the flag's release at
a clock edge, the 25 ns core reset length, the context switch timing, edge 7
and pair 7, the first-match order of the answer table and the agreement of
the two documents. Each case, its fix and what covers it are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - An asynchronously set flag is sampled by the header, state,
       ``req`` and result registers at the edge where the pin's fall
       meets a request. They can disagree, so a read is lost and the node
       answers BUSY for ever, a write is lost without WRITE_LOST, or a
       pending request waits for an acknowledge that never comes.
     - serious
     - No register samples an asynchronous flag. The ring side's flag
       stays the two-stage synchronizer of release 1.0, and the core reset
       waits for that flag, sampled once more in ``clk_core`` (datasheet
       2.3), so the core is never in reset while the node takes a request.
     - ``test=reset_meet``, sign-off crossings
   * - ECO-2
     - The 600 ps bound through the asynchronous reset arc is not timed,
       since the timer does not follow preset and clear arcs, and the
       crossing is not declared.
     - moderate
     - Removed with ECO-1: there is no asynchronous arc. The flag's new
       crossing into ``clk_core`` is declared as a synchronizer.
     - sign-off crossings, constrained
   * - ECO-3
     - How the asynchronous-reset flip-flop is scanned and tested is not
       said, and either choice contradicts the scan plan.
     - moderate
     - Removed with ECO-1. The new flag sample is a spare scan flip-flop,
       stitched into a chain.
     - scan shift simulation
   * - ECO-4
     - The flag clears at the second or third ``clk_ring`` edge after the
       pin rises, up to 15.6 ns later, not two to three cycles.
     - minor
     - Interface specification 5 gives 5 to 15.6 ns.
     - ``test=reset_core``
   * - ECO-5
     - The answer to a fetch while a failed read waits in drop for the
       acknowledge to fall was not given.
     - minor
     - BUSY, since the read is pending until its failure is held
       (interface specification 3.2).
     - ``test=reset_meet``
   * - ECO-6
     - With a servo gate low for fewer than 10 cycles, a gate that rises
       again while the switch to data is busy searches with the outgoing
       servo context's pattern from two cycles after the gate.
     - minor
     - Stated in datasheet 6.1 as outside the formatter's 10-cycle rule.
     - none
   * - ECO-7
     - In ``shift`` the ring-reset drop needs about 100 ns, against the
       50 ns minimum.
     - minor
     - The minimum in ``shift`` is ten ``clk_ring`` periods (100 ns), which
       also covers the core reset's wait for the flag (71 ns).
     - none: the bench runs at the ``func`` clocks

8 Findings on the derivative rfe18
==================================

The derivative rfe18 of the plan's section 10 was read against the
requirements and the plan by a reviewer who had no part in the change. The
reading covered the datasheet's sections 1, 2.4, 7.1, 7.2 and 9.1 to 9.6,
the interface specification's sections 1 to 4, the derivative's make rules,
layout settings, sizing patch, sign-off configuration, limits and bump
files, the released layout scripts and make rules that it runs unchanged,
the bump generator, and the ring node's decode and the context controller
in the RTL. The figures come from the logs of runs 019 and 020 and from the
report of the derivative's first whole sign-off (run 022). Nothing was built
for this review. Only the clock check was run, on the arrival files that
the derivative's make wrote for the layout of runs 020 and 022 (DV-9).
Cases DV-1 to DV-5 were found on the plan before the derivative was built
and are repeated with what now covers them. Each case, its fix and what
covers it are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DV-1
     - With F at its limit, P wraps so that the hold falls on edge 6 of a
       switch, where every tap and loop register loads, while the plan calls
       the taps held and the load not held.
     - minor
     - Not adopted. A context load writes its registers at a held edge too
       (datasheet 7.2). That mixes the partial sums in flight with the new
       taps exactly as a switch without a hold does, so nothing is lost and
       the 8-cycle bound holds.
     - Required: a bench case with a hold on each edge of a switch, 1 to 9, in
       both configurations, against the model.

       Done: the hold run times a gate change so that the hold falls on each
       of edges 1 to 9 once, in switches to data and to servo, and compares
       every port with the model. It failed on a scratch RTL in which the load
       lost to the hold. ``test=hold`` at 18 and 20 taps (run 024).
   * - DV-2
     - Six tap macros in a smaller core need other macro places than release
       1.x, so an edit of a shared layout script for the derivative can move a
       cell that an ECO step of release 1.1 uses, and only a rebuild would
       show it.
     - serious
     - The RTL, bench, constraints and layout scripts of release 1.x keep
       their release 1.1 contents. The derivative has its own layout settings,
       read after the released ones, and takes its own script wherever a step
       differs.
     - run 023: release 1.0 and both ECO steps rebuilt from a clean clone, DEF
       and netlists equal to runs 014, 016 and 017 byte for byte and GDS apart
       from time stamps; ``make check_layouts`` in the own checks
   * - DV-3
     - At 18 taps a write to tap word 6 of an entry (0x0C00 to 0x0DFF) must be
       neither taken and dropped nor passed to another macro. The core takes
       the macro from address bits 11:9, and 6 is reader a's macro at 18 taps.
     - minor
     - The node decodes the configuration's tap macro count. Such an access is
       unmapped, answered ERROR and sends no core request. The interface
       specification, section 2, gives the map of each configuration.
     - ``test=ring`` writes and reads both halves of tap word 6 of entries 0
       and 255 and serves a tap word 5 access after each, ERROR at 18 taps
       and taken at 20, and each bad RTL that maps the word at 18 taps fails
       it (run 024)
   * - DV-4
     - The derivative's RTL is frozen from its start, so a run before its
       outline is fixed has no die-area limit.
     - minor
     - The outline is derived from the first synthesis and fixed before the
       first floorplan (run 019). The die area joins the locked limits before
       the closure runs.
     - floorplan check (run 020) and the die-area goal of the locked limits
       (DV-7), which passed in the whole sign-off of run 025
   * - DV-5
     - The formatter outputs were budgeted at 40%, which is 266.7 ps, 3.3 ps
       kinder than the required 270 ps.
     - minor
     - The locked limits of both configurations give the ``fmt_`` outputs 0.27
       ns, as the constraints already did.
     - sign-off port budgets (run 022)
   * - DV-6
     - In the layout of run 020 the placement repair drives the enable of
       ``u_context.gen_tap[5].u_read_rank.u_gate`` and that of its copy
       ``_copy1`` through two separate inverters of one net (``net5082`` to
       ``net5083`` and to ``net5084``). The gate-copy merge of the project's
       equivalence proof follows buffers only, finds two different roots and
       refuses, so the proof does not run on rfe18 (run 020). CI now runs that
       proof for the derivative, so it fails on every landing whatever lands.
       No full proof of the derivative's netlist exists either, because
       sign-off's RTL check in run 022 rests 121 compare points on random
       cycles.
     - serious
     - Required: the merge follows inverters as well as buffers and compares
       the root net together with its polarity, and a bad input of two
       inverters fed from different nets must be refused. The proofs of
       release 1.x must still pass with it. Until then the miss stands in the
       pending list.

       Done: the merge follows buffers and inverters and compares root and
       polarity. Its merges of the 1.0 and release 1.1 netlists are
       unchanged, a copy rewired to its inverter's input is refused, and the
       proof of rfe18 ended equivalent in 33 s.
     - ``make rfe18_equiv`` and ``make rfe18_equiv_case`` (run 020)
   * - DV-7
     - The locked limits of rfe18 hold no die-area goal, so run 022 passed its
       goals with no outline item, although the datasheet's section 9.5 and
       DV-4 put the die area in the limits before the closure. A core of
       192.240 x 120.150 um (1.600:1, 3.1 um wider and 1.9 um taller) would
       raise no item in that sign-off, nor in the floorplan check, which
       bounds only the aspect (within 2%) and the utilization (within 3
       points, about 62% here). The runs table rounds the die area to 23,032
       um2, which the layout's 23,032.49 um2 exceeds, so a goal copied from it
       would fail the correct layout.
     - minor
     - Required: the locked limits of rfe18 gain a die-area goal from 191.268
       x 120.420 um, whose maximum is not below 23,032.49 um2 (23,033 um2, as
       release 1.x rounds 24,942.997 up to 24,943), and the whole sign-off is
       repeated with it.

       Done: the locked limits give 22,990 to 23,033 um2. The datasheet
       (section 9.5), the README and the runs table give the die area as
       23,032.49 um2.
     - run 025: ``die_area_um2`` 23,032.49 um2 against 22,990 to 23,033,
       SIGNOFF PASS
   * - DV-8
     - The plan asks for at most 3% per rail at every supported bump
       alignment. Run 022 read the stated alignment only (R0, VDD site at
       12.5, 12.5 um), 1.27% on VDD and 1.56% on VSS. The other 13 files of
       the derivative's bump folder were only checked to equal what the
       generator writes (run 020). ``make ir_alignments`` names the release
       configuration whichever make runs it, so in the derivative's make it
       would read release 1.0's layout and bump files, and the derivative has
       no target of its own. On release 1.x the 14 rows differ by up to 0.7
       points on one rail.
     - minor
     - Required: the alignment run takes its sign-off configuration as a
       setting, as the margins report does. The derivative's make gives its
       own configuration and has a target for it, and the integration notes,
       section 5, give the derivative's table.

       Done: ``make rfe18_ir_alignments`` runs the 14 rows on the
       derivative's layout and bump files, at most 1.76% (MY, VSS site at
       25, 12.5 um, on VDD), and the integration notes give its table.
     - run 024
   * - DV-9
     - The integration notes, section 2, tell the SoC to line up its
       neighbouring registers with the block's mean register arrival, and
       publish 208 and 132 ps for ``clk_core`` and 78 and 48 ps for
       ``clk_ring`` at SS and FF, which are release 1.x's. The derivative's
       layout has 203.4 and 131.4 ps, and 90.9 and 58.3 ps, now in the
       datasheet's section 2.4. An integrator of rfe18 who follows the notes
       sets ``clk_ring`` 12.9 ps and ``clk_core`` 4.6 ps away from the mean.
       Against the notes' table the clock check fails ``clk_ring`` by 12.9 ps
       at SS and 10.3 ps at FF, beyond its 5 ps.
     - minor
     - Required: the integration notes give the insertion of each
       configuration, rfe18's from its signed-off layout, and each figure
       stands in one place. The derivative's Liberty views carry its own
       insertion.

       Done: the integration notes, section 2, hold one insertion table with
       a row per configuration and clock, and the datasheet's table is
       removed. The clock check reads the rows of the configuration that it
       is run for, and a table whose rows of the other configuration differ,
       or that lacks the named configuration, fails it. The Liberty views of
       rfe18 are written from its own layout and carry 197.0 and 128.2 ps
       (``clk_core``) and 84.5 and 55.0 ps (``clk_ring``) at SS and FF.
     - ``make rfe18_check_clock`` and ``make check_clock`` against the notes
       (PASS), ``make check_clock_cases``; sign-off's clock arrivals in run
       025 equal the rfe18 rows (203.4, 131.4, 90.9 and 58.3 ps)
   * - DV-10
     - The derivative's make sets only the hand-off netlist. The hand-off
       folder and the folder of committed views keep their defaults, which are
       taken from the checkout and not from the build folder
       (``build/handoff`` and ``views/``). The hand-off database is named
       after the release step's flow variant, which the derivative's flow does
       not have, and the rule for the hand-off parasitics runs the release 1.1
       sign-off configuration. A hand-off of rfe18 made in its make would
       overwrite release 1.1's views with views partly built on release 1.1's
       parasitics, and the released ``clean`` in that make would delete
       ``build/handoff``. No derivative target does this yet.
     - minor
     - Required: before the derivative gets a hand-off target, its make sets
       its own hand-off and views folders, its own final database and a
       parasitics rule on its own sign-off configuration. That configuration
       gains the rebuilt-view entries of its committed views.

       Done: the derivative's make sets its hand-off folder
       (``build/rfe18/handoff``), views folder (``views/rfe18``), final
       database (its base flow's), netlist and a parasitics rule on
       ``signoff/rfe18.toml``, and its hand-off SPEF is sign-off's
       extraction. The configuration compares the seven text views of
       ``views/rfe18``.
     - run 025: ``make rfe18_views``, then ``make views_rebuilt`` of release
       1.1 (7 of 7 equal) and ``make check_layouts`` (9 of 9 equal); the
       rebuilt check of run 025 (7 of 7)
   * - DV-11
     - ``make signoff`` now ends with the derivative's whole sign-off. The
       sign-off record has no row for rfe18, so run 022 ended FAIL on its
       record item alone, and ``make signoff`` fails at its last step after
       release 1.1 has passed.
     - minor
     - Required: once the die-area goal has joined (DV-7), the derivative's
       whole sign-off runs once with its record written, and the row is
       committed.

       The record was written by run 022 itself, which ran again with
       ``--record`` and passed. Run 025 ran with the die-area goal and
       ``--record`` and wrote the same 16 figures, so the committed row
       stands.
     - runs 022 and 025 (record)
   * - DV-12
     - A plain ``make`` now builds the derivative's pictures, and with them
       its sources, synthesis and whole flow (about 10 minutes in run 020), so
       a fault in the derivative fails the released default target. ``make
       ci`` now also runs the derivative's bench with mutants and coverage,
       its flow through routing, its early check and its proof. The 27 minutes
       of CI in the README were measured before that, against the 30 minutes
       aimed at.
     - minor
     - Required: the README states that ``make``, ``make ci`` and ``make
       signoff`` build both configurations, and CI is timed again on a clean
       clone. Past 30 minutes, part of the derivative's share leaves CI for
       ``make signoff``, as release 1.1's bad-input cases did.

       Done otherwise: CI keeps the whole derivative's share and runs it,
       with release 1.1's bench and the mutant proof, beside the release
       path, which reads none of them, and took 23.3 minutes on a clean clone
       of commit ef556f5. The README states what each target builds.
     - CI timed on clean clones (run 024)
   * - DV-13
     - The interface specification, section 2, says that an unmapped access of
       either half leaves the staging register and a held read result as they
       were. The ring run's only unmapped context access at 18 taps is a read
       of 0x0C00, followed by an unmapped control write. A node that loaded
       its staging register from a half-0 write to 0x0C00 would turn half 0 of
       0x0A00, half 0 of 0x0C00 and half 1 of 0x0A01 into a wrong low half in
       tap macro 5, and one that released a held result on an unmapped read
       would lose it. No run would show either.
     - minor
     - None in the design, where both follow from one mapped test in the ring
       node. Required in the bench at 18 taps: that sequence, a half-1 write
       to 0x0C01, and an unmapped read while a read result is held followed by
       its fetch, each against the model.

       Done: the ring run writes half 0 and half 1 of tap word 6 and then
       half 1 of tap word 5, which must take the low half staged before, and
       holds a read result of tap word 5 across a read and a write of tap word
       6 (ERROR at 18 taps, BUSY at 20) before fetching it. A scratch RTL that
       released the held result on an unmapped read failed it, and the bench
       before this case passed that RTL.
     - ``test=ring`` at 18 and 20 taps (run 024)
   * - DV-14
     - The interface specification gives one ring-side staging register and
       the word ``{data, staging}``, but not that the register serves every
       context word and keeps its value after a half-1 write. Half 0 of tap
       macro 5's word of entry 3 (0x0A06) and then half 1 of reader a's word
       of entry 3 (0x1007) write the tap word's low half into reader a, and
       two half-1 writes after one half-0 write store the same low half twice.
       A model with a staging register per word, or one cleared on use,
       disagrees with the RTL. This holds in both configurations.
     - minor
     - Required: the interface specification, section 2, states that one
       staging register serves every context word, that a half-1 write uses it
       and leaves it as it was, and that only a taken half-0 context write or
       a ring reset changes it.
     - Stated in the interface specification, section 2. ``test=ring`` writes
       half 0 of tap word 5 and half 1 of reader a's word of one entry, and
       two half-1 writes (reader b, tap word 0) after one half-0 write, at 18
       and 20 taps (run 024). A scratch RTL that cleared the staging register
       after a half-1 write failed it.
   * - DV-15
     - The data entry of band 5 is in use with its write-back armed. The
       master reads half 0 of tap word 0 of entry 5 (0x000A), the servo gate
       rises, and the read of half 1 (0x000B) waits for the switch and is
       issued after edge 9, when the adapted taps have been written back.
       Reader b's tap 0 lies in bits 39:30, so the two reads give its bits
       31:30 from the old word and bits 39:32 from the new one, a coefficient
       that the macro never held. The interface specification, section 4,
       gives ring writes against the write-back but not reads. This holds in
       both configurations.
     - minor
     - Required: the interface specification, section 4, gives the outcome
       (each half is read at its own issue edge, so the two halves of the data
       entry in use can lie on either side of a write-back), and the
       integration notes tell firmware to read that entry with CTRL.ENABLE
       clear.

       Done: section 4 of the interface specification gives the outcome, and
       the integration notes, section 4, tell firmware to clear CTRL.ENABLE
       and wait for STATUS.10 (switch busy) to read 0 first.
     - ``test=ring`` at 18 and 20 taps (run 026). With entry 5 in use and
       its write-back armed after 200 adapting cycles, it reads half 0 of tap
       word 0 (0x000A), raises the servo gate so that the read of half 1
       (0x000B) is captured at switch edge 4 and issued one edge after the
       write-back, and checks each half against the model's word at its own
       issue edge and the write-back against the taps at edge 6. The
       write-back changed bits of both halves (12 and 12 at 20 taps, 15 and 7
       at 18), and reader b's tap 0 from the two reads (7 and -1) is a value
       the macro never held. The RTL, the model and the interface
       specification agree. Scratch RTLs that kept the word of a half-0 read
       for the half-1 read, or let a waiting read go before the write-back,
       failed it, and the bench before this case passed both. One capture
       edge, one word and one seed are run.
   * - DV-16
     - The layout settings of the released make became a list, and the bump
       generator gained the limits file and target that it names. For release
       1.x the list holds the one file it held before, so every stamp hashes
       the same files with the same contents (the released build's floorplan
       stamp equals the hash of its inputs as the changed make lists them,
       computed for this review), and the generator's defaults write the
       released bump files unchanged. Apart from DV-10, the derivative's make
       writes only in its build folder, its bump folder, its margins table and
       its pictures.
     - not a fault
     - none needed
     - run 023, ``make check_layouts``, the released bump check
   * - DV-17
     - The outline and budgets were recomputed. 6,395 + 538 + 146 + 122 +
       6,882 um2 is 14,083 um2, which at 63% needs 22,354 um2, so 1.6:1 gives
       189.12 um, set to the site as 189.108 um, and 118.19 um, set to 438
       rows as 118.260 um (1.599:1, 22,364 um2, 63.0%). The eleven macros are
       2 x 280.90 + 9 x 702.24 = 6,881.95 um2. The die of 191.268 x 120.420 um
       is 23,032.49 um2, given as 23,032.5 um2 in the datasheet's section 9.5
       and run 019. The port registers lie within 14.2 ps of the mean against
       the 30 ps allowed, and the tightest port budget leaves 67 ps at SS
       (``afe_gain_b``).
     - not a fault
     - none needed
     - run 019 (outline), run 022 (die area, clock check, port timing)
   * - DV-18
     - Each tap pair stands under the fences of the group whose taps it holds
       (x 56.5 to 94.2, 94.2 to 143.6 and 143.6 to 180.2 um). The channels
       between the tap pairs are 10.25 um wide as in release 1.x, and hold the
       ring pins (x 90.22 to 100.47 um) and the scan pins (x 134.16 to 144.41
       um) 1 um inside. The channel west of tap macro 5 is 14.4 um. With no
       tap macro on the north edge, tap macro 0 stands at the east end of the
       south edge with its pins east, 12.1 um from the core edge where release
       1.x left 24.3 um beside tap macro 1, and the servo strip runs to the
       east end of the array. The servo macro's notch splits the fences of
       group 1 as in release 1.x. Run 020 put in 1,213 hold buffers against
       the 2,000 allowed, its density peaked at 55% west of tap macro 5, and
       the router ended without a violation.
     - not a fault
     - none needed
     - runs 020 and 022 (hold +7.2 ps at FF, routing clean), floorplan check
   * - DV-19
     - The mutant that survives in run 022 (the read enable of reader b's
       delay macro held at 1) is the one that survives in release 1.x. The
       capture unit is the same at 18 taps, and the released mutant proof
       shows that the mutant cannot be observed. The derivative's own checks
       do not run that proof.
     - not a fault
     - None in the design. The derivative's run record names the proof.
     - ``make mutant_proof`` (same capture unit)

9 Findings on the power recovery of rfe18, release 2.1
======================================================

Cases PR-1 to PR-4 were found on the plan for release 2.1 before its
specification was written. The specification change (the datasheet's
sections 2.4 and 9.4 on macro clock gates) was then read against the
requirements and the plan by a reviewer who had no part in it, before the
RTL patch was written. The reading covered the requirements, the plan's
sections 2, 4, 5, 8, 10 and 11, the datasheet's sections 2.3, 2.4, 7.1 to
8.3 and 9.4, release 2.0's RTL of the macro wrappers, clock gate, reset
synchronizers, context controller and capture unit, both macro models, the
clock pins of the macro views, the clock-tree hooks and settings of the
layout flow, and release 2.0's per-instance power and activity of run 026.
The testbench and model were read only where searched. Nothing was built,
simulated or timed for the review, and its power and timing figures are
arithmetic on run 026's reports. Cases PG-1 to PG-7 are the reviewer's.
Each case, its fix and what covers it are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - If the register that captures the adapted taps for the write-back is
       gated by "capture and not hold", a phase wrap one edge before the
       capture edge of a switch keeps the previous switch's taps, and the
       write-back stores them. The AFE gain and offset loops, which the hold
       does not stop, would lose an update in the same way.
     - serious
     - A new term may close a gate only in a cycle in which every register
       behind it would take its present value, every term of the release
       2.0 enables stays, and a register that the hold does not stop gets no
       hold term. Release 2.1 adds no register gate and changes no release
       2.0 enable (datasheet 2.4), so no such term exists.
     - the hold run (a hold at each edge of a switch, both directions) and
       the workload, on the RTL and both netlists: all 12 runs passed in the
       sign-off of release 2.1 (run 028)
   * - PR-2
     - A new gate that stays closed in reset gives a scan flip-flop, which
       resets only on a clock edge, no edge during the reset. A macro gate
       whose enable register resets to 0 does not clock a read in the first
       cycle after reset.
     - serious
     - Every new gate is open while the synchronized core reset is
       asserted. The macro gate's enable is the pin's access ORed with the
       core reset, formed from registers of the cycle before the access.
     - the reset runs of the locked bench (each reset alone in traffic, both
       together, an access in the first cycle after each), the four-state
       reset simulation (300 core and 40 ring checks, none unknown) and the
       gate-level runs from random starts, all passed (run 028)
   * - PR-3
     - The locked model fixes the loop latency at 13 cycles and the context
       load at 6. A macro read moved one edge later to make room for its
       gate enable, or a registered enable that delays F, sends
       ``det_data`` away from the model.
     - serious
     - No stage is added. Each gate enable is the release 2.0 pin enable,
       which is combinational from registers of the cycle before the access.
     - the bench's latency figures (13 and 6 cycles, 1.9612 samples a
       cycle) and the bit-exact comparison of every run, in the goals of
       run 028
   * - PR-4
     - The macro views hold no term for the 2.0 and 3.0 mW per macro that
       the limits add, so a ranking of levers from the views alone is wrong.
     - minor
     - The breakdown by group, unit and macro is measured first, from the
       per-instance power of release 2.0's sign-off, and the levers are
       chosen from it.
     - run 027 (breakdown of run 026)
   * - PG-1
     - The released clock-tree hooks look for macro clock pins on the clock
       nets only. Behind a gate they find none, report 0 pins without
       failing, and the tree builder balances each macro as a sink behind
       its gate, with no branch of its own. Changing the released hooks or
       settings would change release 1.x and 2.0.
     - serious
     - Release 2.1 has its own settings and hooks, read after rfe18's. They
       find each macro clock pin through its gate, hold the gate's clock pin
       out of the tree, build the branch with a pin buffer behind each gate,
       and stop unless 13 pins behind 13 gates are found.
     - the tree step's log of each release 2.1 layout (13 pins behind 13
       gates, run 028) and ``make check_layouts``, which finds release 2.0's
       DEF, netlist and GDS equal to run 026's (run 029)
   * - PG-2
     - Release 2.0's tightest macro enable has 96 ps of setup at SS. The
       gate's clock pin is reached one pin buffer before the macro pin and
       the reset term adds a gate, so the gate enable has less.
     - minor
     - The datasheet states that the gate enable path is shorter than the
       macro enable path by the pin buffer and the OR gate, and that
       sign-off's gating check times every gate enable.
     - setup at SS in func on the release 2.1 layout: sign-off times all 13
       gate enables, and its worst setup path anywhere has +15.4 ps (run
       028)
   * - PG-3
     - The specification promised a measurement of the rebuilt branches but
       no target. Release 2.0's tightest hold into a macro is 17.8 ps at FF.
     - minor
     - Each macro pin's arrival must lie within 20 ps of its release 2.0
       arrival at SS and FF.

       Not met for one pin: the reader-a context macro is 27.6 ps later than
       in release 2.0 at SS (14.1 ps at FF), because its feed runs about
       85 um from the second trunk level. Every other pin is within 18.7 ps
       at SS and 11.0 ps at FF, and sign-off holds every macro path (setup
       +15.4 ps, hold +10.3 ps overall).
     - the arrival table of the integration notes, section 2 (run 028)
   * - PG-4
     - No access is issued while the core reset is asserted, so the reset
       term of a macro gate's enable changes no contents or output. A mutant
       that drops it cannot be caught, and the term adds a timed path.
     - minor
     - The term stays, as the plan asks (PR-2). The datasheet states that
       no simulation can see it. A surviving mutant on it is listed with
       this reason.
     - the mutant report of release 2.1's sign-off: no mutant was drawn on
       the reset term, and one that inverts a chip enable in a gate's enable
       was caught (run 028)
   * - PG-5
     - The specification cited a breakdown that had no record and gave the
       flip-flops and clock tree as a fifth of the power, where run 026's
       per-instance table gives 14%.
     - minor
     - The breakdown is written in run 027 and the datasheet quotes its
       figures.
     - run 027
   * - PG-6
     - The specification gave no power estimate, target or bounds. The 13
       gates and two more pin buffers add about 0.09 uW of leakage, which
       would fail a goal of no more leakage than release 2.0 unless
       something offsets it.
     - minor
     - The datasheet gives the estimate (about 54 mW, resting on the macro
       views), the 65 mW target and both bounds. The pin buffers behind the
       gates are LVT.
     - the power and leakage goals of ``rfe18-power`` (53.71 mW, 1.5518 mW)
       and the Vt check at 21.83% (18.33%), run 028
   * - PG-7
     - The change did not say how release 2.1 is built and signed off, that
       the wrappers and the capture unit take new inputs, or every source of
       the macro enables.
     - minor
     - The datasheet's section 2.4 states the patch, the new inputs, the
       configuration and the folders, and lists every source of the enables.
     - the datasheet's section 2.4 and the whole sign-off of ``rfe18-power``
       (run 028)

10 Findings on the speed grade rfe18_1600, release 2.2
======================================================

Cases SG-1 to SG-5 were found on the plan for the speed grade before its
specification was written. The specification change (the datasheet's
section 9.7, the note under the clock table of section 2.1, and the port
budgets of the interface specification, section 1) was then read against
the requirements and the plan by a reviewer who had no part in it, before
any layout setting or constraint of the speed grade was committed. The
reading covered the requirements, the plan in full, the datasheet's
sections 1, 2.1 to 2.4, 7.2, 7.3, 8 and 9.1 to 9.5, the interface's
sections 1, 3.2, 3.3, 4 and 5, the speed grade's locked limits and its
functional-mode constraints. The bench, the RTL, the run records and the
integration notes were not read, and nothing was built, simulated or timed
for the review. The reviewer recomputed every port budget at 0.625 ns
(406.25, 281.25, 312.5 and 250 ps, and 312.5 ps for the ``clk_core`` scan
ports in ``func``) and found the constraints to apply exactly these. Cases
SR-1 to SR-14 are the reviewer's, and the text was changed for each before
the trial was judged. Each case, its fix and what covers it are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - At 0.625 ns row sums and slicer fall to -9.7 ps, capture to -5.2 ps
       and timing loops to -3.2 ps, and the plan had left them out of what
       must be recovered. Capture's gain accumulator and macro gate enables
       and the timing loops' one-cycle paths may not be retimed.
     - serious
     - All seven failing groups are budgeted with their means, and capture
       and the timing loops take Vt and placement only (datasheet 9.7,
       closure table).
     - the trial's table by group at placement, after the tree and after
       routing (run 030), each closure run's table (run 031), the sign-off
       of release 2.2 (run 032)
   * - SG-2
     - The SLVT lever conflicted with the rule that the multiply-accumulate
       closes in LVT, and at 35% of cells about 8,700 SLVT cells were left,
       about half the multiply-accumulate and nothing for the other groups.
     - serious
     - The speed grade drops the LVT rule of the multiply-accumulate, takes
       flip-flops to LVT first, and gives each unit an SLVT allowance, the
       allowances summing to 17,905 cells (datasheet 9.7).
     - the Vt check by unit on every closure layout (runs 030 and 031; the
       trial's servo exceeds its allowance by 68 cells, and release 2.2's
       timing loops exceeded the first split, which moved 300 cells from
       row a to them), its bad input, and the sign-off's SLVT limit
       (run 032)
   * - SG-3
     - The AFE inputs keep +6.4 ps, while a port register could lie 30 ps
       from the mean arrival, and delaying 1,800 row registers by 26 ps
       moves the mean by 6.5 ps. A macro 20 ps after its read flip-flops
       leaves tap macro 4's read path about -6 ps.
     - serious
     - Useful skew only inside a unit whose launch and capture both gain,
       the AFE input registers keep their release 2.1 offset, every port
       path is read again, and each macro keeps within 20 ps of its release
       2.0 arrival or what its own paths leave.
     - the port rows and macro arrival table of the closure run (run 031)
       and the sign-off's port budgets (run 032). No useful skew was used
       for closure. The AFE input registers, 4.8 ps before the mean on
       average, and tap macros 3 and 4, 28.0 and 26.2 ps before release
       2.0, were each put behind one buffer, and the clock check bounds
       the AFE registers' offset.
   * - SG-4
     - Hold was called unchanged, but a row register delayed 26 ps at SS
       moves about 17 ps at FF against row hold margins of 13 to 15 ps, and
       the hold buffers then land inside the tap-row fences.
     - minor
     - Hold at FF is read in both modes after every tree and after routing,
       and the density of each tap-row fence after hold repair must stay
       at most 90% (datasheet 9.7).
     - the trial's hold table after the tree (run 030), the fence check on
       every layout (runs 030 to 032), the sign-off's hold at FF
   * - SG-5
     - Changing only the clock entry of the design file would have closed
       the layout on the 666.7 ps constraints, which the sign-off's
       constraints check rejects at 0.625 ns.
     - minor
     - The speed grade has functional-mode constraints of its own at
       625 ps, which its copy of the design file names for the flow.
     - the sign-off's sdc check on ``rfe18_1600`` (run 032)
   * - SR-1
     - The first text gave only the general skew rule, so useful skew was
       open to the timing loops, retiming to capture's macro gate enables,
       and the closure had no table of groups to be held against.
     - serious
     - The closure table of groups, margins and means, with capture and the
       timing loops on Vt and placement only, the AFE inputs' margin not to
       be spent, and macro gate enables out of retiming and skew.
     - the tables of runs 030 and 031
   * - SR-2
     - The allowance by unit had no figures or denominator, so the Vt check
       had nothing to fail against, and release 2.1's bounds of 21.83% SLVT
       and 1.5593 mW leakage could be read as still in force.
     - serious
     - A table of allowances by unit with the cells counted and the rule of
       attribution, and a statement that release 2.1's bounds do not apply.
     - the Vt check by unit and its bad input (run 031)
   * - SR-3
     - The text dropped "LVT is the base flavour", wider than the plan's
       rule, which left the spares, the ring's RVT and the tree's flavours
       open.
     - minor
     - Only the multiply-accumulate's LVT rule is dropped, and the spares,
       the ring's RVT and the clock-tree flavours are unchanged.
     - the Vt check by unit (``u_ring`` and spares allowed no SLVT cell)
   * - SR-4
     - A table row gave every scan port 50% of the core period in ``func``,
       though ``scan_in[15]`` and ``scan_out[15]`` are timed on
       ``clk_ring`` at 2.5 ns, and the interface called the scan budgets
       unchanged.
     - minor
     - The interface gives the ``clk_core`` scan ports 312.5 ps in ``func``
       and the ``clk_ring`` ones 2.5 ns.
     - the sign-off's port budgets (run 032)
   * - SR-5
     - Budgets were rounded (406 and 281 ps against the 406.25 and 281.25
       of the constraints), given twice, and the formatter outputs called
       the same share though they go from 40.5% to 40%.
     - minor
     - Exact figures, given once in the interface specification, with the
       formatter outputs' change named.
     - text
   * - SR-6
     - The core reset was said to act two or three ``clk_core`` edges after
       the flag, not three or four, and no minimum in core cycles was given,
       so a SoC that keeps the 1.5 GHz count of 38 cycles pulses for
       23.75 ns, under the 25 ns minimum.
     - minor
     - The datasheet gives the edges, the shift of up to 0.17 ns and the
       minimum of 40 core cycles at 0.625 ns.
     - ``test=reset_core``, ``test=reset_both`` at 0.625 ns in the
       sign-off (run 032)
   * - SR-7
     - At 0.625 ns the ring period is eight core periods, so a bench with
       fixed clock phases sees one alignment of the two clocks only.
     - serious
     - The locked bench places core edges on even picoseconds and runs the
       core at 624 ps, so the ring edges slide 8 ps a ring period and pass
       over a whole core period in 390 ns. The datasheet states this, and
       that a shorter test sees only part of the alignments. The bench is
       locked and was not changed.
     - closed by the bench patch of section 11: ``test=reset_meet`` sets
       ``clk_ring``'s phase before each trial to steps of at most an eighth
       of the core period, every kind of trial meeting every step, with the
       test's crossing and reset checks (runs 035 and 036)
   * - SR-8
     - Resolution time had no minimum, so no figure could fail, and the
       synchronizers were not kept out of useful skew.
     - minor
     - Synchronizer flip-flops take no useful skew, and each ``clk_core``
       synchronizer keeps at least 250 ps of resolution time at SS, against
       493.7 and 341.9 ps in release 2.1 at 0.6667 ns.
     - the resolution times of the integration notes, section 3, from the
       sign-off's parasitics (run 032)
   * - SR-9
     - The 600 ps crossing bound was compared with one core period without
       a reason.
     - note
     - The datasheet gives the reason: a settled word is captured two core
       edges after the synchronized request.
     - text
   * - SR-10
     - The retiming rule did not require a patch with a path report and an
       equivalence proof, did not keep a moved register's enable, did not
       keep moves off the window-to-interpolator boundary, and could change
       the flip-flop count against "the same scan chains".
     - minor
     - All four are in the datasheet, and chain lengths are those of the
       speed grade's stitching.
     - no move was made (run 031). The equivalence proof of the final
       netlist (run 032)
   * - SR-11
     - The fence check had no criterion, and hold was not read in ``shift``,
       where LVT flip-flops shorten every direct chain link.
     - minor
     - Hold in both modes after every tree and after routing, and each
       fence at most 90% full after hold repair.
     - the fence check and the margin tables (runs 030 to 032)
   * - SR-12
     - The floorplan targets of the speed grade were not given.
     - minor
     - The macro places, fences, pins and outline are release 2.1's, which
       the floorplan check compares.
     - the floorplan check and its moved-pin case (run 032)
   * - SR-13
     - The throughput figure read as a bound, and the workload was named
       release 2.0's in one place and release 2.1's in another.
     - note
     - The bound of 1.9608 and the measured 1.9612, and one name.
     - the bench's throughput figure at 0.625 ns (run 032)
   * - SR-14
     - The insertion delays of the speed grade were not published apart
       from release 2.1's, though the mean arrival is the port reference.
     - note
     - The speed grade publishes its own insertion rows.
     - the clock check's rows of ``rfe18_1600`` (integration notes 2)

11 Findings on the bench patch of release 2.2.1
===============================================

The bench patch ``eco/bench_marks.patch``, written for ``rfe18_1600`` and
applied to every configuration from release 2.3, places
every marked servo field at the symbol centres, checks every mark, replaces
the hold test's phase search, and sweeps ``clk_ring``'s phase in
``test=reset_meet`` (run 035). Its first version was read by a reviewer who
had no part in it, given the datasheet and the diff, with the bench before
the patch. The reviewer read the patch in full, the tests it touches, the
parts of the model that the placement reads and the datasheet's sections 4,
5.2, 5.4, 5.5, 5.7 and 6 to 6.3, and ran both benches (built with the
simulator) over all twelve runs, seeds 1 to 3 and seven periods from 0.6 to
0.8 ns, with bench variants that misplace the fields or the sweep and six
RTL mutants. The reviewer found no check removed or loosened and no RTL
mutant newly hidden, and wrote cases BR-1 to BR-10. A second reviewer, who
had no part in the patch or the first review, read the second version
against those cases, ran it over 252 runs with bad-input variants and three
mutants, found no check weakened, and wrote BR-11 to BR-13. The third
version answers BR-11 to BR-13 and was checked by its own runs (run 035),
not read by a reviewer again. A fourth version stops the centre check's
count of sampling points at a core reset, after sign-off's gate-level run
of ``test=switch`` counted a point after its reset (run 036); it was not
read by a reviewer either. Gate-level runs, the 20-tap configuration and
the model's own correctness were read by neither. Severities are the
reviewers' (high, medium, low).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BR-1
     - The phase step was the trial number modulo the step count, so at
       eight steps each kind of trial met only two phases, 312 ps apart,
       where the free slide of the old bench gave each kind 39 to 49.
     - high
     - Each kind of trial (core reset alone or with the ring reset, read or
       write first) takes the steps in turn on a count of its own, and the
       coverage is checked for each kind. Each kind now meets 8 or 9
       phases, each exactly; no spread within a step was added.
     - ``test=reset_meet`` at seven periods (run 035) and in the sign-off
       (run 036); the held-phase bad input of ``make
       rfe18_1600_bench_case``
   * - BR-2
     - At 8 of 56 the stimulus check passed a placement that was wrong by
       0.25 symbol, and in some runs by 0.4.
     - medium
     - The margin is 20 of 56, and the placement itself is checked (BR-13).
     - every marked field of every run (run 035)
   * - BR-3
     - With every workload mark now decided, the workload still asked for
       one mark only.
     - medium
     - The workload requires 6 marks and 6 results in its 6 wedges, beside
       the old check.
     - ``test=workload`` (runs 035 and 036)
   * - BR-4
     - No mark holds a sample near zero any more, so the rule that 0 reads
       as 1 (datasheet 6.1) is not exercised, and servo fields lose the
       workload's wander and rate offset.
     - medium
     - The servo test sends two placed marks with samples of exactly 0: its
       ones at zero amplitude, which must be found, and its zeros, which
       must not. A design copy that reads 0 as 0 fails both, and passed the
       bench before the patch. Open: small negative sums that round to 0
       (a mutant taking the bit from the joint sum's sign escapes, as it
       did before the patch), and a servo field with a rate offset.
     - ``test=servo`` (runs 035 and 036)
   * - BR-5
     - A field was judged a fixed time after its push, and the lag search
       was unbounded, so a large alignment delay gave a wrong lag.
     - low
     - Judging waits half the alignment delay more, and the lag search is
       bounded to 600 samples and the delay. Open: no window around a
       predicted lag.
     - every marked field (run 035)
   * - BR-6
     - Saving and restoring the channel settings could overwrite a test's
       own settings, a new placement could move a queued field, and the
       offsets stay placed although the comment said the settings return.
     - low
     - A placement while an earlier marked field is still queued is a
       bench error, and the comment says that the offsets keep their
       placed values. Open: a test's own write to a saved setting while a
       field is drawn is not flagged (no test makes one).
     - every marked field (run 035)
   * - BR-7
     - The hold test's alignment check now measures the placement on a
       field with full-width edges, not the channel's sharp edges.
     - low
     - The comment says so. The check and its message stay.
     - ``test=hold`` (runs 035 and 036)
   * - BR-8
     - Nothing checked that the ring stretch is even, and the coverage
       bound had 8 ps of slack.
     - low
     - The stretch's parity is checked, and the widest gap must not exceed
       the step.
     - ``test=reset_meet`` (run 035)
   * - BR-9
     - The placement advances by a mean output spacing, and an alignment
       delay above about 990 samples would read old position history.
     - low
     - A placement with a delay above 900 is a bench error, and the comment
       says that the spacing is a mean.
     - every marked field (run 035)
   * - BR-10
     - In the simulator the bench before the patch passes ``test=hold``
       at 0.625 ns with seed 1, and fails it at other seeds and periods.
       ``test=switch`` fails at 0.8 ns and with a random start at seed 7,
       before and after the patch.
     - low
     - The failure of run 032 is sign-off's, and it reproduces there
       (run 034). The stimulus check fails the old stimulus in both
       simulators. The two ``test=switch`` failures are outside the runs
       of the design file and are listed as open.
     - run 034, ``make rfe18_1600_bench_case``
   * - BR-11
     - The search test pads a field to an even symbol before placing it,
       and the queued-field check would then fail falsely.
     - low
     - The check looks only for a marked field still queued.
     - ``test=servo`` (run 035)
   * - BR-12
     - The zero-sample wedges were neither placed nor judged, and were
       exact only because of the servo test's setup.
     - low
     - They are placed like every marked field, and their outcomes are
       checked. Open: the 16 samples are not compared with 0 one by one.
     - ``test=servo`` (run 035)
   * - BR-13
     - Nothing checked that marks are sampled at the symbol centres: at a
       quarter-symbol error the margins overlap those of a good placement.
     - medium
     - At every interpolator edge, the sampling point of each mark sample
       is taken in the channel's symbols, and every one of the mark's 32
       samples must lie within 0.1 symbol of a symbol centre. A placement
       moved by 0.25 symbol fails every marked field of the hold, workload,
       switch and servo tests.
     - every marked field of every run (run 035)

12 Findings on the write-back of each tap word, release 2.3
===========================================================

Release 2.3 arms and disarms the write-back for each tap word (datasheet,
section 7.3) in the shared RTL, so that a ring write to one tap word of the
data entry in use no longer throws away the adaptation of the others, and
lays out all four configurations again with their pins where their
abstracts have them. The change was written into the RTL and checked with
the bench before the review. A reviewer who had no part in it was given
the requirements, the plan and a description of the change, and read
nothing else; the RTL, interface specification, timing and power were not
read, and nothing was simulated in the review. The reviewer wrote cases
WB-1 to WB-11. The answers below were checked against the RTL of release
2.3 and its bench (run 038). Severities are the reviewer's.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WB-1
     - The change alters the function of released configurations, whose
       layouts were to rebuild byte for byte and whose RTL changed only
       by patches; release 2.1 and the speed grade were defined as the
       same function cycle for cycle.
     - high
     - Not adopted as stated. The releases up to 2.2.1 stay as released at
       their commits (the README names them). Release 2.3 is a new layout
       of every configuration, with the rule stated in the datasheet and
       the interface specification, the model and ``test=switch`` of the
       locked bench, and every sign-off run again. Every configuration
       keeps its pins, and the speed grade's Vt, skew and hold closure is
       rerun by its scripts and judged again by sign-off.
     - runs 038 and 039
   * - WB-2
     - A ring write and a switch start at one edge could leave a written
       word armed, so edge 9 overwrites the firmware's word.
     - medium
     - Not a fault of the design. A macro access and a switch start are
       never taken in the same cycle, and the disarm takes effect at the
       edge that writes the macro, before any later switch start copies
       the armed bits (interface specification, section 4).
     - ``test=switch`` (a ring write and a ring read swept across a
       switch)
   * - WB-3
     - A write landing between the macro read (edge 2) and the arm
       (edge 6) would be overwritten by the next write-back.
     - medium
     - Not a fault of the design. No macro access is issued while a switch
       is busy, the first load after CTRL.ENABLE included (datasheet,
       section 7.2).
     - ``test=switch``
   * - WB-4
     - A core reset during a switch could leave a pending write-back.
     - medium
     - Not a fault of the design. The core reset clears the armed and
       pending bits and blocks the macro writes at every edge in reset.
     - ``test=reset_core``; the four-state reset simulation
   * - WB-5
     - STATUS bit 9 changes meaning, and firmware cannot see which words
       are armed.
     - medium
     - Bit 9 reads 1 while any tap word is armed (interface specification,
       section 2). A field for each word was not added, since the change
       adds no register.
     - ``test=switch``
   * - WB-6
     - Servo-gate edges in quick succession around edge 6.
     - low
     - Unchanged by the change: the armed bits are copied when a switch
       starts, and the gate level of at least 10 cycles stands (datasheet,
       section 7.2).
     - ``test=switch``, ``test=servo``
   * - WB-7
     - With macro clock gates, the write-back must open only the gates of
       the words that are written.
     - low
     - Each tap macro's enable includes its own word's write-back, so its
       gate opens only for that word. The capture and gather stages of a
       word load only when that word is pending, with the same function.
     - bench, gate-level runs and power of release 2.1's configuration
       (run 038)
   * - WB-8
     - Arrays sized for 20 taps would leave a bit at 18 taps that is never
       disarmed.
     - low
     - The armed and pending bits are sized from the configuration's tap
       macro count (6 at 18 taps, 7 at 20).
     - ``test=switch`` at 18 and 20 taps
   * - WB-9
     - A partial update gives a tap set that mixes the firmware's word with
       adapted neighbours.
     - low
     - Stated in the datasheet, section 7.3: firmware that replaces a whole
       tap set writes every tap word of the entry in use.
     - none needed
   * - WB-10
     - A 64-bit tap word takes two ring accesses.
     - low
     - The first half goes to the staging register and reaches no macro;
       the second half writes the macro and disarms the word (interface
       specification, section 2).
     - ``test=switch``
   * - WB-11
     - Writes to other entries or macros, reads, ring reset, latencies and
       ports.
     - none
     - None needed.
     - none
