.. ======================================================================
.. design_review.rst
.. Review findings, fixes and covering tests
.. ======================================================================

===================================
lucknow-ilv design review
===================================

1. Plan review
==============

The implementation plan was reviewed before design work by reviewers who
had only the requirements and the plan. Each finding below was shown with
a failing case, and the plan was fixed before the RTL was written. The
next table gives each finding with its fix and the test or run that covers
it. A cover marked open is not run yet and stands in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A table write between words 21 and 22 changes the masks of the
       last two words of group 5, which then carries 192 amplitude
       nibbles and unbalances every later frame.
     - high
     - The splitter latches all four masks of a group at its first word,
       and a write applies from the first group that starts after the
       packet.
     - Bench run ``config``: a write to the entry in use after each of
       the four word positions.
   * - 2
     - Entry (48, 48, 32, 0) completes two sign rows on the last word,
       the writer slips, read windows collide and the latency depends on
       the table.
     - high
     - Fixed write slots in the two half cycles after the group's last
       word, a row queue of three places per stream, and a read window
       at a fixed offset of three half cycles.
     - Bench runs ``extremes`` and ``workload`` (equal latency for every
       frame); bank-conflict and queue assertions in the RTL.
   * - 3
     - A flop divider cannot give 420 ps of insertion on the divided
       clocks without breaking the core skew.
     - high
     - The divided clocks come from two clock gates at the root, with
       enables from a core phase counter, and are generated clocks on
       the gate outputs.
     - Clock report at SS and FF, on the placement estimate (``make
       clock-report``) and on the extracted routed database (``make
       clock-report-final``); a miss stands in signoff/pending.
   * - 4
     - After power-up the table holds no balanced entry, and one bad
       group misaligns every later frame.
     - high
     - Every reset of the quarter domain loads the balanced default into
       every entry with all entry gates open.
     - Bench run ``pin_reset`` (data in the first cycle after reset with
       no table load); gate-level runs from random and all-ones starts;
       four-state run (``make four-state``, in CI).
   * - 5
     - A reset of the slice alone in mid-frame loses frame alignment for
       good.
     - medium
     - ``enc_first`` on the encoder link; the slice drops words until the
       next ``enc_first`` and counts the event.
     - Bench runs ``pin_reset`` and ``realign``.
   * - 6
     - Capture through plain clock multiplexers gives a random number of
       edges and can glitch.
     - medium
     - The root multiplexer selects on ``scan_en`` (with ``scan_mode``), and
       the top's clock controller holds ``clk_core`` low while ``scan_en``
       is 1. The phase counter is in a chain.
     - Integration notes; scan shift simulation with a capture
       (``make scan-shift``, and ``make scan-shift-final`` on the routed
       database), which flushes all 32 chains.
   * - 7
     - The floorplan fractions fail off 64 entries and after the scan
       swap.
     - medium
     - The die is sized from the post-scan area, the macro field from the
       macro stack and the keep-out centre, channels 10 to 12 um.
     - Floorplan check in CI on the placed design (``make
       check-floorplan``), with its failing case.
   * - 8
     - A 47-input prefix count does not fit one core cycle except in
       SLVT.
     - medium
     - The counts depend only on the latched masks. They are computed in
       a two-stage pipeline beside the data delay registers, off the
       compaction path. The plan's prefetch of counts was not taken,
       since it would store 1,152 count bits for each prefetch slot and
       each of the four direct entries.
     - Placed timing at SS (runs/).
   * - 9
     - A port register on a cross-ratio path breaks either the port
       balance or the cross-ratio skew.
     - low
     - Port registers are plain core registers. Separate hand-off
       registers face the divided domains.
     - Clock report (cross-ratio groups) and the sign-off clocks check
       (port registers near the mean arrival); a miss stands in
       signoff/pending.
   * - 10
     - Every configuration word held the link for 16 cycles, so a status
       poll per frame cut throughput below 16 symbols per cycle.
     - low
     - Only table writes and datapath resets hold ``enc_ready``.
     - Bench run ``polls``.
   * - 11
     - A binary counter raises ``clk_quarter`` on a falling edge of
       ``clk_half`` while timing assumes coincident edges.
     - low
     - Gated clocks whose quarter edges coincide with half and core
       edges.
     - Edge assertion in ``ilv_clocking``; generated-clock edges in the
       functional SDC (shift mode has no divided clock).

2. Second review of the plan
============================

