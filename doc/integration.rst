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

The block is built flat in ASAP7 for 900 MHz at the slow corner. Both
revisions (section 2) use one outline, one pin list and one clock structure.
Every register group that shares a load enable is clock-gated, and the
registers of ``clk`` are balanced on one tree.

Each figure in these notes names the run that made it. Both revisions are
signed off (``signoff run`` gives SIGNOFF PASS) on the layouts that sign-off
recorded:

- base: run route3-base-741fa9f, the base revision's third route, from a
  global route stage that splits every net of more than 32 loads, repairs
  slew with a 45 % margin and moves each output buffer more than 20 um from
  its pin beside it (record "Closure", section 17): setup +5.4 ps, hold
  +3.9 ps;
- final: run skew-final-49771e8, the final revision's second route (run
  route-2bc17f7) (record "Closure", section 16): setup +9.5 ps, hold
  +1.8 ps.

Both were finished with the threshold-voltage ECO and its register spread
step, which give cells another threshold-voltage twin, so no cell moves and
no wire changes in the ECO. Both have the same pins and outline (``make
check-pins``). The port slack, clock, drop and view figures of these notes
were made on these layouts.

2. Revisions
============

The block is delivered in two revisions. The base revision applies the
first-winner compare-and-set only. The final revision adds the atomic-min mode
for connected-components labelling and awaits the graph-software customer's
approval of its tie rule. The differences are listed in the following table.

.. table:: Revisions

   ===========================  =============================  =============================
   Item                         Base                           Final
   ===========================  =============================  =============================
   Winner rule                  first update to an unvisited   as base, or atomic-min when
                                word                           CONFIG.MIN_MODE is 1
   ID.REVISION                  0                              1
   CONFIG (0x008)               unmapped, ends with PSLVERR    read and write
   Views                        ``build/views/pau``            ``build/views/pau_final``
   Sign-off configuration       ``signoff/pau.toml``           ``signoff/pau_final.toml``
   Cells after global route     65,590                         70,332
   Starting utilization         51.50%                         52.94%
   Flip-flops on ``clk``        12,375                         12,377
   ===========================  =============================  =============================

