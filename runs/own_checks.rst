.. ---------------------------------------------------------------------------
.. own_checks.rst  The project's own checks seen failing
.. ---------------------------------------------------------------------------

===========================================
Run record: own checks on deliberate faults
===========================================

1. Purpose
==========

Each check that the project writes must be seen to fail once on a bad input.
The bad inputs were made in scratch folders under ``build/`` and are not
committed.

2. Runs
=======

The runs are listed in the following table.

.. table:: Own checks on bad inputs

   ======================  ===============================================  ==========================================
   Check                   Bad input                                        Result
   ======================  ===============================================  ==========================================
   ``check-floorplan``     placed base database with bank 5's SRAM turned   fails with 10 findings
                           to MY and ``req_valid[3]`` moved to the east
                           edge
   ``check-floorplan``     copy of ``flow/`` with ``MAX_ROUTING_LAYER``     fails on the routing layer setting
                           set to M8
   ``check-slvt``          placed base database with 12,000 RVT cells       fails, SLVT 30.3 % above 25 %
                           swapped to their SLVT twins
   ``check-utilization``   final revision's floorplan judged as the base    fails, 53.21 % is not 51.5 +- 0.1 %
   ``check-flow``          floorplan database before scan stitching, and    failed on unstitched scan inputs and on
                           placement before ``global_connect``              9,512 unconnected supply pins
   ``make model``          each model with a seeded fault (13 variants)     each stops on its own error
   ``check-scan``          base layout netlist with the SI nets of two      fails, chains 1 and 2 reach each other's
                           flip-flops swapped (``tests/own_checks/``        ``scan_out``
                           ``scan_bad.py``)
   ``check-scan``          same netlist with one flip-flop's SE tied low    fails, chain 11 has 1,610 of 3,233 bits
                                                                            wrong
   ``check-scan``          placed gated database with the SE of clock gate  fails, chain 5 has 3,301 of 3,301 bits
                           ``_79232_`` on a tie-low cell                    unknown
   ``check-scan``          same database with the SE of ``_79194_`` on its  fails, chains 10 to 13 have every bit
                           own ENA net                                      unknown
   ``check-reset``         RTL copy without the reset of the bridge's       fails in 4 of 4 runs, ``pready`` unknown
                           request flip-flop                                at power-up
   ``check-reset``         RTL copy without the reset of the sweeper's      fails, ``req_ready`` unknown at power-up
                           ``array_valid``
   ``check-reset``         RTL copy without the reset of the egress         fails, ``out_valid`` unknown
                           ``head_valid``
   ``check-reset``         a missing RTL file, a missing folder, a 5 s      fails in each case
                           time-out
   ``check-pins``          final placed database with ``req_valid[3]``      fails with the pin's two positions
                           moved by 96 and by 1 database unit
   ``check-pins``          final placed database with ``out_ready[2]``      fails with 3 differences
                           renamed and ``scan_in[5]`` removed
   ``check-pins``          no pins, a truncated file, a missing database,   fails in each case
                           the same file twice
   ======================  ===============================================  ==========================================

The slew ECO and its routing among held wires, with the two checks below,
were removed from the flow after commit f1346fe, the last that holds
``flow/eco_slew.tcl``, ``flow/eco_held_route.tcl`` and
``tests/own_checks/wire_replay_bad.tcl``; neither recorded layout was made
with them (closure.rst, section 18). What follows is their record.

The slew ECO's routing among held wires (``flow/eco_slew.tcl``,
``PAU_SLEW_ROUTE=held``) had two checks of its own. Each wire that the
scratch session routes is written as text and replayed onto the ECO's
database, and the replayed wire must read back as the same text;
``tests/own_checks/wire_replay_bad.tcl`` replays a routed net's own text and
then four texts with one fault each, on the base layout of run
``vt-base-54125c9`` (net ``net6457``, 1,137 wire steps):

.. code-block:: text

   wire_replay_bad: own text replayed, 1137 steps
   wire_replay_bad: point with an extension: fails: eco: the wire of net6457 does not read back as written
   wire_replay_bad: unknown layer: fails: eco: unknown layer in PATH M12 ROUTED
   wire_replay_bad: RECT with three offsets: fails: Wrong number of arguments :odb::dbWireEncoder_addRect self deltaX1 deltaY1 deltaX2 deltaY2  argument 5
   wire_replay_bad: unknown via: fails: eco: unknown via in TECH_VIA VIA99

