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

6. Open
=======

- The final revision is at global route (section 3 settings) and is not
  routed. One router takes about 30 GB, so the two revisions route one after
  the other, about 2 h 40 min each.
- The base is to be built again with the renamed scan port buffers, and the
  ECO run on it, for the parasitics, power, IR, clock slew, slew, setup and hold items.
- Clock skew on the routed base misses the aim of about 50 ps (74.3 ps).
- Hold buffers: 8,605 on the routed base against the aim of 2,500, for the
  cause given in ``clock_gating.rst``, section 3.
