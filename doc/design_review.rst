.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings on the design plan and their cover
.. ---------------------------------------------------------------------------

============================
Chudleigh-PAU design review
============================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding was shown by a failing case, and the
plan was fixed before the RTL was written. Findings R1 to R8 came from the
first review. Findings A and B came from a second review of the revised plan,
which changed the architecture. Every finding is listed in the following table,
with the bench run (``+test=NAME``) or layout run that covers it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``out_ready`` captured in a flip-flop before use, a lane shows
       winner A, A transfers at edge 9, but the lane cannot load its next word
       at that edge, so A is shown and transferred again at edge 10. Dropping
       ``out_valid`` for a cycle after each word avoids that, but caps egress at
       two words a cycle and the workload near 5.2.
     - high
     - The rule is now that no combinational path runs from an input port to
       an output port and that ready outputs come from flip-flops.
       ``out_ready[j]`` drives only the load enables of lane ``j``'s two-entry
       buffer.
     - backpressure (random ``out_ready``, every word once), commands (drain at
       four words a cycle)
   * - R2
     - ``rst_n`` falls, the synchronizer output rises at edge 2 while
       ``req_ready`` loads 1 at that edge, and in the next cycle the datapath is
       reset with ``req_ready`` at 1. The edge fetch sees a transfer that the
       slice loses. On the APB side a master that drives the setup and access
       phases at once after ``presetn`` rises finds the bridge still in reset.
     - high
     - The port registers take the reset one cycle before the rest of the
       domain and leave it one cycle after. The bridge holds ``pready`` at 0
       while in reset and starts a transfer on ``psel`` and ``penable`` seen
       together.
     - resets
   * - R3
     - With credits equal to ``MERGE_DEPTH`` and a credit round trip of five or
       six cycles, a bank at depth 2 takes at most 0.4 requests a cycle, and
       random traffic reaches only about 4 updates a cycle against the 5
       required.
     - high
     - Each bank has a two-entry landing buffer, whose first entry is the
       transport register, and ``MERGE_DEPTH + 2`` credits. The round trip is
       derived in the plan.
     - workload (FIGURE ``updates_per_cycle``), at the chosen depth and once
       at depth 2, recorded in runs/
   * - R4
     - With VERTEX_BASE at 0x4000, a request for 0x6005 wins on local index 5
       and leaves as 0x4005 with a parent that has no edge to it, and the real
       first update of 0x4005 then loses. A VERTEX_BASE write while winners
       wait behind a stalled egress renames them.
     - medium
     - The ingress drops a request outside the window and sets
       STATUS.WINDOW_MISS. VERTEX_BASE writes take effect at the quiescent
       point.
     - drops, commands (base write with winners queued)
   * - R5
     - After CLEAR, (0x4005, 0xFFFF_FFFF) on lane 2 wins and writes all ones,
       the valid (0x4005, 0x123) on lane 3 in the same cycle is merged away,
       and a later update to 0x4005 wins again. The vertex enters the next
       frontier twice.
     - medium
     - The ingress drops a request whose candidate is all ones and sets
       STATUS.PARENT_ONES.
     - drops, minmode (the same case in atomic-min mode)
   * - R6
     - In atomic-min mode lanes 0, 3 and 5 carry (v, 7), (v, 2) and (v, 1) in
       one cycle. Lane 3 merges into lane 0's entry in the cycle its read
       issues, after the loop has taken the candidate, so the loop writes 7 and
       the 2 is lost.
     - medium (final revision)
     - An entry leaves the match set in the cycle its read issues. Later
       requests take their own entries and see the forwarded row, and the
       final word is 1.
     - minmode (the three-lane case)
   * - R7
     - With the macros flush with the south edge, the middle of that edge lies
       on a back-to-back macro pair, so the clock and APB pins could not enter
       there.
     - low
     - ``clk``, ``rst_n`` and the APB pins stand in the south mouth of group
       1's channel, and the scan pins at the south ends of the strips.
     - floorplan check in CI (pin sides), layout picture
   * - R8
     - The macros need 50 ps of hold (55 ps derated) on each of 74 inputs at
       the fast corner, about four delay buffers an input or 4,700 cells for 16
       macros, which the area budget left out.
     - medium
     - The buffers are counted in the area budget. The SRAM clock is tapped
       ahead of the bank's register leaves to cover part of the hold.
     - hold buffer count after clock-tree repair, recorded in runs/ at the
       first full pass
   * - A
     - In atomic-min mode a bank applies (v, 9) and then (v, 4). Compaction
       puts the two winners on different lanes, the lane with (v, 4) moves
       first, and the older, larger label arrives last and overwrites the
       smaller one downstream.
     - high (final revision)
     - Winners of bank ``b`` always leave on lane ``b mod 4``, so the winners
       of a vertex leave in the order applied. Compaction is four 4-to-1
       arbiters.
     - minmode, backpressure
   * - B
     - A core reset discards a winner whose parent is already written, so the
       vertex is never reported and can never win again. A core reset during
       CLEAR leaves the array partly cleared.
     - high
     - The array is invalid after a core reset. STATUS.ARRAY_VALID is 0 and
       ``req_ready`` stays 0 until a CLEAR completes, and DRAIN is refused
       until then.
     - resets

2. Checked and found to hold
============================

The reviewers worked the following cases through the plan and found no fault.
The bench run that covers each is named where there is one.

- Two lanes to one vertex in one cycle, and a later request that could
  overtake an earlier one, are applied in acceptance order (collisions).
- Back-to-back updates to both halves of one row, and an update that arrives
  while its row's write is pending, see each other's writes (collisions).