The scratch session stops when the router leaves any violation; it was seen
to stop so in the development runs of ``closure.rst``, section 14 (87 and 25
violations), and the finish stage then stops after its last session.

Two faults were not caught. An RTL copy without the reset of the
``req_ready`` flip-flops, and one without the reset of the ``pready``
flip-flop, both pass ``check-reset``, because other reset logic drives their
inputs to 0 within one cycle, so they never hold an unknown value at the
sampling points. A port that hands shake while its logic is in reset is the
business of the bench's reset runs, not of the four-state check. Both misses
stand as listed weaknesses of the check.

The tool's own lines for two of them:

.. code-block:: text

   check_floorplan: FAIL bank 5 SRAM is MY, expected R0
   check_floorplan: FAIL req_valid[3] is not on the west edge on M4 (269.036 79.98 M4)
   Error: check_floorplan.tcl, 457 check_floorplan: 10 failures

   Error: slvt_share.tcl, 34 slvt_share: SLVT 30.3 % of 66919 cells is above 25 %

       1  clk         0  even    FAIL trace: reaches scan_out[2] (929 flip-flops traced)
       2  clk         0  even    FAIL trace: reaches scan_out[1] (687 flip-flops traced)
   scan shift: 14 of 16 chains pass

   [bad/sim_bridge_request together] X     power-up together   pready = 1'bx at 92.345 ns
   reset_xcheck: FAIL bad/sim_bridge_request: 4 of 4 runs failed

   compare_pins: DIFF pin req_valid[3]
       base:  INPUT SIGNAL (M4 0.000 95.328 0.200 95.352)
       final: INPUT SIGNAL (M4 0.000 95.424 0.200 95.448)
   compare_pins: FAIL 1 differences between base and final

The scan shift holds the functional enable (ENA) of every clock gate at 0
for the whole run, so that a gate opens only through SE from ``scan_en``.
Before, the enables came from flip-flop states, and a gate with a wrong SE
was caught only when the shifted data happened to close it. The netlist step
lists the ICG instances of the database, and the chain trace compares that
list with the gates of the netlist and writes a ``force`` statement for each
into a testbench include. The check fails when the list is empty, when it
differs from the netlist, or when the count of forces that the simulation
reports differs from the list. Icarus joins a port to the net outside, so a
force holds the whole enable net. The trace therefore fails when an enable
net lies on a scan path or on ``scan_en``. On the gated base revision every
enable net is driven by a logic gate and none carries scan data.

The bad databases were copies of ``build/cts_exp/place_x4.odb`` (placed,
stitched, 323 gates), each with one gate's SE moved off ``scan_en`` in
OpenROAD. Clock gate ``_79232_`` clocks 2 flip-flops and ``_79194_`` clocks
72. The tie-low copy was made with these lines.

.. code-block:: tcl

   set se [[$block findInst _79232_] findITerm SE]
   $se disconnect
   set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] bad_tie_low]
   set low [odb::dbNet_create $block bad_se_low]
   [$tie findITerm L] connect $low
   $se connect $low
   write_db gate_se_low.odb

Each copy was run with ``scripts/scan_shift.sh DATABASE build/scan/gated_NAME``,
and the netlists of ``tests/own_checks/scan_bad.py`` with the ``--netlist``
form. The testbench before the change was run on the same netlists for
comparison. The results are given in the following table.

.. table:: Scan shift of the gated base revision with the enables held at 0

   =======================  ==============  ======================================================
   Input                    Enables         Result
   =======================  ==============  ======================================================
   unchanged database       held at 0       pass, 16 of 16 chains
   ``_79232_`` SE tie-low   from logic      chain 5 has 835 of 3,301 bits wrong, from edge 2,475
   ``_79232_`` SE tie-low   held at 0       chain 5 has 3,301 of 3,301 bits unknown, from edge 825
   ``_79194_`` SE on ENA    from logic      chains 12 and 13 unknown, 10 and 11 half wrong from
                                            edge 1,650
   ``_79194_`` SE on ENA    held at 0       chains 10 to 13 have 3,301 of 3,301 bits unknown
   two SI nets swapped      held at 0       chains 1 and 2 reach each other's ``scan_out``
   one flip-flop SE low     held at 0       chain 10 has 2,470 of 3,301 bits wrong
   =======================  ==============  ======================================================

