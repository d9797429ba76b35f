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
