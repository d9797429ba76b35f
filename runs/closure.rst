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