Both gate faults were also caught by the earlier testbench on this database,
but only in part and, for ``_79232_``, only once the random bits began. The
trace flags both statically as well (``SE off scan_en``). The list checks
were seen to fail on the trace alone with an empty list, one gate left out,
an extra name, an enable net joined to a scan net, and a simulation log with
322 forces or none. The tool's own lines:

.. code-block:: text

   trace: FAIL clock gate _79232_ has SE off scan_en
   trace: 323 of 323 database clock gates held off, 323 in the netlist
       5  clk       825  odd     FAIL 3301 of 3301 bits wrong (3301 unknown), first after edge 825
   scan shift: 323 clock gates held off with ENA at 0
   scan shift: 15 of 16 chains pass
   scan_shift: FAIL scan shift of gated_se_low failed

   trace: FAIL no clock gates (ICG masters) in the database
   trace: FAIL clock gate _79109_ has ENA on a scan path or scan_en
   scan shift: FAIL 322 clock gates held off, 323 listed

3. Clock gating check
=====================

``make check-gating`` traces the clock pin of every flip-flop back through
buffers and inverters to a clock gate or to ``clk`` or ``pclk``. A flip-flop
without a gate whose D input is reached from its own output within four cell
levels holds its value through a load-enable multiplexer, and it must match
an entry of the reasons table in ``scripts/clock_gating.tcl``. The table is
empty. The bad input was the base revision as routed, which has only the 16
bank gates of the RTL.

.. code-block:: text

   make check-gating ODB=$PWD/build/base/results/asap7/pau/base/6_final.odb

The check fails, as expected of a netlist without inferred gates. Its
figures are given in the following table.

.. table:: Clock gating of the routed base revision

   ======================================  ========
   Flip-flops                                Count
   ======================================  ========
   Total                                     12,195
   Behind a gate (16 gates, 523 each)         8,368
   Loading every cycle                          865
   Ungated enable with a reason                   0
   Ungated enable without a reason            2,962
   ======================================  ========

.. code-block:: text

   clock_gating: FAIL  1418 ungated enable without reason in u_compact ({u_compact.drain_pointer[0]$_SDFFE_PP0P_} ...)
   clock_gating: FAIL   352 ungated enable without reason in u_egress ({u_egress.g_lane[0].head_index[10]$_DFFE_PP_} ...)
   clock_gating: FAIL   880 ungated enable without reason in u_ingress ({u_ingress/g_entry[0].index[0]$_DFFE_PP_} ...)
   Error: clock_gating.tcl, 286 clock_gating: 2962 ungated enable flip-flops match no listed reason

The clock-tree database of the same revision with its 16 gates deleted
fails with ``no clock gates``. A scratch copy of the script with a pattern
for each unit passes on the routed database and lists 2,962 flip-flops
with their reasons.

The feedback test was compared with the names that synthesis gives the
flip-flops, which mark a load enable. At four levels it finds the feedback
of 10,022 of the 10,023 flip-flops so named, and at three levels it misses
the ``head_valid`` flip-flop of every bank. It also finds feedback at 505
flip-flops without an enable in their name (counters and state registers),
so these need a reason as well when they stay ungated.

4. Clock skew check
===================

``make check-skew`` times both clocks as propagated, in each mode at each
corner with one corner a session, and reports the late rise arrival at the
clock pins of the flip-flops, gates and SRAMs by unit. It fails when the
spread of ``clk`` over the flip-flops exceeds ``SKEW_LIMIT_PS`` (50 ps by
default) at the slow corner in func mode. The bad input was the clock-tree
database of the base revision with the 39 leaf buffers that clock
``u_egress`` removed and their loads joined to the net above, judged
against 70 ps, which the unchanged database meets.

.. code-block:: text

   make check-skew SKEW_LIMIT_PS=70 ODB=$PWD/build/own_scripts/4_cts_egress_leaves_removed.odb

The results of the three runs are listed in the following table, with
parasitics estimated from placement on the clock-tree databases and read
from the extracted SPEF on the routed one.

.. table:: Register spread of clk, func mode, slow corner

   ========================================  ======  =========  ======
   Database                                  Limit   Spread     Result
   ========================================  ======  =========  ======
   ``4_cts.odb``                             70 ps   52.1 ps    pass
   ``4_cts.odb``, 39 leaf buffers removed    70 ps   96.2 ps    fail
   ``6_final.odb`` with ``6_final.spef``     50 ps   64.5 ps    fail
   ========================================  ======  =========  ======

