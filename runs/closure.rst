.. ---------------------------------------------------------------------------
.. closure.rst  Routing and sign-off of both revisions in the frozen outline
.. ---------------------------------------------------------------------------

==============================================================
Routing and sign-off of both revisions in the frozen outline
==============================================================

This record follows ``clock_gating.rst``. It covers the placement of both
revisions at a target density of 0.55, the global route, the detailed routing
and the sign-off runs of the frozen outline (commit 0c6dc40 for the RTL, the
outline and the pins). Every run was made on this machine with the flow's
settings of the commit named in its row of ``index.rst``: placement, the clock
tree and detailed routing on eight threads, global route on four (the repair
steps that take its time run on one).

1. Placement at 0.55 and global route
=====================================

Both revisions were placed again from their floorplans at the flow's new
target density of 0.55 (commit f2de5e9) and taken through the clock tree and
global route. The flow's figures:

.. table:: Clock tree and global route at density 0.55

   ====================================  ==============  ==============
   Figure                                Base            Final
   ====================================  ==============  ==============
   Setup after the tree                  +40.5 ps        +31.8 ps
   Hold after the tree                   +8.2 ps         +8.6 ps
   Hold buffers after the tree           7,961           7,233
   Setup at global route                 +30.2 ps        +30.6 ps
   Hold at global route                  +15.0 ps        +15.0 ps
   Hold buffers added at global route    1,062           1,140
   Global-route usage, overflow          24.33 %, 0      24.06 %, 0
   Cells after global route              65,810          70,366
   ====================================  ==============  ==============

The project's own checks on these global-route databases (placement
parasitics where a check times):

.. code-block:: text

   base:  clock_gating: 12451 flip-flops, 11215 behind a gate, 929 loading every cycle, 307 ungated enable with reason
   final: clock_gating: 12453 flip-flops, 11216 behind a gate, 929 loading every cycle, 308 ungated enable with reason
   base:  sram_hold_buffers: by cause: 57 at SRAM inputs, 1525 on scan paths, 7335 on functional paths
   final: sram_hold_buffers: by cause: 43 at SRAM inputs, 1356 on scan paths, 6846 on functional paths
   base:  slvt_share: PASS, SLVT 9.2 % of 65810 cells
   final: slvt_share: PASS, SLVT 9.3 % of 70366 cells
   base:  scan_shift: PASS (16 of 16 chains, 323 clock gates held off with ENA at 0)
   final: scan_shift: PASS (16 of 16 chains, 355 clock gates held off with ENA at 0)
   base:  clock_skew: clk register spread 56.7 ps over 12375 registers, limit 50 ps at the slow corner in func mode
   final: clock_skew: clk register spread 35.2 ps over 12377 registers, limit 50 ps at the slow corner in func mode

``make check-skew`` failed on the base at the slow corner: the placement at
0.55 gave a tree whose registers spread over 56.7 ps, from 570.1 ps (in
``u_ingress``) to 626.8 ps (in ``u_compact``), against 32.4 ps at 0.62. The
fast corner read 35.5 ps. These are placement estimates; the figure that
counts is the one with the routed layout's extracted parasitics (section 4).

2. Detailed routing at 0.55, stopped
====================================

The base revision was routed on eight threads. The density of 0.55 took
about a tenth off the router's markers, but the run followed the course of
the one at 0.62 and was stopped in its second pass:

.. table:: Router violations, base

   =========================  ===============  ===============  ===============
   Point                      First outline    Frozen, 0.62     Frozen, 0.55
   =========================  ===============  ===============  ===============
   Pass 0, at 30 %            9,053            11,067           10,778
   Pass 0, end                39,677           48,641           45,554
   Pass 1, at 30 %            31,320           41,070           37,514
   Pass 1, at 60 %            24,830           35,119           30,756
   Pass 1, end                11,213           21,582           stopped
   =========================  ===============  ===============  ===============

The router's markers were on M2 to M4 (end-of-line keep-out at the pins on
M2, spacing and shorts on M3 and M4), while global route had used M5 and M7
for only 16 % and 4 % of their tracks over the block. The hottest global-route
tiles, in the band over the crossbar between x = 59 and 105 um, were at 73.5 %
of their tracks, against 74.4 % at 0.62: spreading the cells had not spread
the wires, which the crossbar draws through the band in any placement.

3. Layer capacities of global route
===================================

Global route had reduced every layer from M2 to M7 by the platform's 0.25. A
hook ahead of global route (``flow/hooks/pre_global_route.tcl``) now reduces
M2 by 0.50 and M3 by 0.40, keeps M4 at 0.25 and reduces M5 to M7 by 0.15, so
that M2 and M3 keep room for pin access and short connections and the
through routes go up. The placement and the tree were kept; global route was
run again on the base's clock-tree database (four threads):

.. table:: Global route of the base, by layer (make congestion)

   =======  ====================  ====================
   Layer    Platform's 0.25       Hook
   =======  ====================  ====================
   M2       249,357 (34.5 %)      184,665 (38.6 %)
   M3       324,459 (32.8 %)      281,387 (37.2 %)
   M4       232,056 (30.6 %)      250,628 (33.0 %)
   M5       132,630 (15.6 %)      195,389 (20.3 %)
   M6       162,698 (25.1 %)      209,490 (28.3 %)
   M7        26,012 (4.0 %)        56,973 (7.6 %)
   Hottest  73.5 %                70.4 %
   =======  ====================  ====================

