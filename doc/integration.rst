.. ---------------------------------------------------------------------------
.. integration.rst  Notes for the chip team
.. ---------------------------------------------------------------------------

================================
Chudleigh-PAU integration notes
================================

1. Block
========

Chudleigh-PAU is the parent-array update unit of one slice. The chip carries 32
of them, and each owns a window of 8,192 vertices set by its VERTEX_BASE
register. The edge-fetch unit sits to the west and sends update requests on
eight ingress lanes. The next-frontier queue writer sits to the east and takes
winners on four egress lanes. Software controls the block through an APB3 slave
on its own clock. The ports, registers and their behaviour are specified in the
Chudleigh-PAU interface specification, and the design in the Chudleigh-PAU
design plan.

2. Interfaces and timing
========================

Every budget counts from the mean arrival of the block's clock at its port
registers. The block's Liberty view includes its own clock insertion delay, so
the chip's clock tree is balanced against that view. The budgets that the chip
side must meet in the functional mode are given in the following table.

.. table:: Interface budgets

   ===========  ================================================  =====  ==============================================
   Interface    Ports                                             Edge   Budget for the chip side
   ===========  ================================================  =====  ==============================================
   Ingress      ``req_valid``, ``req_vertex``, ``req_parent``     west   at the pins at most 445 ps after the edge
   Ingress      ``req_ready``                                     west   555 ps from the pins to the capture edge
   Egress       ``out_valid``, ``out_vertex``, ``out_parent``     east   500 ps from the pins to the capture edge
   Egress       ``out_ready``                                     east   at the pins at most 555 ps after the edge
   APB          ``psel``, ``penable``, ``pwrite``, ``paddr``,     south  at the pins at most 5 ns after the edge
                ``pwdata``
   APB          ``prdata``, ``pready``, ``pslverr``               south  5 ns from the pins to the capture edge
   Test         ``scan_in``, ``scan_out``, ``scan_en``,           south  half of the 10 ns shift period
                ``test_mode``
   ===========  ================================================  =====  ==============================================

The minimum input delay is 0 on every input. Ports are driven and loaded as by
a BUFx2 with 4 fF. Both ready outputs and ``out_valid`` come from flip-flops,
and no combinational path runs from an input port to an output port. The
winners of vertex ``v`` always leave on lane ``v mod 4``, and the order between
lanes is free, so the east side may take each lane on its own. An uncontended
winner transfers at egress 9 cycles after its request, and every lane can
transfer in every cycle.

3. Clocks and resets
====================

The block has two clocks and two resets, listed in the following table.

.. table:: Clocks and resets

   ===========  ==========================================================================
   Pin          Requirement
   ===========  ==========================================================================
   ``clk``      900 MHz core clock. Must run whenever ``pclk`` runs.
   ``pclk``     100 MHz APB clock, asynchronous to ``clk``.
   ``rst_n``    Asynchronous, active low, at least 4 ``clk`` cycles.
   ``presetn``  Asynchronous, active low, at least 4 ``pclk`` cycles with ``clk`` running.
   ===========  ==========================================================================

Both resets are synchronized inside the block. They may be asserted together or
in either order, and a reset of one domain leaves the other running. Both must
be applied at power-up, because the core side of the APB handshake has no reset
of its own and settles from the bridge's. An APB reset alone leaves the core,
the registers and the parent array as they are. In the functional mode
``scan_en`` and ``test_mode`` must be tied to 0. In scan shift both are 1 and
both clocks run at 100 MHz. The 16 chains (15 on ``clk``, one on ``pclk``) run
from ``scan_in[i]`` to ``scan_out[i]`` and invert at every stage.

4. Start-up
===========

After power-up the block is brought into use in this order:

1. Start ``clk`` and ``pclk``.
2. Hold ``rst_n`` and ``presetn`` low for their minimum lengths, then release
   them. ``req_ready`` stays 0.
3. Write VERTEX_BASE with the slice's window, and wait until STATUS.BUSY is 0.
4. In the final revision, write CONFIG.MIN_MODE, and wait until STATUS.BUSY
   is 0.
5. Write CTRL.CLEAR, and wait until STATUS.BUSY is 0 and
   STATUS.ARRAY_VALID is 1. This takes about 256 ``clk`` cycles plus the APB
   accesses.
6. Ingress opens, and updates can be sent.

A command, CONFIG write or VERTEX_BASE write made while STATUS.BUSY is 1 ends
with PSLVERR and is not remembered, so software waits for BUSY to fall between
them.