The outline, pin positions, pin order, macro placement, power grid, SDC and
port budgets are the same in both, and the final revision's sign-off holds its
pins and outline to the base layout. A chip floorplan therefore takes either
revision without change. The netlist, parasitics, timing views and GDS differ,
so a change of revision needs the top to be timed again with the new views.
Software can tell the revisions apart by ID.REVISION. The cell counts are
from the trial global route of the frozen outline (run record "Gated netlist,
balanced tree and outline", section 6), the utilizations from ``make
check-utilization`` and the flip-flop counts from ``make check-skew`` on the
global-route databases.

3. Interfaces and timing
========================

3.1 Budgets
-----------

Every budget counts from the mean arrival of the block's clock at its
registers (SRAMs and clock gates left out). The block's Liberty views include
its own clock insertion delay, so the chip's clock tree is balanced against
those views. The budgets that the chip side must meet in the functional mode
are given in the following table.

.. table:: Port budgets, functional mode

   =====================================  =====  =====  ============================================
   Ports                                  Edge   Clock  Budget for the chip side
   =====================================  =====  =====  ============================================
   ``req_valid``, ``req_vertex``,         west   clk    at the pins at most 445 ps after the edge
   ``req_parent``
   ``req_ready``                          west   clk    555 ps from the pins to the capture edge
   ``out_valid``, ``out_vertex``,         east   clk    500 ps from the pins to the capture edge
   ``out_parent``
   ``out_ready``                          east   clk    at the pins at most 555 ps after the edge
   ``psel``, ``penable``, ``pwrite``,     south  pclk   at the pins at most 5 ns after the edge
   ``paddr``, ``pwdata``
   ``prdata``, ``pready``, ``pslverr``    south  pclk   5 ns from the pins to the capture edge
   ``scan_in[14:0]``, ``scan_out[14:0]``  south  clk    half the period (555.5 ps)
   ``scan_in[15]``, ``scan_out[15]``      south  pclk   half the period (5 ns)
   ``rst_n``, ``scan_en``, ``test_mode``  south  clk    at the pins at most 555.5 ps after the edge
   ``presetn``                            south  pclk   at the pins at most 5 ns after the edge
   =====================================  =====  =====  ============================================

In the shift mode every port's budget is half the 10 ns period on its clock.
``rst_n`` and ``presetn`` are asynchronous, so their budget bounds only the
route to the first synchronizer stage, and no hold check applies to them.
``scan_en`` and ``test_mode`` are held constant in both modes (section 9), so
no path from them is timed. The minimum input delay is 0 on every input, and
ports are driven and loaded as by a BUFx2 with 4 fF. Both ready outputs and
``out_valid`` come from flip-flops, and no combinational path runs from an
input port to an output port. The winners of vertex ``v`` always leave on lane
``v mod 4``, and the order between lanes is free. An uncontended winner transfers at egress 9 cycles after
its request, and every lane can transfer in every cycle.

3.2 Budgets as met on the recorded layouts
------------------------------------------

The slack of each port group against its budget was measured by ``make
port-slack`` (``scripts/port_slack.tcl``) on the recorded layouts, one mode
and corner a session, with the mode's SDC, propagated clocks and the flow's
extracted parasitics; the SDC chooses each clock's reference register on the
tree of the session, as sign-off does. Setup slack is the time that the block
leaves beyond the budget, and hold slack the margin left when inputs change
at the edge and outputs are captured at it (minimum delay 0). The figures do
not include the typical corner. The functional mode of the base revision is
given in the following table, in ps.

.. table:: Port slack, functional mode, base revision (run route3-base-741fa9f)

   =======================  ======  ========  ========  =======  =======
   Ports                    Budget  Setup SS  Setup FF  Hold SS  Hold FF
   =======================  ======  ========  ========  =======  =======
   Ingress inputs           445     79.0      344.6     51.0     10.7
   ``req_ready``            555     331.6     422.4     110.7    58.1
   Egress outputs           500     183.1     356.7     76.5     34.8
   ``out_ready``            555     111.2     307.5     38.5     9.2
   APB inputs               5,000   4,678.3   4,822.6   54.0     17.1
   APB outputs              5,000   4,824.9   4,893.0   87.0     40.3
   ``scan_in[14:0]``        555.5   225.5     381.4     34.7     9.5
   ``scan_out[14:0]``       555.5   249.5     379.9     107.0    51.6
   ``scan_in[15]``          5,000   4,831.1   4,903.4   33.1     7.3
   ``scan_out[15]``         5,000   4,729.6   4,842.3   200.5    104.8
   =======================  ======  ========  ========  =======  =======

The functional mode of the final revision is given in the following table, in
ps.

.. table:: Port slack, functional mode, final revision (run skew-final-49771e8)

   =======================  ======  ========  ========  =======  =======
   Ports                    Budget  Setup SS  Setup FF  Hold SS  Hold FF
   =======================  ======  ========  ========  =======  =======
   Ingress inputs           445     57.4      331.5     55.1     1.8
   ``req_ready``            555     312.9     396.5     118.5    69.2
   Egress outputs           500     166.1     343.5     76.5     36.6
   ``out_ready``            555     105.8     311.5     55.2     12.0
   APB inputs               5,000   4,658.8   4,807.5   53.8     17.7
   APB outputs              5,000   4,819.5   4,893.4   87.2     40.3
   ``scan_in[14:0]``        555.5   203.1     375.7     20.3     4.6
   ``scan_out[14:0]``       555.5   302.8     409.8     104.6    51.7
   ``scan_in[15]``          5,000   4,826.7   4,900.6   35.4     9.6
   ``scan_out[15]``         5,000   4,753.1   4,856.4   177.7    92.0
   =======================  ======  ========  ========  =======  =======

Every figure is positive. The worst, hold at FF on the base's
``scan_in[15]`` (+7.3 ps) and on the final revision's ingress inputs
(+1.8 ps), lie near the sign-off runs' worst hold (+3.9 ps and +1.8 ps),
which sign-off reads on its own extraction. The scan ports in the shift mode are given in
the following table. They were timed with the ``scan_en`` case removed,
because OpenSTA stops the clock at every gate whose test enable is held at 1.

.. table:: Scan port slack, shift mode, recorded layouts

   ========  ====================  ======  ========  ========  =======  =======
   Revision  Ports                 Budget  Setup SS  Setup FF  Hold SS  Hold FF
   ========  ====================  ======  ========  ========  =======  =======
   Base      ``scan_in[14:0]``     5,000   4,658.6   4,815.4   51.0     22.3
   Base      ``scan_out[14:0]``    5,000   4,705.4   4,834.9   90.7     38.9
   Base      ``scan_in[15]``       5,000   4,831.1   4,898.9   39.7     14.2
   Base      ``scan_out[15]``      5,000   4,729.6   4,846.8   193.8    97.9
   Final     ``scan_in[14:0]``     5,000   4,637.5   4,807.8   35.1     19.6
   Final     ``scan_out[14:0]``    5,000   4,757.3   4,866.7   89.9     36.7
   Final     ``scan_in[15]``       5,000   4,826.0   4,895.9   42.6     16.8
   Final     ``scan_out[15]``      5,000   4,753.8   4,861.2   170.5    84.9
   ========  ====================  ======  ========  ========  =======  =======

These sessions differ from sign-off's shift mode, which keeps the
``scan_en`` case: without it the clock reaches the gated registers, and the
SDC chooses another reference register on the tree of the session.

In the shift mode every other port had at least 4.3 ns of setup slack, and
at least 21.9 ps (base) and 16.8 ps (final) of hold slack.

4. Clocks
=========

The block has two clocks, whose requirements are given in the following table.

.. table:: Clocks

   ========  ==================  ==========  =================================
   Pin       Functional mode     Shift mode  Requirement
   ========  ==================  ==========  =================================
   ``clk``   1.111 ns (900 MHz)  10 ns       must run whenever ``pclk`` runs
   ``pclk``  10 ns (100 MHz)     10 ns       asynchronous to ``clk``
   ========  ==================  ==========  =================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both
modes. ``clk`` enters in the south mouth of group 1's channel, second pin from
the west, and one tree reaches every clock gate, register and SRAM. A delay
step after the tree brings early branches to the arrival of the registers. The
SRAM clocks are aimed about 35 ps ahead of the registers on purpose. ``pclk``
drives the 76 flip-flops of the APB bridge and its reset synchronizer through a
small tree of its own.

The clock arrivals were measured by ``make check-skew`` on the recorded
layouts (runs route3-base-741fa9f and skew-final-49771e8), one mode and
corner a session, with the flow's extracted parasitics. Each figure
is the late rising arrival at a register's clock pin with the SDC's derates,
counted from the clock pin of the block. The ingress and egress units hold
the port registers of ``clk`` (lane buffers, ``req_ready`` and the egress
buffers) together with their other registers, and the APB bridge holds those
of ``pclk``. Both modes use the same tree, and every gate is open in the
shift mode, so both modes gave the same spread. The arrivals of ``clk`` in
the functional mode are given in the following table, in ps.

.. table:: Arrival of ``clk``, ``make check-skew``, recorded layouts

   ========  ======  =====  ===============  ======  ===============  ===============
   Revision  Corner  Mean   All registers    Spread  Ingress unit     Egress unit
   ========  ======  =====  ===============  ======  ===============  ===============
   Base      SS      557.6  531.6 to 578.6   47.0    531.6 to 576.2   539.2 to 576.2
   Base      FF      324.9  305.4 to 343.1   37.7    318.4 to 341.9   314.7 to 338.4
   Final     SS      532.5  513.0 to 559.1   46.1    513.0 to 554.8   516.9 to 545.2
   Final     FF      309.5  293.0 to 343.0   50.0    308.3 to 343.0   300.7 to 318.9
   ========  ======  =====  ===============  ======  ===============  ===============

The arrivals of ``pclk`` are given in the following table, in ps.

.. table:: Arrival of ``pclk``, ``make check-skew``, recorded layouts

   ========  ======  =====  ===============  ======  ===============
   Revision  Corner  Mean   All registers    Spread  APB bridge
   ========  ======  =====  ===============  ======  ===============
   Base      SS      186.1  185.4 to 186.9   1.5     185.4 to 186.9
   Base      FF      104.3  103.0 to 109.1   6.1     103.0 to 109.1
   Final     SS      185.9  184.8 to 187.1   2.3     184.8 to 187.0
   Final     FF      104.2  102.8 to 109.3   6.5     102.8 to 109.2
   ========  ======  =====  ===============  ======  ===============

The spread of ``clk`` at the slow corner meets the design plan's aim of
about 50 ps on both layouts. The tree was balanced on placement estimates,
and the routed clock wires moved the groups apart (66.3 and 70.3 ps on the
layouts of release 1.0); the finish stage's register spread step then gave
clock cells on the latest and earliest branches another threshold-voltage
twin (record "Closure", sections 15 to 17). The sign-off's ``clocks`` check
measures the skew of the port registers alone, with its own extracted
parasitics, against a limit of 5% of the period, and passed on both
recorded layouts (22.0 ps on the base's and 31.9 ps on the final
revision's ``clk`` port registers at the slow corner).

5. Resets
=========

The block has two resets, asserted and released asynchronously at the pins.
Each passes a two-stage synchronizer in its own clock domain, and the logic
behind it is reset synchronously. Their minimum lengths are given in the
following table.

.. table:: Resets

   ===========  ===============================  =================================================
   Pin          Minimum length (low)             Clears
   ===========  ===============================  =================================================
   ``rst_n``    4 ``clk`` cycles                 every unit of the core, and the parent array
                                                 becomes invalid
   ``presetn``  4 ``pclk`` cycles, with ``clk``  the APB bridge alone, and the registers keep
                running                          their values
   ===========  ===============================  =================================================

Both resets must be applied at power-up with both clocks running, because the
core side of the APB handshake has no reset of its own and settles from the
bridge's. After that they may be asserted together or in either order, and a
reset of one domain leaves the other running. ``test_mode`` holds both
internal resets inactive, so it must be 0 whenever a reset is to take effect.

No port accepts a transfer while the logic behind it is in reset. The
behaviour at the pins, counted in rising edges of the reset's own clock, is
given in the following table. The synchronizer can add one edge at each end
when the reset pin changes close to an edge.

.. table:: Ports during a reset

   ===========  ==================================  ===========================================
   Reset        Edges                               Ports
   ===========  ==================================  ===========================================
   ``rst_n``    first three after the fall          a transfer can still complete
   ``rst_n``    fourth after the fall to fifth      ``req_ready`` and ``out_valid`` are 0
                after the rise
   ``rst_n``    from the release until a CLEAR has  ``req_ready`` stays 0 (section 7)
                completed
   ``presetn``  fourth after the fall to third      ``pready``, ``pslverr`` and ``prdata`` are 0,
                after the rise                      and no access completes
   ===========  ==================================  ===========================================

Every update in flight is discarded by a core reset, including winners that
have not left the egress ports. An APB access that reaches the core while it
is in reset ends with PSLVERR. After ``presetn`` is released, the bridge starts
a transfer at the first ``pclk`` edge at which it sees ``psel`` and
``penable`` high together, so an access that began during or just after the
reset is performed. An APB reset alone leaves the core, the registers and the
parent array as they are.

6. Start-up
===========

After power-up the block is brought into use in this order:

1. Start ``clk`` and ``pclk``, with ``scan_en`` and ``test_mode`` at 0.
2. Hold ``rst_n`` and ``presetn`` low for their minimum lengths, then release
   them. ``req_ready`` stays 0.
3. Write VERTEX_BASE with the slice's window, and wait until STATUS.BUSY is 0.
4. In the final revision, write CONFIG.MIN_MODE, and wait until STATUS.BUSY
   is 0.
5. Write CTRL.CLEAR, and wait until STATUS.BUSY is 0 and
   STATUS.ARRAY_VALID is 1. With nothing in flight this takes 267 ``clk``
   cycles, plus the APB accesses.
6. Ingress opens, and updates can be sent.

A command, CONFIG write or VERTEX_BASE write made while STATUS.BUSY is 1 ends
with PSLVERR and is not remembered, so software waits for BUSY to fall between
them. An APB access takes five ``pclk`` cycles in its access phase while one
``pclk`` period lasts at least 4.5 ``clk`` periods (interface specification,
section 3.1).

7. Array validity
=================

After every core reset, including one in the middle of a search, the contents
of the parent array are undefined. STATUS.ARRAY_VALID is then 0, ``req_ready``
stays 0 and DRAIN is refused until a CLEAR has completed. Requests offered
meanwhile wait at the ports. A search that was running when the core was reset
must be restarted from its CLEAR. An APB reset alone does not affect the array.

8. A search from software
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

9. Scan
=======

The design is full scan with 16 chains. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``. The SRAMs are not in any chain. The chains are stitched by
location after placement and ordered along the clock tree's branches after it
is built. The chains of the base revision are listed in the following table.

.. table:: Scan chains, base revision

   ========  =====  ==================  ===========================
   Chains    Clock  Flip-flops a chain  Data at ``scan_out``
   ========  =====  ==================  ===========================
   0 to 14   clk    825                 inverted, odd length
   15        pclk   76                  true, even length
   ========  =====  ==================  ===========================

The kit's scan flip-flop has only an inverted output, so every stage inverts,
and a chain of odd length delivers the complement of what was shifted in. The
lengths are those of ``make check-scan`` on the placed, gated base database,
which passed all 16 chains (run record "Own checks on deliberate faults",
section 2). ``make check-skew`` counts 12,375 flip-flops on ``clk`` in the
global-route database, which is 15 chains of 825. The final revision has
12,377 on ``clk``, in 13 chains of 825 and two of 826, as ``make check-scan``
traced them on its routed database.

The test pins are held as given in the following table in each mode.

.. table:: Test pins by mode

   =============  ==========  ======  ==========================================
   Pin            Functional  Shift   Effect of 1
   =============  ==========  ======  ==========================================
   ``scan_en``    0           1       selects the scan inputs of every flip-flop
                                      and opens every clock gate
   ``test_mode``  0           1       holds both internal resets inactive
   =============  ==========  ======  ==========================================

In the shift mode both clocks run at 100 MHz. Only the functional and shift
modes are timed, so a capture cycle is not covered by the block's constraints.
Each ``scan_in`` and ``scan_out`` pin has a BUFx2 of its own beside it, placed
when the chains are stitched, so that no port meets a flip-flop directly.
``scan_en`` and ``test_mode`` reach their loads through the buffer trees that
the flow builds.

10. Outline, pins and blockages
===============================

The outline is a rectangle, wider east-west than north-south. It was fixed at
RTL freeze on the clock-gated netlist, and the outline, the pin positions and
the pin order never change after that. It replaces the first outline (die
269.082 x 158.760 um), which was derived before the clock gating. Both
revisions use the same outline and pins. The figures are given in the
following table.

.. table:: Outline and pins

   ============  ========================  =================================================
   Item          Figure                    Remark
   ============  ========================  =================================================
   Die           268.974 x 148.230 um      39,870 um2
   Core          264.654 x 143.910 um      from (2.160, 2.160) to (266.814, 146.070)
   West edge     528 pins on M4            ingress lanes 0 to 7, north to south
   East edge     264 pins on M4            egress lanes 0 to 3, north to south
   South edge    119 pins on M5            clocks, resets, APB and scan
   North edge    no pins
   Supply pins   M8 and M9 straps          VDD and VSS, section 11
   ============  ========================  =================================================

Signal pins are 0.2 um long and 0.024 um wide, drawn from the die edge inward.
The clock, reset and APB pins stand in the south mouth of group 1's channel,
with a free track pair on each side of ``clk`` and ``pclk``. ``scan_en``,
``test_mode`` and ``scan_in`` stand at the south end of the west strip, and
``scan_out`` at the south end of the east strip. Each ingress lane's 66 pins
run from north to south as ``req_valid[i]``, ``req_ready[i]``,
``req_vertex[32i]`` up to ``req_vertex[32i+31]``, then ``req_parent[32i]`` up
to ``req_parent[32i+31]``. Each egress lane follows the same pattern. The
following table gives every run of evenly spaced pins, in die coordinates. It
is generated from the base layout by ``make pin-table``.

.. include:: pin_positions.rst

The blockages are given in the following table. The chip routes no signal over
the block on any layer.

.. table:: Blockages

   =========  ====================================  ==============================================
   Layers     Area                                  Cause
   =========  ====================================  ==============================================
   M1 to M9   the whole outline                     abstract of the block, signals on M1 to M7 and
                                                    supply straps on M8 and M9
   M1 to M4   each SRAM, 16.72 x 42.00 um           the macro's own obstruction
   placement  2.0 um beside each SRAM's east and    row cuts of ``flow/tapcell.tcl``, so that the
              west edges, 1.08 um beside its        SRAM pins have room for their buffers and
              north and south edges                 routes
   =========  ====================================  ==============================================

The SRAMs stand in two rows of eight, flush with the south core edge and 0.006
um below the north core edge. In die coordinates the south row spans y = 2.160
to 44.160 um and the north row y = 104.064 to 146.064 um. Both rows use the x
positions of the Chudleigh-PAU design plan, section 6.2, shifted by the 2.160
um margin. The west macro of each group is mirrored (MY) with its pins east,
and the east macro stands in R0 with its pins west. Inside the
block M5 to M7 also cross the SRAMs. The abstract of the first outline stopped
its obstructions 2.1 um below the north die edge, because that edge has no
pins, so the chip should treat the whole outline as blocked whatever the
abstract draws.

11. Power grid
==============

The grid has followpin rails on M1 and M2, straps on M5, M6 and M7, and a mesh
on M8 and M9 that forms the block's supply pins. The M5 straps also cross the
SRAMs and drop onto their M4 supply rails. The straps of ``flow/pdn.tcl`` are
given in the following table. Each pitch holds one VDD and one VSS strap.

.. table:: Power straps

   =====  ==========  ========  ========  =======  ===================================
   Layer  Direction   Width     Spacing   Pitch    Purpose
   =====  ==========  ========  ========  =======  ===================================
   M1     rows        0.018 um  none      0.54 um  followpin rails
   M2     rows        0.018 um  none      0.54 um  followpin rails
   M5     vertical    0.120 um  0.072 um  5.4 um   M2 to M6, and onto the SRAM rails
   M6     horizontal  0.288 um  0.096 um  5.4 um   M5 to M7
   M7     vertical    0.544 um  0.128 um  10.8 um  M6 to M8
   M8     horizontal  1.600 um  0.400 um  21.6 um  supply pins
   M9     vertical    1.600 um  0.400 um  21.6 um  supply pins
   =====  ==========  ========  ========  =======  ===================================

The supply pins of the global-route databases of both revisions are given in
the following table. The M9 straps run over the whole core height and the M8
straps over the whole core width, so the chip can connect from above at any
crossing.

.. table:: Supply pins

   ====  ===================  ========================================
   Net   Shapes               First strap
   ====  ===================  ========================================
   VDD   13 on M9, 7 on M8    M9 at x = 5.360 um, M8 at y = 5.360 um
   VSS   13 on M9, 7 on M8    M9 at x = 3.360 um, M8 at y = 3.360 um
   ====  ===================  ========================================

The specification's limit on static drop is 3% on each rail below the block's
supply pins, which is 21 mV at the typical corner (0.7 V) where the drop is
analysed, with each SRAM taken at 3 mW. The chip's drop above those pins adds
to the block's, so the chip's own budget must leave room for these 3%. The
measured figures are given in the following table. They come from ``signoff
run --record`` on the recorded layouts (runs route3-base-741fa9f and
skew-final-49771e8, record "Closure", sections 16 and 17).

.. table:: Static drop and power

   ========================================  =====================  =====================
   Item                                      Base                   Final
   ========================================  =====================  =====================
   Limit per rail                            3% (21 mV)             3% (21 mV)
   VDD drop, measured at sign-off            1.09% (7.65 mV)        0.97% (6.80 mV)
   VSS drop, measured at sign-off            0.92% (6.47 mV)        0.90% (6.28 mV)
   Power, bench workload at TT               111.7 mW               111.5 mW
   Of which SRAMs                            82.3 mW                82.3 mW
   ========================================  =====================  =====================

The power was taken from the activity of the testbench's sustained workload
(simulated without cell delays, so glitch power is left out). The same current
flows in both rails. The worst drop on VDD lay at the clock root buffer of
bank 0 on the base revision and at the SRAM of bank 8 on the final revision.

12. Hand-off views
==================

``make views REV=base`` and ``make views REV=final`` build the hand-off views
from the routed databases, into ``build/views/pau`` and
``build/views/pau_final``. The views are listed in the following table.

.. table:: Hand-off views

   ========  ======================================  ==============================================
   View      File                                    Content
   ========  ======================================  ==============================================
   GDS       ``pau.gds``                             Layout with the kit's cells, and the SRAMs as
                                                     empty cells named ``fakeram_256x64``
   LEF       ``pau.lef``                             Abstract with the signal and supply pins, every
                                                     layer obstructed
   DEF       ``pau.def``                             Placed and routed layout
   Liberty   ``pau_slow.lib``, ``pau_typ.lib``,      Timing model at the SS, TT and FF corners, one
             ``pau_fast.lib``                        session a corner
   Netlist   ``pau.v``                               Netlist with scan, SRAMs as instances
   SPEF      ``pau.spef``                            Extracted parasitics, one corner
   SDC       ``pau_func.sdc``, ``pau_shift.sdc``     Constraints of the two modes
   ========  ======================================  ==============================================

The Liberty models are written by OpenSTA from the routed database, its SPEF
and the functional SDC, with propagated clocks. Their arcs hold no derate, no
port driver and no output load. The top therefore applies its own OCV to the
model instance, at least the block's 5% on cells and nets, and drives and loads
the pins with its own cells and wires.

``make check-views REV=base`` (or ``final``) reads the views back in eight
sessions: the LEF against the DEF, the shift SDC on the netlist, and for each
corner the netlist with the SPEF and the functional SDC, then that corner's
Liberty model as one instance in a small top. Its Liberty check compares each
port's required and arrival times with the block's own. On the views of the
first outline it found the following (run record "Own checks on deliberate
faults", section 5), which the top must allow for until the views of the frozen
outline pass:

- Against the block timed with its derates, the model was optimistic by up to
  35 ps of setup and 24 ps of hold at the slow corner.
- The model has one clock-to-output table per output, so its early arrival
  differed by up to 130 ps from the block's own. Hold at the chip's registers
  behind the block's outputs should be checked with the netlist and SPEF.
- The model has no wire between an output's last cell and its pin. Where that
  wire is long, the arc misses the wire's share of the load, and
  ``out_valid[0]`` is 5.2 ps early at the fast corner with 4 fF on the final
  revision's recorded layout, against the check's 5 ps. The base revision's
  third route was made from a global route stage that moves such output
  buffers beside their pins (``PAU_GRT_OUTPUT_BUFFER_UM``), and its arc is
  within the tolerance; the final revision's route was made without it.
- The model counts the clock insertion delay into the setup arcs of ``rst_n``
  and ``presetn`` (279 ps on ``rst_n`` at the slow corner). The resets are
  asynchronous and must be timed at the top by their route to the pins only.

``make views-write`` was run on both recorded layouts (runs
route3-base-741fa9f and skew-final-49771e8), both signed off. ``make
check-views`` passed all 8 steps on the base revision's views and 7 of 8 on
the final revision's: every step but the fast Liberty check, which failed
on the ``out_valid[0]`` arc above. The typical corner's view and its two
checks were added at commit e20cfee.

13. Estimates
=============

The following parts of these notes rest on estimates and will change with
sign-off or with the real memory:

- The SRAM's Liberty view (``fakeram_256x64``) is typical only. It is used at
  the slow and fast corners with a 10% derate, so every figure that passes
  through a macro (SRAM clock to output, the bank loop, hold at the SRAM inputs,
  the SRAM clock lead) is an estimate.
- The SRAM is the kit's fakeram abstract, 16.72 x 42.00 um with its pins on M4
  along one edge, M1 to M4 obstructed and M4 supply rails. It has no layout,
  DRC and LVS take it as a black box, and its power is the specification's
  3 mW. The chip must merge the real memory's layout into the empty cells and
  confirm that its size, pins and obstructions match the abstract.
- Static drop and power take the power of the SRAMs from the specification's
  3 mW each.

Both revisions are signed off on the recorded layouts, and
``signoff/pending`` is empty (README, "Status").