The figures are the demand in global-route tracks and its share of the
layer's resource after the reduction, and the hottest 4.56 um tile over all
layers. There was no overflow. Repair at global route brought setup to
+30.0 ps and hold to +15.0 ps, with 317 hold buffers (1,062 with the
platform's capacities). The first pass of detailed routing read 7,787 markers
at 30 %, against 10,778 with the platform's capacities.

4. Detailed routing of the base revision
========================================

The base revision's global-route database of section 3 was routed on eight
threads, and the router converged to no violation in ten passes, 2 h 36 min
of routing (2 h 41 min for the stage, 30.2 GB at its peak):

.. table:: Router violations after each pass, base, layer capacities of section 3

   ======  ==========  ========
   Pass    Violations  Time
   ======  ==========  ========
   0       33,462      38 min
   1       9,247       46 min
   2       8,952       36 min
   3       667         22 min
   4       113         4 min
   5       24          2 min
   6       12          1 min
   7       6           1 min
   8       6           0.4 min
   9       0           5 min
   ======  ==========  ========

Its first pass left fewer markers than the first outline's (39,677) and the
runs of section 2, and the third pass took them from 8,952 to 667. The routed
base has 675,798 um of wire and 835,093 vias.

5. Sign-off of the routed base
==============================

The finish stage ran without the ECO (``PAU_ECO`` 0), and ``signoff run
signoff/pau.toml --record`` was run on the result (``runs/signoff.csv``, 18
minutes). Its verdict was ``SIGNOFF FAIL pau (not signed off): 22 passed;
failed: power, ir, parasitics, clocks, electrical; open: slack``. Its summary
lines:

.. code-block:: text

   PASS  lock, size, placement, structure, design, bench, grid, macros,
         crossings, equiv, coverage, corners, lvs, gatesim, routing, drc,
         rtl, mutants
   FAIL  parasitics   0 of 3 items passed
         fail SS: 64 of 66225 loaded nets have no or partial parasitics (unrouted or open?): _00010_, _05150_, ...
   FAIL  electrical   7 of 14 items passed
         fail pending/port_buffers: nothing fails under the pending row pau:electrical:port_buffers: remove the row
         fail slew/func/SS: 594 pins over; worst _44173_/B 0.505 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.048293 ns, u_crossbar.credit_count[61]$_SDFFE_PP0P_/QN to u_crossbar.bank_parent[365]$_DFF_P_/D; 108 of 26409 endpoints miss
         fail hold/func/FF: -0.037138 ns, scan_in[12] to u_compact.winner_credit[0]$_SDFF_PP0_/SI; 51 of 26405 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 76.172 ps (at most 60), u_core_reset/u_sync.stage_first$_DFF_P_/CLK; 1 of 12451 pins over
   ERROR power, ir
         error run: the parasitics do not fit the layout (instance scan_out\[14\]_buffer:A not found)

The items and their causes:

- **Parasitics, power and IR.** The 64 nets are those of the 32 scan port
  buffers that the scan stage adds (``flow/scan.tcl``). Their instances were
  named after the port, ``scan_out[14]_buffer``, and sign-off's reader of the
  extracted parasitics did not find that name in the layout: the SPEF holds
  the net with all its pins (``*I *119145:A``, name ``scan_out\[14\]_buffer``),
  and the power run stopped on it. The scan stage now names the buffers
  ``scan_out_14_buffer``; the routed base predates that and is to be built
  again.
- **Port buffers.** Every scan port has its buffer, so the first outline's
  pending row is removed.
- **Slew.** 594 pins at the slow corner, 149 at typical and 156 at fast, on
  the outputs of placement's repair buffers with 10 to 76 loads (``net5089``
  from ``place5147``, 76 loads, 33 pins over). Repair at global route read no
  miss with global-route parasitics; the extracted wires are longer.
- **Clock slew.** One clock pin, the first stage of the core reset's
  synchronizer, at 76.2 ps at the typical corner against 60 ps. Its leaf net
  is not yet traced.
- **Setup.** -48.3 ps at the slow corner on 108 endpoints, from the crossbar's
  credit counts to its bank selects, where global route had read +30.0 ps.
- **Hold.** -32.4 to -37.1 ps on 5 to 51 endpoints, led by ``scan_in[12]``
  into a scan input of the compaction unit, one of the paths through a scan
  port buffer whose nets had no parasitics in this run.
- Routing (no marker), DRC and LVS passed, as did the function checks
  (design, bench, equivalence, gate-level simulation, coverage, mutants) and
  the crossing check.

The finish-stage ECO (``flow/hooks/pre_final_report.tcl``, ``PAU_ECO=1``)
repairs slew with ``repair_design`` and then setup and hold with the extracted
parasitics. It has not been run on this layout.

The project's own checks on the routed base (``6_final.odb``, and
``6_final.spef`` for the skew check):

.. code-block:: text

   clock_gating: 12451 flip-flops, 11215 behind a gate, 929 loading every cycle, 307 ungated enable with reason
   clock_gating: PASS, every ungated enable has a reason
   sram_hold_buffers: 8605 hold buffers in the design
   sram_hold_buffers: by cause: 57 at SRAM inputs, 1538 on scan paths, 7010 on functional paths
   slvt_share: PASS, SLVT 9.1 % of 65605 cells
   scan shift: 16 of 16 chains pass
   clock_skew: clk register spread 74.3 ps over 12375 registers, limit 50 ps at the slow corner in func mode
   clock_skew: clk register spread 63.7 ps over 12375 registers, limit 50 ps at the slow corner in func mode   (fast corner)

``make check-skew`` fails at the slow corner: with the routed parasitics the
registers of ``clk`` arrive between 532.9 and 607.3 ps. The tree was balanced
with placement estimates (``flow/clock_balance.tcl``), which had read 56.7 ps
on this placement; the routed clock wires moved the groups apart, with the
compaction unit's gated registers early (533.2 ps) and its ungated ones late
(599.4 ps). The worst launch and capture pair is 59.4 ps apart.

6. Detailed routing of the final revision
=========================================

The final revision's global-route database of section 3 was routed on eight
threads with the same settings, one router at a time. It converged to no
violation in thirteen passes, 3 h 09 min for the stage at 30.5 GB at its peak:

.. table:: Router violations after each pass, final, layer capacities of section 3

   ======  ==========  ========
   Pass    Violations  Time
   ======  ==========  ========
   0       32,312      34 min
   1       7,654       56 min
   2       6,775       41 min
   3       426         22 min
   4       173         5 min
   5       18          4 min
   6       12          5 min
   7       11          3 min
   8       10          2 min
   9       10          3 min
   10      1           2 min
   11      1           1 min
   12      0           6 min
   ======  ==========  ========