A second reading of the plan gave five more cases. Each held for the plan
and was fixed in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Groups of entry (0, 32, 48, 48) back to back, with group g's last
       word in the first core cycle of its half, leave three sign rows
       waiting for a one-pair queue.
     - high
     - Row queue of three places for each stream (specification section
       3.2).
     - Bench run ``extremes`` at both phases; queue assertions in
       ``ilv_row_queue``.
   * - S2
     - An early ``enc_first`` either drops a complete frame or splits its
       first group with the prefetched entry of another group.
     - high
     - The early word starts the new frame. Groups 0 to 3 read entries 0
       to 3 directly, and uncommitted rows of the cut frame are removed.
     - Bench run ``realign`` with unequal entries.
   * - S3
     - A frame sent directly behind a datapath reset packet is accepted
       and then cleared by the reset.
     - high
     - ``enc_ready`` is 0 from the packet until the reset has ended.
     - Bench run ``datapath_reset``.
   * - S4
     - With ``rsp_ready`` low, status reads either stop the data or lose
       responses in an unspecified way.
     - medium
     - An eight-word response queue. A response that does not fit is
       dropped whole and counted, and the link is never held by it.
     - Bench run ``response_full``.
   * - S5
     - ``enc_ready`` and ``rsp_ready`` have no budget in their own
       direction, so a zero external delay meets every stated limit.
     - medium
     - ``enc_ready`` has a 400 ps output delay and ``rsp_ready`` a 445 ps
       input delay, in the interface specification and the func SDC.
       The locked limits have no entry for them.
     - ``signoff run --early`` reads the SDC; the missing limit entries
       are listed in the README.

3. Review of the specification
==============================

The specification, which changed the plan in the places named above, was
reviewed in the same way before the RTL was complete. No fault of high
severity was found. The next table gives the faults and their outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A table-write payload accepted before the quarter edge that takes
       it sees ``config_idle`` still at 1, so ``enc_ready`` could return
       before the write and a later group use the old masks.
     - medium
     - The ingress releases its hold only after it has seen the queue
       empty with ``config_idle`` low and then high again. A datapath
       reset hold is released only by the reset itself.
     - Bench runs ``config`` and ``datapath_reset``.
   * - R2
     - The 70 ps between the 350 ps and 420 ps insertion targets leaves
       10 ps of the 80 ps cross-ratio limit for tree spread, and about
       1,100 crossing bits need hold margin at the fast corner.
     - medium
     - Crossing registers are clocked as their own group at the clock
       tree stage, and hold buffering on the crossings is budgeted
       there.
     - Clock report (cross-ratio groups at SS and FF) and the sign-off
       slack check (hold at FF); a miss stands in signoff/pending.
   * - R3
     - The free space of the response queue in the cycle of a take, and
       the length of one-word responses, were not stated.
     - medium
     - Interface sections 5.3 and 6 state both, and that every packet
       gives one delivered or one dropped response.
     - Bench run ``response_full``.
   * - R4
     - A counter clear meeting a counter update had no stated outcome.
     - low
     - The order is free (interface section 6).
     - No test needed.
   * - R5
     - The latency budget of 19 cycles rests on an unstated macro
       sampling edge; counted from the hand-offs it is 21.
     - low
     - The testbench measures the latency and requires it to be
       constant and at most 24.
     - Bench run ``workload``.
   * - R6
     - A full three-place queue that refuses a push in the cycle of a
       pop overflows for entry (0, 32, 48, 48).
     - low
     - The queue takes and gives a row in the same cycle when full.
     - Bench run ``extremes``; queue assertions.
   * - R7
     - A frame cut after word 0 of entry (48, 48, 32, 0) leaves a fill
       of 48 that would shift every row of the next frame.
     - low
     - The first word of a frame clears both fill levels and partial
       rows.
     - Bench run ``realign``.
   * - R8
     - A datapath reset that clears the configuration queue's write
       pointer leaves the queue full for good.
     - low
     - The configuration queue, parse state and hold logic are on the
       pin reset alone.
     - Bench run ``datapath_reset``.
   * - R9
     - A table write with a bad index and an unbalanced payload had two
       possible status codes.
     - low
     - BAD_ENTRY takes priority.
     - Bench run ``config``.
   * - R10
     - Words accepted just after ``rst_n`` falls and a mapper frame cut
       by a reset were not described.
     - low
     - Specification section 5.3 and interface section 3 state both.
     - Bench run ``pin_reset``, whose reset-fall check counts the words
       taken after each fall of ``rst_n`` at every core phase, for
       8-cycle and 2-cycle pulses.
   * - R11
     - The floorplan section derived no figures.
     - low
     - Sizes are derived from the synthesized netlist and written into
       the specification's floorplan section.
     - Floorplan check in CI.