- The uncontended latency is 9 cycles, stage by stage (latency).
- Back-pressure from egress reaches ingress without deadlock (backpressure).
- A later base-mode update to a pending vertex is merged and loses
  (collisions).
- The area estimate of the plan at the time fitted the outline at the starting
  utilization in both revisions. The flip-flop count from the RTL has since
  raised it, and the outline is to be resized at RTL freeze (Chudleigh-PAU
  design plan, section 11.1).
- The pins fit the three edges at the M4 and M5 pitches.
- The signals at the worst cut of the band fit its M4 and M6 tracks.
- The final revision's loop, with its 32-bit compare, fits one cycle.
- The transport stages across the band fit one cycle.

Static IR drop was not judged, because the plan gave no strap widths at the
time. The plan now gives them, and the drop is to be measured by the
power-grid run.

3. Review of clock gating, tree, crossbar and outline
=====================================================

The clock gating throughout, the balanced clock tree, the replicated crossbar
registers and the outline derived again from the gated netlist changed
sections 6, 7, 9, 11.1 and 11.3 of the plan. One reviewer who had no part in
them got only the requirements and those sections, and worked concrete cases
through them. The findings are listed in the following table.

.. list-table:: Findings on the changed sections
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A register of the bank loop that loads only when the winner test passes
       is gated with the winner as its enable. The enable is then checked at
       the inner gate's clock pin, about 100 ps before the registers, so the
       final revision's loop, which has little slack, loses about 105 ps.
     - high
     - No change. After the clock tree every gate's enable met its check in
       the trial runs of the frozen outline, the worst at +24.4 ps (base, a
       compaction queue's gate) and +18.3 ps (final, bank 0's gate, from the
       core reset). Should a loop register's enable miss at its gate, that
       register keeps its multiplexer and is listed by ``make check-gating``
       with its slack.
     - ``signoff run`` slack item (gating checks at every corner)
   * - C2
     - The bank gate opens only while the bank is busy. At power-up busy is
       unknown, so the gated clock is unknown and no register in the bank is
       reset.
     - high
     - No change. The bank gate's enable already holds ``core_reset``, and the
       clear and drain starts, so the bank is clocked through every reset. The
       plan's section 7 now says so.
     - ``make check-reset`` (four-state reset of both revisions), bench
       ``resets``
   * - C3
     - The tree is built to the 60 ps clock-pin slew at the typical corner,
       while the requirements ask for the slow corner.
     - medium
     - No change. The requirements ask for the slow corner where the SDC
       limits clock-path slew, which it does not. The sign-off limit is 60 ps
       at the typical corner, checked by its clocks item.
     - ``signoff run`` clocks item
   * - C4
     - The SRAM tap sits beside the bank gate, about 200 ps ahead of the
       registers, so its 35 ps lead is made by about eight delay cells tuned at
       the slow corner. At the fast corner the lead may fall to between -7 and
       +17 ps after OCV.
     - medium
     - No change. Measured on the trial clock tree of the base revision, the
       SRAMs lead the register mean by 13 to 43 ps at the slow corner and by 11
       to 31 ps at the fast corner, and 122 hold buffers stand at the 1,184
       SRAM inputs.
     - ``make check-skew`` (SRAM rows at both corners), hold at the SRAM
       inputs at the fast corner (``make count-hold``)
   * - C5
     - The branches are balanced at the slow corner only. Delay cells and wires
       scale differently to the fast corner, which may add about 17 ps of skew
       there, against a hold uncertainty of 8 ps.
     - low
     - The fast corner's spread is measured by ``make check-skew`` and the hold
       repair at the fast corner covers what is left.
     - ``make check-skew`` at the fast corner, sign-off hold
   * - C6
     - Section 11.1 mixed the first estimate at ``MERGE_DEPTH`` 4 and a stale
       core area with the outline derived at depth 2. At depth 4 the base would
       start at 52.8%.
     - medium
     - Section 11.1 now names the first estimate as such and gives the planned
       size at depth 2, where the sustained workload gives 5.71 updates a
       cycle.
     - bench ``workload``, ``make check-utilization``
   * - C7
     - The copies of the crossbar registers add 240 flip-flops, not 256.
     - low
     - No change. Before the copies the entry valid was formed from the slot
       and kept flags and the bank bits were part of the index register. The
       copies replace the 64 index bank bits with 256 copies and add 64 valid
       copies, so 256 is the measured difference (12,176 to 12,432 flip-flops
       in a generic synthesis). The frozen netlist contains them.
     - ``make unit-sizes``
   * - C8
     - Section 7 had ``clk`` entering at the east end of the south mouth, while
       the pin order puts it second from the west.
     - low
     - Section 7 corrected.
     - ``make check-floorplan`` (pin sides), ``make check-pins``
   * - C9
     - A lane is not one eighth of the west edge, and the width is not the
       floor of the plan width in sites.
     - low
     - Sections 6.4 and 11.1 now give the 68 slots of a lane and the rounding
       of the width to the nearest site, and say that taps are not counted.
     - ``make check-utilization``

The reviewer found the following to hold. Ingress enables keep about 470 ps at
their gates and egress enables about 230 ps. Every chain shifts with
``scan_en`` on every gate, nested gates included, and the SRAMs stay out of
the chains. The band needs about 750 of its 1,450 tracks at every cut, and a
channel's cells fill about 22% of it with every hold buffer. Core, die, rows,
sites and both starting utilizations recompute. The final revision has
1,164 um2 (3.1%) of room up to 56%. The copy-to-bank mapping of the crossbar
is correct, with 7 or 8 loads a copy, and its budget still adds up to 790 ps.