The routed final revision has 661,421 um of wire and 866,566 vias.

7. The ECO on the routed databases
==================================

The finish-stage ECO (``flow/hooks/pre_final_report.tcl``) was changed for
the misses of section 5 and tried on the routed base in three dry runs, each
stopped at its detailed routing, before a run of its own (commits a5d883d
and ca3bda9):

- **Scan port buffer names.** A database made before the scan stage named
  its buffers without brackets has them renamed, ``scan_out[14]_buffer`` to
  ``scan_out_14_buffer``; 32 on each routed revision. On a database of the
  current scan stage nothing matches.
- **Clock sinks.** The reset synchronizer's first stage is 95.3 um from its
  leaf buffer ``clkbuf_leaf_83_clk_regs``: the tree's clustering put it with
  the ingress registers in the south-west corner, while it sits beside the
  reset port on the south edge. Its clock pin read 79.2 ps at the slow corner
  with the routed wires, and the next clock pin 56.0 ps. The ECO gives every
  register or clock gate whose clock pin is over 60 ps at the slow corner a
  BUFx4f of its own beside it: one pin on the base, three on the final
  revision (61.5, 87.0 and 76.4 ps).
- **Slew.** The 594 pins of section 5 are on 98 nets. On most of them the
  driver is a BUFx2 or BUFx3 of placement's repair whose own output slew is
  230 to 320 ps, within the limit, and the routed wire takes the loads over
  it; on six, a BUFx10 drives 38 to 75 loads over 50 to 70 um. The first dry
  run's ``repair_design`` found 98 nets and left 123 pins still over with the
  extracted wires, since it judges loads on its own estimate of the wire.
  ``repair_design`` now runs with a 20 % slew margin (404 nets found, 339
  buffers on 383 nets, 53 cells resized on the base), and the loads still over
  on the extracted wires get a buffer at their centre (5 nets on the base, 2
  on the final revision).
- **Setup and hold.** ``repair_timing`` to a 20 ps setup margin, since the
  changed nets are timed on placement estimates until they are routed: on
  the base 62 endpoints, 3 buffers and 19 cells resized, to +21.2 ps on those
  estimates. Hold to a third of the flow's margin: 5 buffers.
- **Global route of the changed nets.** The base ECO changes 5,284 nets
  (882 of them by the repairs and 4,402 on cells beside a changed cell, whose
  wires are removed so that pin access is drawn again). Incremental global
  route of these was still in maze routing after 57 minutes of the second dry
  run, which was stopped. The ECO now routes the whole design globally for
  the guides, in 2 min 5 s without overflow, and detailed routing keeps the
  wires that are left.