.. code-block:: text

   clock_skew: clk   insertion      registers  12119    344.6    404.3    440.8    96.2
   clock_skew:   resets ungated         -> u_egress ungated         -78.6 ps (u_core_reset.core_reset_q$_DFF_P_ -> u_egress.idle$_SDFF_PP1_)
   Error: clock_skew.tcl, 256 clock_skew: clk register spread 96.2 ps is above 70 ps

The routed base revision misses the default limit by 14.5 ps. Its gated
banks arrive at 353.5 to 385.1 ps on average and the ungated units at
342.4 (``u_egress``) to 375.8 ps (``u_regs``), and ``u_crossbar`` alone
spreads over 60.0 ps.

In shift mode OpenSTA stops the clock at every gate, because the case on
``scan_en`` holds the gates' test enables at 1, and 8,384 clock pins
(8,368 flip-flops and 16 SRAMs) get no arrival. The script counts them and
removes that case before it measures, since arrivals do not depend on it.
The same clock-tree database with the clock pin of ``u_sweeper.busy``
disconnected fails in func mode at the slow corner (the only session run):

.. code-block:: text

   clock_skew: FAIL no single clock at u_sweeper.busy$_SDFF_PP0_/CLK (0 clocks)
   Error: clock_skew.tcl, 161 clock_skew: 1 clock pins without exactly one propagated clock

5. Hand-off view checks
=======================

``make check-views`` reads the views of one revision back in six sessions:
the LEF abstract against the DEF (pin names, direction, use, layer and
rectangles, and SIZE against DIEAREA), the shift SDC on the netlist, and
for each corner the netlist with the SPEF and the func SDC, then that
corner's Liberty view as one instance in a small top. Both timing sessions
read the func SDC without its ``set_driving_cell``, as the views are
written, and every object query of the SDC must find something. The SPEF
check fails on any driver that the SPEF leaves unannotated unless it drives
no net or a net without a load. The Liberty check compares the port list,
then per port the required time at each input (setup and hold) and the
latest arrival at each output with the block's own figures. The largest
difference per port group may be 5 ps.

The faults and the results are listed in the following table. The bad
views were made in ``build/handoff/views_bad``.

.. table:: Hand-off view checks on bad inputs

   ==================  ===============================================  ==========================================
   Check               Bad input                                        Result
   ==================  ===============================================  ==========================================
   layout              LEF with ``req_valid[3]`` moved by 48 nm and     fails with 2 findings
                       SIZE 158.976 um high
   sdc                 shift SDC with ``scan_en`` renamed               fails, differs from the constraints and
                       in one query                                     ``get_ports scan_enable`` matches nothing
   netlist (SPEF)      SPEF without its 100th ``*D_NET``                fails, one net with 4 loads is
                                                                        unannotated
   liberty             slow view without the pin ``pready``             fails on the port list
   liberty             views of ``build/views/pau``, written with the   fails, clock to output up to 57.4 ps
                       port driver in the SDC                           late (slow)
   ``congestion``      floorplan database, a missing database, an       fails in each case
                       empty segment file
   ==================  ===============================================  ==========================================

.. code-block:: text

   check_views: FAIL LEF SIZE 269.082 x 158.976 is not the DEF DIEAREA 269.082 x 158.760
   check_views: FAIL pin req_valid[3] shapes differ
       LEF: {M4 0 95376 200 95400}
       DEF: {M4 0 95328 200 95352}
   check_views: FAIL SDC pau_shift.sdc: get_ports scan_enable matches nothing
   check_views: FAIL SPEF: net _000099_ of u_compact.g_queue\[8\].entry_valid\[1\]$_SDFF_PP0_/QN has 4 loads and no parasitics
   check_views: FAIL port pready of the netlist is not in pau_slow.lib
   [ERROR GRT-0010] Instance u_sweeper.drain_done_q\[15\]$_DFF_P_ is not placed.

The views in ``build/views/pau`` were written from the func SDC with
``set_drive 0``, which does not undo ``set_driving_cell`` in OpenSTA. The
BUFx2 on ``clk`` (16.8 fF) therefore sat in every clock-to-output arc, 65 ps
at the slow corner (``out_vertex[98]`` 450.4 ps at 1.44 fF, 385.2 ps once
written without it). The views script now reads a copy of the SDC without
that line. The Liberty differences of the routed base revision, the model
minus the block at its own timing, are given in the following table for
the old views and for the views written again in ``build/handoff/views_pau``.