5. Array validity
=================

After every core reset, including one in the middle of a search, the contents
of the parent array are undefined. STATUS.ARRAY_VALID is then 0, ``req_ready``
stays 0 and DRAIN is refused until a CLEAR has completed. Requests offered
meanwhile wait at the ports. A search that was running when the core was reset
must be restarted from its CLEAR. An APB reset alone does not affect the array.

6. A search from software
=========================

A search runs as follows:

1. Write VERTEX_BASE if the window has changed, then CLEAR and COUNT_CLEAR.
2. Send the updates through the edge-fetch unit. The root is marked like any
   other vertex, by an update that ingress accepts. Winners leave east as they
   are applied.
3. At the end of a level, write VERTEX_BASE with its current value. STATUS.BUSY
   stays 1, and ingress stays closed, until every accepted update has been
   applied and every winner has left the egress ports. Once BUSY falls the
   counters are exact.
4. After the search, write CTRL.DRAIN. The 8,192 words leave east in ascending
   vertex order, four a cycle, unvisited words as all ones. The east side tells
   them from winners by this sequence, because no winner is in flight during a
   DRAIN.
5. Read UPDATE_COUNT, WINNER_COUNT and MERGE_COUNT, and check
   STATUS.WINDOW_MISS and STATUS.PARENT_ONES for dropped requests. Each sticky
   bit is cleared by writing 1.

In atomic-min mode the same sequence serves connected-components labelling. A
vertex's winners then leave in the order applied, with strictly decreasing
labels.

7. Outline and pins
===================

The outline is a rectangle, wider east-west than north-south. It was fixed at
RTL freeze, and the outline, the pin positions and the pin order never change
after that. Both revisions use the same outline and pins. The figures are given
in the following table.

.. table:: Outline and pins

   ============  ======================  ===================================================
   Item          Figure                  Remark
   ============  ======================  ===================================================
   Core          264.762 x 154.440 um    51.5% starting utilization of the base revision
   Outline       269.082 x 158.760 um    42,720 um2, core plus 2.16 um on every side
   West edge     528 pins on M4          ingress lanes 0 to 7, north to south
   East edge     264 pins on M4          egress lanes 0 to 3, north to south
   South edge    119 pins on M5          clocks, resets, APB and scan
   North edge    no pins
   Supply pins   M8 and M9 straps        VDD and VSS across the whole block
   ============  ======================  ===================================================

The clock, reset and APB pins stand together in one channel mouth near the
middle of the south edge, with ``rst_n`` and ``clk`` at its west end. The scan
inputs stand at the south-west corner and the scan outputs at the south-east
corner. The exact pin order and positions are given in the Chudleigh-PAU design
plan, section 6.4. Signals
use M1 to M7 inside the block, and the chip routes no signal over it. The
block's static drop is held to 3% on each rail below its supply pins. The
chip's drop above those pins adds to it, so the chip's own drop budget must
leave room for these 3%.

8. Hand-off views
=================

``make views`` builds the hand-off views of both revisions from the routed
databases, into ``build/views/pau`` (base) and ``build/views/pau_final``
(final). The views are listed in the following table.

.. table:: Hand-off views

   ========  ======================================  ==============================================
   View      File                                    Content
   ========  ======================================  ==============================================
   GDS       ``pau.gds``                             Layout, with the kit's cells and SRAMs merged
   LEF       ``pau.lef``                             Abstract, pins, M1 to M7 obstructed
   DEF       ``pau.def``                             Placed and routed layout
   Liberty   ``pau_slow.lib``, ``pau_fast.lib``      Timing model at each corner, one corner a run
   Netlist   ``pau.v``                               Final netlist with scan, SRAMs as instances
   SPEF      ``pau.spef``                            Extracted parasitics
   SDC       ``pau_func.sdc``, ``pau_shift.sdc``     Constraints of the two modes
   ========  ======================================  ==============================================

The timing models are written without the SDC's port driver, so that a top
does not count it twice.

The SRAM's Liberty view is typical only and is derated by 10% at the other
corners, so every figure that passes through a macro rests on that estimate.

9. Status
=========

Neither revision is signed off. Both are routed to GDS in the frozen outline
with identical pins, and both have been through ``signoff run``. The figures,
the failing items and the open work are listed in the README and in the run
record "Detailed routing, ECO and first sign-off", and every failing item
stands in ``signoff/pending`` with its figure. The final revision also awaits
the graph-software customer's approval of its tie rule.