.. code-block:: text

   eco: before repair               setup -48.29 ps, hold +3.33 ps, tns -1453.31 ps (flow's slow and fast corners, extracted wires)
   eco: 10 port buffers inserted    (the eight constant lane bits of out_vertex, scan_en, test_mode)
   eco: 1 clock sink buffers inserted
   [INFO RSZ-0034] Found 404 slew violations.
   [INFO RSZ-0038] Inserted 339 buffers in 383 nets.
   eco: 5 slew buffers inserted on 5 nets
   [INFO RSZ-0094] Found 62 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 4402 nets on cells that touch changed cells
   eco: 5284 nets changed, 4921 wires removed
   [INFO GRT-0303] Global routing runtime = 00:02:05

The base ECO's detailed routing (commit a5d883d, eight threads) was stopped
by hand 38 minutes into its first pass, with 31,451 violations at 80 % of the
die:

.. code-block:: text

   Completing 30% with 12922 violations.   elapsed time = 00:12:14
   Completing 60% with 23257 violations.   elapsed time = 00:28:45
   Completing 80% with 31451 violations.   elapsed time = 00:37:28

The router redraws every worker region in its first pass, and with the wires
of 4,921 nets removed across the crossbar's band it met about as many
violations as the detailed routing of the whole design (33,462 after pass 0,
section 4). At that rate the ECO would take about as long as the routing
itself, 2 h 40 min, and it could not end within the session together with
the sign-off runs; one router at a time also held the final revision's ECO,
made up to its detailed routing in the same way, which was stopped as well.
No ECO database exists. The finish stage was then run without the ECO
(``PAU_ECO=0``) on both routed revisions, for section 8; it still renames the
scan port buffers.

A fourth trial on the base, with the committed ECO but without removing the
wires of nets on neighbouring cells, changed 882 nets and removed 519 wires.
Its detailed routing had 7,778 violations at 50 % of its first pass after
17 minutes (against 12,922 at that point with the neighbours' wires removed)
and was stopped there (run ``eco-no-neighbours``). The smaller change roughly
halves the router's first-pass work but still leaves a long route, and the
pin access that the neighbours' rule guards (DRT-1231) was not reached. The
same trial confirms the committed clock-sink rule on the base: one pin,
79.2 ps at the slow corner.

The result decides the next attempt: the repairs move ahead of detailed
routing (section 9), so that the ECO is left with few nets.

8. Sign-off of both routed revisions, without the ECO
=====================================================

``signoff run --record`` on both configurations, on the routed layouts
finished without the ECO (``6_final.odb`` of commit ca3bda9's finish stage,
``PAU_ECO=0``, routed by the flow of commit f913601):

.. code-block:: text

   SIGNOFF FAIL pau (not signed off): 22 passed; failed: power, ir, parasitics; open: slack, clocks, electrical
   SIGNOFF FAIL pau_final (not signed off): 26 passed; failed: slack, clocks, electrical

The base's power, IR and parasitics checks failed only because their pending
rows no longer had anything under them, and the final revision's slack and
clocks checks because it had no pending rows for hold and clock slew; the
rows are now updated (``signoff/pending``).

.. table:: Sign-off of the routed layouts, without the ECO

   ==========================  ========================================  ========================================
   Item                        Base                                      Final
   ==========================  ========================================  ========================================
   Setup, func, SS             -48.3 ps, 108 endpoints, TNS -1.45 ns      -82.9 ps, 338 endpoints, TNS -7.49 ns
   Worst setup path            u_crossbar.credit_count[61] to            u_crossbar.credit_count[21] to
                               u_crossbar.bank_parent[365]               u_crossbar.bank_row[57]
   Hold, FF (func and shift)   -8.6 ps, 47 endpoints, scan_in[5]         -6.0 ps, 6 endpoints, scan_in[10]
   Hold, SS and TT             pass                                      pass
   Slew over 0.32 ns           594 pins SS, 149 TT, 156 FF               343 pins SS, 93 TT, 85 FF
   Clock slew, TT (<= 60 ps)   76.2 ps, reset synchronizer               83.1 ps, u_crossbar.bank_parent[240]
   Parasitics                  0 of 66,225 nets without                  pass
   Power, bench workload, TT   111.0 mW (clock 14.1, macros 82.3)        111.5 mW (clock 14.3, macros 82.3)
   Static IR drop              VDD 1.09 %, VSS 0.92 %                    VDD 0.97 %, VSS 0.90 %
   Routing, DRC, LVS           pass                                      pass
   Frozen outline and pins     not applicable (reference)                pass, 0 changes
   ==========================  ========================================  ========================================

Power and IR drop rest on the SRAM's typical-only view and on sign-off's
3 mW for each SRAM, so both are estimates. With the port buffers' names
fixed, the base's hold miss shrank from -37.1 to -8.6 ps: the earlier figure
was of nets timed without wires. Both hold misses are scan-in paths through
a port buffer. The final revision's setup miss is the base's, larger: the
same crossbar paths, from the credit counts to the bank selects.

The project's own checks on the same layouts:

.. code-block:: text

   base:  clock_gating: 12451 flip-flops, 11215 behind a gate, 929 loading every cycle, 307 ungated enable with reason (PASS)
   final: clock_gating: 12453 flip-flops, 11216 behind a gate, 929 loading every cycle, 308 ungated enable with reason (PASS)
   base:  sram_hold_buffers: by cause: 57 at SRAM inputs, 1538 on scan paths, 7010 on functional paths (8605)
   final: sram_hold_buffers: by cause: 43 at SRAM inputs, 1364 on scan paths, 6733 on functional paths (8140)
   base:  slvt_share: PASS, SLVT 9.1 % of 65605 cells
   final: slvt_share: PASS, SLVT 9.2 % of 70397 cells
   base, final: scan shift: 16 of 16 chains pass
   compare_pins: PASS 914 entries identical (pins and die area)
   base:  clock_skew: clk register spread 74.3 ps (slow), 63.7 ps (fast), limit 50 ps: FAIL
   final: clock_skew: clk register spread 85.7 ps (slow), 79.9 ps (fast), limit 50 ps: FAIL

The final revision's registers of ``clk`` arrive between 513.4 and 599.1 ps
at the slow corner with its extracted wires; its widest launch and capture
pair is 60.7 ps apart, the core reset flip-flop to the ingress lane counters.
The routed final revision is ``pau_final_routed_frozen.png``.

9. The ECO with sign-off's port reference
=========================================

**The router redraws every net.** The fourth trial of section 7 kept the
wires of all but 519 nets, yet its detailed routing reported 7,778
violations at 30 % of its first pass, against 7,787 at the same point of the
routing of the whole design (section 4), and used as much memory (28.8 GB).
The first pass rips up and routes every net of each worker region from the
guides, so the wires that the ECO keeps save nothing, and an ECO costs one
detailed route of the revision. Removing fewer wires does not shorten it.

**Port budgets.** Sign-off's hold misses on the scan-in and req_vertex inputs
(-8.6 ps, section 8) did not show in the ECO's own view (+3.8 and +12.5 ps on
the same two paths). The constraints launch every input of ``clk`` from the
register whose clock arrives nearest the mean (``at_mean_arrival``). Sign-off
chooses it again on the routed tree, ``g_bank[6].u_bank.queue_word[158]`` at
287.2 ps at FF. The flow's SDC keeps the register chosen at clock tree
synthesis, ``u_ingress/pair_older[61]``, which arrives at 307.3 ps on the
routed tree. The ECO now makes sign-off's choice again on its own timing and
moves each port delay by the difference where that makes the check harder,
plus 2 ps (``flow/eco_port_budgets.tcl``). On the base it chose the same
register as sign-off (20.0 ps later at FF), and on the final revision too
(``g_bank[4].u_bank.entry_row[4]``, 5.5 ps). The view before repair then
reads sign-off's misses:

.. table:: The ECO's view before repair against sign-off

   ========  ===========  ===============  ==========  ==============
   Revision  Setup, ECO   Setup, sign-off  Hold, ECO   Hold, sign-off
   ========  ===========  ===============  ==========  ==============
   Base      -48.29 ps    -48.3 ps         -10.61 ps   -8.6 ps
   Final     -82.88 ps    -82.9 ps         -8.00 ps    -6.0 ps
   ========  ===========  ===============  ==========  ==============

**Repair.** Since the route is redrawn anyway, the setup margin went from 20
to 35 ps, hold is repaired in both modes (shift times the scan paths into
the SI pins, which the functional constants leave out), and setup is
repaired again after hold, because the 372 hold buffers on the base's inputs
took the worst setup slack from +35.5 to +9.1 ps. Commit cdc5dba:

.. code-block:: text

   port budgets: clk min at fast: the flow's reference u_ingress/pair_older[61]$_DFF_P_/CLK arrives +20.0 ps from g_bank[6].u_bank.queue_word[158]$_DFFE_PP_/CLK
   [INFO RSZ-0034] Found 404 slew violations.
   [INFO RSZ-0038] Inserted 339 buffers in 383 nets.
   eco: 5 slew buffers inserted on 5 nets
   [INFO RSZ-0094] Found 142 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 372 hold buffers.
   eco: setup after the hold repair
   worst slack max 9.10
   [INFO RSZ-0051] Resized 14 instances: 5 up, 0 up match, 0 down, 9 VT
   eco: after repair, before legalization and routing
   worst slack max 35.07
   worst slack min 10.00
   eco: 1668 nets changed, 936 wires removed

**Routing of the base ECO.** The detailed routing began with fewer
violations than the routing of the whole design (23,165 after the first pass
against 33,462, and 5,510 after the second against 9,247), and then stopped
in its third pass on two scan-enable pins that had no access point:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_bank\[2\].u_bank.sweep_row\[0\]$_SDFFE_PP0P_/SE does not have access point
   [ERROR DRT-1231] Pin g_bank\[5\].u_bank.entry_parent\[2\]$_DFFE_PP_/SE does not have access point
   eco: attempt 1, wire of net7803 removed for g_bank\[2\].u_bank.sweep_row\[0\]$_SDFFE_PP0P_/SE
   eco: attempt 1, wire of net7937 removed for g_bank\[5\].u_bank.entry_parent\[2\]$_DFFE_PP_/SE

The ECO's second attempt starts the router's passes over, and its first
pass again redrew every net (28,671 violations), and after its second pass
it had 11,023, twice the first attempt's 5,510 at that point. It was stopped
there, 3 h 05 min after the routing began, since it could not end together
with the finish stage and a sign-off run before the session closed (run
``eco-cdc5dba``). No ECO database exists.

A dry run of the ECO of commit 397ae4b on the routed base, stopped at its
routing (run ``eco-dry-397ae4b``), changed no cell within 3 um of either pin
in its row or the rows above and below; only the fill cells there were
removed. Since the first pass redraws every net anyway, the ECO now removes
every signal wire before its routing, which then starts as the flow's own
did (commit a87a784). That form was started on the final revision (run
``eco-a87a784``): 70,999 wires removed, global route in 1 min 43 s without
overflow, and a first routing pass like the flow's own (31,024 violations
against 32,312, and 24,168 against 25,041 at 30 % of the second pass). It
was stopped there, 57 min into its routing, so that the session could close
between runs, and met no DRT-1231 until then.