.. table:: Largest Liberty difference per group, ps

   ==============  ===========  ===========  ===========  ===========
   Group, kind     Old, slow    Old, fast    New, slow    New, fast
   ==============  ===========  ===========  ===========  ===========
   ingress setup   88.6         37.9         35.4         21.7
   ingress hold    41.4         -19.4        -24.4        -15.2
   ingress late    55.4         13.1         -13.9        -9.8
   egress setup    64.6         27.9         26.6         16.8
   egress hold     25.6         -4.6         -18.1        -12.0
   egress late     57.4         14.4         -22.9        -14.8
   apb setup       33.5         16.4         20.2         10.6
   apb late        25.1         10.1         2.8          -1.0
   scan setup      76.4         30.1         21.0         12.9
   rst_n setup     334.7        214.7        279.4        197.5
   ==============  ===========  ===========  ===========  ===========

The new views still fail. With the derates taken off the block (a scratch
copy of the script, slow corner), every setup and hold difference fell to
0.0 ps, so ``write_timing_model`` leaves the SDC's 5% OCV out of its arcs,
and a top that reads the views is optimistic by up to 35 ps of setup and
24 ps of hold at the slow corner. Its clock-to-output arcs lie between the
derated and the underated block (+21.6 ps underated). The model has one
clock-to-output table, so the early arrival (up to 130 ps off) is listed
but not judged. The resets lose their ``set_max_delay
-ignore_clock_latency`` in the model, which counts the clock latency into
their setup arcs (279 ps on ``rst_n``), so they are listed but not judged.
These stand open. The SPEF check found 653 unannotated drivers in both
corners, 643 without a net (the clock tree's dummy loads among them) and
10 unused input ports without a load. ASAP7's extraction rules have one corner, so one
SPEF serves both. The DEF was not checked against the netlist, and the GDS
not at all.

On the routed final revision every setup and hold arc agreed within 0.1 ps,
and every clock-to-output arc was late: 11.3 to 12.6 ps at the slow corner and
5.3 to 5.7 ps at the fast corner, in every group. The cause is the SDC's
``set_load 4`` on the outputs. ``write_timing_model`` takes each output's
arrival with that load, then adds the driver's delay from its own net alone
to each load of the table, so a top that loads the pin counts the 4 fF twice.
For ``out_parent[46]`` at the slow corner the block reads 644.8 ps, the output
buffer 36.7 ps at 0.20 fF and 48.9 ps at 4.20 fF, and the model 657.2 ps, the
block plus the 12.2 ps between the two. Models written with and without the
derates, and with and without the reference pins of the port delays, were
identical. The views script now also leaves ``set_load`` out of its copy of
the SDC, and the views were written again into a scratch folder from the same
database.

.. code-block:: text

   0.201   14.052   36.738  632.152 ^ output995/Y (BUFx2_ASAP7_75t_L)     no load
   4.201   34.026   48.932  644.346 ^ output995/Y (BUFx2_ASAP7_75t_L)     set_load 4
   check_views: FAIL egress late clk: out_parent[46] (rise) differs by 12.4 ps

The largest late difference per group, the model minus the block, is given in
the following table before and after the change.

.. table:: Largest clock-to-output difference per group, ps

   ==============  ===========  ===========  ===========  ===========
   Group, clock    Before, SS   Before, FF   After, SS    After, FF
   ==============  ===========  ===========  ===========  ===========
   apb, pclk       11.3         5.3          -0.5         -0.5
   egress, clk     12.4         5.7          -4.1         -5.1
   ingress, clk    11.6         5.4          -2.1         -2.4
   scan, clk       12.6         5.7          -0.4         -0.4
   scan, pclk      11.3         5.3          -0.3         -0.3
   ==============  ===========  ===========  ===========  ===========

The slow corner passes. The fast corner fails on one arc, ``out_valid[0]``,
5.1 ps early. Its output buffer stands about 84 um from the pin, and the
9.2 fF wire between them takes 9.7 ps unloaded and 18.6 ps with the 4 fF
load. The model has no wire between the driver and the pin, so it gives
4.7 ps for that load where the block gives 9.6 ps. The other outputs with a
long wire behind their buffer (``out_valid[1]``, ``out_valid[3]``,
``req_ready[0]``) are 2.0 to 2.6 ps early, and every other output is within
0.5 ps. The old views still fail the check as before.

6. Base against final table
===========================

``make final-drop`` (scripts/final_drop.py) writes the table of the run
record on the final revision from both sign-off folders and both routed
databases. It refuses a sign-off folder whose ``report.json`` names another
routed database by checksum, and it holds the worst slack of its own loop
session to the sign-off figure within 0.5 ps. It was run on the first,
ungated layouts into ``build/final_drop/``, where it wrote its table in 1
minute 44 seconds at three sessions at a time. It was then run with bad
copies of the final revision's sign-off folder (links to the real files,
one of them removed or replaced) in ``build/final_drop/bad/``, with the
results in the following table.

