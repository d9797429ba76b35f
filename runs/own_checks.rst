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