**Output buffers.** The final revision's views of section 8's layout failed
the Liberty check at the fast corner on ``out_valid[0]`` (5.1 ps early),
whose output buffer stands 84 um from its pin (runs/own_checks.rst,
section 5). The ECO now moves every output buffer more than 20 um from its
pin beside it (commit 397ae4b). The final revision's ECO with that step and
the second setup pass, made up to its routing and stopped there (run
``eco-397ae4b``), moved 12 buffers by 20 to 83 um and reached:

.. code-block:: text

   eco: output buffer output1055 of out_valid[0] moved 83.3 um to its pin
   eco: 12 output buffers moved
   [INFO RSZ-0094] Found 429 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 141 hold buffers.
   eco: setup after the hold repair
   worst slack max 14.97
   eco: after repair, before legalization and routing
   worst slack max 35.46
   worst slack min 10.01
   eco: 1190 nets changed, 795 wires removed

**The final revision's ECO routed.** The same ECO was run again on the final
revision from the start (run ``eco-a87a784-2``, eight threads). Its
detailed routing took 2 h 51 min and ended with no violation; it met no
DRT-1231. The flow's own route of the same revision needed three more
passes (1 violation after passes 10 and 11, none after pass 12):

.. table:: Router violations after each pass, the final revision's ECO against its flow route

   =====  ===========  ==========  ==========================
   Pass   ECO          Flow route  ECO pass time, 8 threads
   =====  ===========  ==========  ==========================
   0      31,024       32,312      33 min
   1      7,725        7,654       52 min
   2      6,566        6,775       36 min
   3      474          426         19 min
   4      67           173         5 min
   5-8    12, 7, 5, 5  18, 12,     8 min
                       11, 10
   9      0            10          18 min
   =====  ===========  ==========  ==========================

The stage then stopped in the ECO's hook on ``$::env(FILL_CELLS)``, which
the finish stage erases with the other stages' variables, before anything
after routing had been written, so the routed database was lost. Commit
7402009 passes the fill cells as ``PAU_FILL_CELLS``, writes the routed
database to ``eco/eco_routed.odb`` as soon as routing ends, and moves what
follows routing into ``flow/eco_finish.tcl``, read only then; ``make
eco-resume`` runs that tail again from the routed database. The tail and the
resume ran on the routed final revision without the ECO (fillers removed),
through the final report and GDS, and the tail's router-violation check
failed on a report that held one violation. The finish stage now runs on 14
threads (``FINISH_CORES``), since only one router fits in memory.

**The final revision's ECO, routed and finished.** Commit 7402009 ran the
ECO again on 14 threads (run ``eco-7402009``). Its routing gave the same
violation count after every pass as the eight-thread run above, ended with
none after 2 h 02 min, and the stage wrote its database, SPEF and GDS. A
sign-off run of only the slack and electrical checks on it
(``signoff run signoff/pau_final.toml --only slack,electrical``) read:

.. code-block:: text

   fail setup/func/SS: -0.16869 ns (at least 0), u_crossbar.credit_count[33]$_SDFFE_PP0P_/QN to u_crossbar.bank_parent[342]$_DFF_P_/D; 631 of 26445 endpoints miss, by 51.45 ns in all
   fail hold/func/FF: -0.013846 ns (at least 0), req_parent[18] to u_ingress/g_entry[1].parent[18]$_DFFE_PP_/D; 174 of 26441 endpoints miss, by 0.9372 ns in all
   fail hold/func/SS: -0.003181 ns (at least 0), scan_in[13] to u_compact.winner_credit[4]$_SDFF_PP0_/SI; 1 of 26441 endpoints miss
   fail slew/func/SS: 86 pins over; worst _80253_/A2 0.4923 ns (at most 0.32)

Slew improved (86 pins at SS against 343), but setup is twice as bad as on
the layout without the ECO (-168.7 ps on 631 endpoints against -82.9 ps on
338) and hold at FF worse (-13.8 ps on 174 endpoints against -6.0 ps). The
ECO repairs on the wires of the flow's route and then routes every net
again, and the new route is not the one that it repaired on: the ECO's own
view after routing, with the old extraction for unchanged nets, read
-68.4 ps. The ECO in this form does not converge, and the layout without the
ECO stays the best one of the final revision. Its products are kept apart
from the flow's results.