.. table:: Base against final table on bad inputs

   ==================================================  ==========================================
   Bad input                                           Result
   ==================================================  ==========================================
   ``ir/VSS.log`` removed                              fails, IR report of VSS is missing
   ``timing/shift/FF/sta.tsv`` removed                 fails, timing table is missing
   ``timing/func/SS/sta.tsv`` cut after 150,000 lines  fails, the table lists no macro pins
   ``power_mw`` removed from ``report.json``           fails, no figure power_mw
   ``Percentage drop`` line removed from ``VDD.log``   fails, no line 'Percentage drop'
   base sign-off folder given for the final revision   fails, checksums of the database differ
   ``parasitics/SS.spef`` of the base revision         fails after all sessions, loop session
                                                       reads +39.92 ps against the sign-off
                                                       -40.86 ps
   ==================================================  ==========================================

Each run exited with status 1 and wrote no table. The last case left 6,034
SPEF warnings in the loop session, so the generator now also fails on any
such warning. Run again on that folder, it stops with "loop session (final)
left 6034 parasitics unread".

7. Global route slack and ECO summary
=====================================

``make grt-slack`` (``scripts/grt_slack.tcl``) reads a global route
database with the SDC that the stage wrote and reports setup, TNS and hold
at the slow corner on the stage's own wire estimate. ``make eco-summary``
(``scripts/eco_summary.py``) reads the finish stage's log and the ECO's
change list and reports slack before and after the ECO and the changed
cells by threshold-voltage step and by kind. Run on the inputs below on
2026-12-28 (commit after d243b12); the good inputs are the final
revision's stage of run ``grt-final-trial`` and the base revision's finish
stage of run ``route3-base-741fa9f``.

.. table:: Global route slack and ECO summary on good and bad inputs

   ===============  ==================================================  ==========================================
   Check            Input                                               Result
   ===============  ==================================================  ==========================================
   ``grt-slack``    ``5_1_grt.odb`` with ``5_1_grt.sdc``                setup 30.3 ps, TNS 0.0 ps, hold 26.1 ps
   ``grt-slack``    ``4_cts.odb``, which has no route guides            fails, EST-0005
   ``grt-slack``    an SDC file that does not exist                     fails, GRT_SDC_FILE is missing
   ``grt-slack``    an SDC with no clock                                fails, no clock
   ``eco-summary``  ``6_report.log`` and ``eco/vt_changes.txt``         720 cells changed, setup -66.66 to
                                                                        5.38 ps on the stage's own view
   ``eco-summary``  a log file that does not exist                      fails, no such file
   ``eco-summary``  log without its ``eco_vt: after:`` line             fails, no parsed line
   ``eco-summary``  change list without its last line                   fails, 719 changes against the log's 720
   ``eco-summary``  ``worst slack min n/a`` in the log                  fails, unparsed line
   ``eco-summary``  a change to an unknown flavour (``_XL``)            fails, unknown master
   stage times      the base revision's step logs                       eight stages, detailed routing 1 h 58 min,
                                                                        33.9 GB
   stage times      a folder that does not exist                        fails, no such file
   stage times      ``4_1_cts.log`` without its ``Elapsed time`` line   fails, no line
   stage times      peak memory written in MB in ``5_1_grt.log``        fails, unparsed line
   stage times      ``5_2_route.log`` removed                           fails, no logs for detailed routing
   ===============  ==================================================  ==========================================

Stage times is ``scripts/stage_times.py``, which sums each stage's wall time
and takes its largest peak memory from the flow's step logs, for the
release record.
