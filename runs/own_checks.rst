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
   ======================  ===============================================  ==========================================

The tool's own lines for two of them:

.. code-block:: text

   check_floorplan: FAIL bank 5 SRAM is MY, expected R0
   check_floorplan: FAIL req_valid[3] is not on the west edge on M4 (269.036 79.98 M4)
   Error: check_floorplan.tcl, 457 check_floorplan: 10 failures

   Error: slvt_share.tcl, 34 slvt_share: SLVT 30.3 % of 66919 cells is above 25 %