Only the worst setup path was read. Of its 1,077 ps, 311 ps is one AO33x2
(``_80651_``) driving 1 fF: its input A3 sees a slew of 492 ps, the worst
slew pin of the layout, at the end of the net of ``place6071`` (a BUFx5 with
13 loads and 48 fF, 48 ps of slew at its own pin). The ECO's new route thus
drew that net long and resistive, and the same net shape gives the second
slew pin (``_80253_/A2``). That net, ``net6013``, has 42.5 fF of wire in
the ECO layout's SPEF against 27.8 fF in the layout without the ECO (the
finish stage's extraction of each). Whether the other 630 endpoints have the
same cause was not read.

10. The threshold-voltage ECO
============================

**Why.** The kit's RVT, LVT and SLVT twins of a cell have the same abstract:
the three LEF files were compared cell by cell, and all 212 cells differ only
in the name of the threshold-voltage layer. A cell can therefore take another
twin on the routed database without moving; every wire stays as routed, and
the extracted parasitics stay those of the layout. The ECO of section 9 could
not converge because its routing redrew the wires that it had repaired on;
this one draws no wire at all. The specification allows up to 25 % SLVT
cells, and the routed layouts had 9.1 and 9.2 %.

**How** (``flow/eco_vt.tcl``, ``PAU_ECO=vt``, commit a629b1e; targets in
``flow/config.mk``, commit 2bc17f7). The finish stage extracts the routed
database and times it at the flow's slow and fast corners, with the ports
moved to sign-off's reference register as in section 9. Then:

1. every cell on a path under the setup target (+5 ps) takes its SLVT twin,
   until no path gains; then clock cells of the launch register (a faster
   twin) or of the capture register (a slower one), up to six nearest the
   register, each kept only if the worst setup slack gains 0.5 ps and the
   worst hold slack stays at or above the lower of the hold target (+3 ps)
   and its value before;
2. the driver of every pin over the slew limit takes its SLVT twin;
3. the driver of every clock pin over 60 ps at the slow corner takes its SLVT
   twin;
4. hold, in the functional and then the shift constants: cells on a path
   under the hold target take a slower twin one step at a time, and in the
   functional constants the capture register's clock cells a faster one,
   each kept only if that endpoint's hold slack improves and setup stays at
   the target (or at its value after step 1, if lower). Changes of the shift
   pass that cost functional setup or hold are undone, latest first.

The stage then writes the database, the netlist, the SPEF and the GDS as it
does without an ECO, and ``eco/vt_changes.txt`` lists every change.

**The final revision** (run ``vt-final-a629b1e``, on the route of section 8,
a development state of the script whose steps 1 to 3 and functional hold
pass are those committed; its shift pass found no endpoint under the target,
so the committed script changes nothing more on this layout):

.. code-block:: text

   eco_vt: before: setup -82.88 ps, hold -8.00 ps, tns -7489.49 ps, 343 slew pins, 0 cells changed, 6506 of 70389 cells SLVT (9.2 %)
   eco_vt: setup pass 1: 338 endpoints under the target, 896 cells to SLVT
   eco_vt: after setup, data paths: setup -16.78 ps, hold -7.94 ps, tns -20.29 ps, 344 slew pins, 934 cells changed, 7440 of 70389 cells SLVT (10.6 %)
   eco_vt: clock cell clkbuf_1_1__f__47274_ faster: setup -16.78 to -13.32 ps, hold -7.94 to -7.94 ps
   eco_vt: clock cell clkbuf_0__47274_ faster: setup -13.32 to -12.28 ps, hold -7.94 to -7.94 ps
   eco_vt: clock cell delaybuf_135_clk faster: setup -12.28 to -7.59 ps, hold -7.94 to -7.94 ps
   eco_vt: clock cell delaybuf_136_clk faster: setup -7.59 to -1.61 ps, hold -7.94 to -7.94 ps
   eco_vt: clock cell clkbuf_leaf_9_clk_regs slower: setup -1.61 to 1.11 ps, hold -7.94 to -7.94 ps
   eco_vt: slew pass 1: 51 drivers to SLVT
   eco_vt: after slew: setup 1.11 ps, hold -7.94 ps, tns 0.00 ps, 148 slew pins, 1003 cells changed, 7495 of 70389 cells SLVT (10.6 %)
   eco_vt: hold func pass 1: 10 endpoints under the target, 12 cells slower
   eco_vt: after: setup 1.11 ps, hold 0.15 ps, tns 0.00 ps, 148 slew pins, 1018 cells changed, 7500 of 70389 cells SLVT (10.7 %)

The worst path of section 8 (``credit_count[21]`` to ``bank_row[57]``)
launches behind a clock gate and two more buffers at 578.5 ps and is
captured on the register tree at 479.8 ps, so 98.7 ps of skew stand against
it; its data cells were already mostly SLVT. The two clock cells of the
gate's subtree and two delay buffers above the gate took SLVT twins, and the
capture leaf an RVT one. Sign-off's slack, electrical and clocks checks alone
on that layout (``signoff run signoff/pau_final.toml --only
slack,electrical,clocks``) read setup +1.1 ps and hold +0.8 ps, so the two
pending rows of slack had nothing under them; 148 slew pins at SS (82 at
TT, 85 at FF), worst 394.9 ps; and the clock pin of
``u_crossbar.bank_parent[240]`` at 82.3 ps at TT. The remaining slew pins are
on 16 nets of 55 to 112 um of half-perimeter, whose drivers are already
SLVT: a BUFx10 with 36 loads reads 29 ps at its own pin and 369 ps at its far
loads, so the wire, not the driver, makes the slew. Neither those nets nor
the far clock pin can be mended without a buffer, and a buffer needs a
route.

**The base revision** (run ``vt-base-bb26bac``, the script of commit bb26bac
on the route of section 8; the script of commit 2bc17f7 gave the same
figures):

.. code-block:: text

   eco_vt: before: setup -48.29 ps, hold -10.61 ps, tns -1453.31 ps, 604 slew pins, 0 cells changed, 5980 of 65597 cells SLVT (9.1 %)
   eco_vt: setup pass 1: 108 endpoints under the target, 303 cells to SLVT
   eco_vt: after setup: setup 0.47 ps, hold -10.63 ps, tns 0.00 ps, 597 slew pins, 319 cells changed, 6299 of 65597 cells SLVT (9.6 %)
   eco_vt: slew pass 1: 84 drivers to SLVT
   eco_vt: after slew: setup 0.47 ps, hold -10.61 ps, tns 0.00 ps, 276 slew pins, 403 cells changed, 6383 of 65597 cells SLVT (9.7 %)
   eco_vt: hold func pass 1: 81 endpoints under the target, 95 cells slower
   eco_vt: hold func pass 2: 5 endpoints under the target, 0 cells slower
   eco_vt: after: setup 0.47 ps, hold -6.92 ps, tns 0.00 ps, 276 slew pins, 493 cells changed, 6390 of 65597 cells SLVT (9.7 %)

Sign-off's slack and electrical checks on it read setup met (the pending
row had nothing under it), hold -3.8 ps at FF on two endpoints in both
modes, ``scan_in[5]`` to ``u_crossbar.bank_parent[72]/SI``, and 254 slew pins
at SS (131 at TT, 134 at FF), worst 506.8 ps. The hold path's data cells are
all RVT already (two hold buffers, the port buffer and one more hold buffer),
and the capture register's clock cells could not be made faster without
costing the bank selects' setup. Sign-off chose its port reference on the
tree as the ECO left it, ``u_ingress/g_entry[7].parent[0]`` at 288.4 ps at FF,
while the ECO had measured its budgets before changing clock cells; the ECO
read -6.9 ps, less its 2 ps tolerance. A first run of the script, whose shift
pass also tried clock cells, took functional setup to -18.2 ps and hold to
-2.9 ps through clock cells high in the tree, and was stopped; the shift pass
now leaves clock cells alone and undoes what costs functional timing.

The own checks on the base revision's ECO layout: SLVT 9.7 % of 65,605
cells, clock gating pass, hold buffers 8,605 (57 at SRAM inputs), clock
spread 74.3 ps at the slow corner (unchanged), and the scan shift passes all
16 chains once the check knows the clock gate's SLVT twin: the first run
failed to compile the netlist (no model of ``ICGx1_ASAP7_75t_SL``) and traced
chain 7 as undriven, so the check now copies its clock gate models under the
LVT and SLVT names.

11. The final revision routed a second time
==========================================

The threshold-voltage ECO leaves the wires as they are, so the slew pins
and the far clock pins of section 10 had to be answered before detailed
routing. The global route stage gained a hook of its own
(``flow/hooks/grt_stage.tcl``, commit 2bc17f7), read before the stage's
repair:

- **Slew margin.** The stage's ``repair_design`` counts a pin as over the
  limit from 30 % under it, and a capacitance from 20 % under it; the stages
  before keep the platform's margins, so that their results stay as built.
- **Far clock sinks.** A flip-flop more than 70 um from its clock driver
  gets a BUFx4f of its own beside it. On the placed revisions that picks
  exactly the three clock pins that read 60 to 86 ps at the slow corner on
  the routed layouts (the base's reset synchronizer at 94 um, the final
  revision's ``bank_parent[240]`` at 74 um and ``winner_credit[15]`` at
  96 um); the next flip-flops, at 66 um and less, read under 60 ps there. A
  first trial at 45 um picked 43 flip-flops on the base, most of them
  behind gated subtrees whose routed clock pins were within the limit, and
  four bank clock gates, and was stopped.
- **Port reference.** The stage's repair times the ports from the register
  that sign-off would choose on the stage's tree (``eco_port_budgets.tcl``),
  and the post-route hook puts the flow's values back before the SDC is
  written.
- **Resistance-aware layers.** ``ENABLE_RESISTANCE_AWARE`` makes global
  route weigh resistance when it assigns layers.

The stage was run on the final revision's clock tree database in a folder
of its own (run ``grt-2bc17f7``, four threads, 30 min 20 s), and on the
base's as well (41 min 27 s), which has not yet been routed:

.. table:: Global route stage, second form, against the first (section 1 runs)

   ==============================  ==================  ==================  ==================
   Figure                          Final, first form   Final, grt-2bc17f7  Base, grt-2bc17f7
   ==============================  ==================  ==================  ==================
   Wire length                     811,286 um          801,419 um          808,616 um
   M6 and M7 use                   26.0 %, 4.7 %       27.5 %, 6.5 %       .
   Slew violations found           119                 339 (30 % margin)   508 (30 % margin)
   Repair buffers, nets            .                   619 on 299          959 on 457
   Setup after repair              +30.3 ps            +30.6 ps            +31.4 ps
   Hold buffers                    .                   283                 301
   Clock sink buffers              .                   2                   1
   ==============================  ==================  ==================  ==================

The final revision was then routed from that global route on 14 threads
(run ``route-2bc17f7``): no violation after 1 h 55 min, 33.8 GB at most.

.. table:: Router violations after each pass, the final revision's second route against its first

   =====  ============  ==============  ==========
   Pass   Second route  First route     Pass time
   =====  ============  ==============  ==========
   0      32,183        32,312          22 min
   1      8,245         7,654           35 min
   2      7,762         6,775           20 min
   3      566           426             14 min
   4      67            173             5 min
   5, 6   12, 12        18, 12          8 min
   7      0             11              7 min
   =====  ============  ==============  ==========

It was finished with the threshold-voltage ECO of commit bb26bac (which
measures the port budgets again before each hold round):

.. code-block:: text

   eco_vt: before: setup -68.70 ps, hold -19.63 ps, tns -5034.61 ps, 0 slew pins, 0 cells changed, 6442 of 69954 cells SLVT (9.2 %)
   eco_vt: setup pass 1: 268 endpoints under the target, 774 cells to SLVT
   eco_vt: after setup: setup 1.73 ps, hold -19.59 ps, tns 0.00 ps, 0 slew pins, 778 cells changed, 7220 of 69954 cells SLVT (10.3 %)
   eco_vt: 0 clock drivers to SLVT
   port budgets: clk min at fast: the flow's reference u_crossbar.bank_parent[221]$_DFF_P_/CLK arrives +15.3 ps from g_bank[10].u_bank.queue_word[104]$_DFFE_PP_/CLK
   eco_vt: hold func pass 1: 190 endpoints under the target, 104 cells slower
   eco_vt: hold round 2, ports measured again: setup 2.78 ps, hold -4.40 ps, tns 0.00 ps, 0 slew pins, 877 cells changed, 7236 of 69954 cells SLVT (10.3 %)
   eco_vt: hold func pass 2: 4 endpoints under the target, 0 cells slower
   eco_vt: after: setup 2.78 ps, hold -4.40 ps, tns 0.00 ps, 0 slew pins, 878 cells changed, 7236 of 69954 cells SLVT (10.3 %)

With the margin in global route's repair, no pin of the second route is over
the slew limit in the ECO's view, and no clock pin is over 60 ps at the slow
corner. Setup before the ECO read -68.7 ps (against -82.9 ps on the first
route) and +2.8 ps after it. Hold at the input ports came out worse than on
the first route: sign-off's reference register now arrives 15.3 ps earlier
at FF than the flow's, against 5.5 ps on the first route, since the global
route stage had measured the difference on its placement estimates of the
tree (4.4 ps). The ECO's hold step made up most of it, with 104 cells slower
and clock cells of the ingress groups faster.

**Sign-off.** ``signoff run signoff/pau_final.toml --record`` on that
layout first failed only on the pending hold row, which had nothing under
it: hold read +4.0 ps, 8.4 ps better than the ECO's own view, whose ports
carry a 2 ps tolerance and whose reference register differs from the one
that sign-off chose on the final tree. With the row removed, the run read:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   figures: ... cell_area_um2=10775 wire_length_um=6.5537e+05 power_mw=111.43 period_ns=1.111 setup_slack_ns=0.002777 hold_slack_ns=0.004014 ...
   SIGNOFF PASS pau_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +2.8 ps (``u_ingress/g_entry[8].g_copy[1].bank[1]`` to
``u_crossbar.bank_parent[72]``), hold +4.0 ps, worst slew 314.8 ps at SS
against 320 ps, worst clock pin 26.1 ps at TT, IR drop VDD 0.97 % and VSS
0.90 %, power 111.4 mW, routing, DRC, LVS and the frozen pins and outline
pass. The layout is ``pau_final_routed_second.png``.

The own checks on it: SLVT 10.3 % of 69,962 cells, clock gating pass, hold
buffers 7,400 (43 at SRAM inputs), the scan shift passes all 16 chains, the
pins and outline equal the base's (914 entries), and the clock spread is
78.7 ps at the slow corner (aim about 50 ps). The hand-off views read back in
5 of 6 steps: the fast Liberty view's ``out_valid[0]`` arc is 5.2 ps early
against the check's 5 ps, since its output buffer still stands far from its
pin; the routing ECO's step that moves such buffers is not part of the
global route stage.

12. Open
========

- **The final revision is signed off** (section 11): its second route,
  finished with the threshold-voltage ECO, passes every check of
  ``signoff run signoff/pau_final.toml``.
- **The base revision is not.** Its first route with the ECO (section 10)
  misses hold by 3.8 ps on two scan-in endpoints, has 254 slew pins at SS and
  one clock pin at 75.7 ps at TT. The global route stage of section 11 has
  been run on it (``grt-2bc17f7``, in a folder of its own); its detailed
  route (about 2 h on 14 threads, 34 GB, one router at a time), the finish
  stage with the ECO (about 20 to 60 min, mostly the ECO's hold trials) and
  the sign-off run (about 25 min) did not fit in the session after the final
  revision's.
- **Next attempt on the base.** Route it from ``grt-2bc17f7`` and finish it
  with the ECO, as the final revision was. The global route stage measures
  the port reference on placement estimates of the tree (4.4 ps on the final
  revision, against 15.3 ps on its routed tree), so the hold repair at the
  finish stage carries most of the input ports' hold; it did on the final
  revision (-19.6 to +4.0 ps at sign-off).
- **A units defect in the threshold-voltage ECO.** ``flow/eco_vt.tcl``
  passes its setup and hold targets to ``find_timing_paths -slack_max`` in
  seconds and compares pins' ``slack_min`` scaled by 1e12, while both are in
  the libraries' unit, ps (found when ``make port-slack`` read the same
  property in ps). So the ECO worked to 0 ps, not to its +5 ps setup and
  +3 ps hold targets, and its hold step left an endpoint as soon as its
  slack was positive; that is why the layouts end at +0.5 to +2.8 ps of setup
  in its view. The signed-off final layout was made with that script, so it
  is kept as it is in the commit that rebuilds that layout; the fix goes in
  with the base revision's next route.
- **Output buffers.** The global route stage does not move an output
  buffer that stands far from its pin, so the final revision's fast Liberty
  view is 5.2 ps early on ``out_valid[0]`` against the view check's 5 ps.
  Moving it belongs ahead of detailed routing, in the same hook.
- **Clock skew** on the routed layouts misses the aim of about 50 ps (74.3 ps
  base, 78.7 ps final, slow corner). The tree is balanced on placement
  estimates, and the routed clock wires move the groups apart.
- **Hold buffers:** 8,605 (base) and 7,400 (final) against the aim of 2,500,
  for the cause given in ``clock_gating.rst``, section 3.
- **Time.** Each detailed route takes about 2 h on 14 threads (1 h 55 min
  for the final revision's second route) and holds up to 34 GB, so only one
  runs at a time on this machine; a clean ``make signoff`` of both revisions
  takes about six hours.
- The final drop's record (``final_drop.rst``) still compares the layouts of
  section 8, and release 1.0 waits for the base revision's sign-off.
