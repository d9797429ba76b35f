.. ---------------------------------------------------------------------------
.. placement.rst  Both revisions placed in the derived outline
.. ---------------------------------------------------------------------------

==========================
Run record: trial placement
==========================

1. Runs
=======

Both revisions were synthesized, scan-swapped, floorplanned and placed at
commit c83a408 (``make place REV=base`` and ``REV=final``, eight threads), at
the mission clock of 1,111 ps with 5 % OCV, 30 ps uncertainty, scan flip-flops
and the bank clock gates in. The placed layouts are ``pau_base_placed.png``
and ``pau_final_placed.png``.

2. Outline
==========

``make outline`` sized the core from the scan-inserted base netlist:

.. code-block:: text

   start_utilization: base       68189 cells, 12195 scan flip-flops
   start_utilization: cells         9821.0 um2
   start_utilization: macros       11235.8 um2
   start_utilization: core         40889.8 um2 (264.762 x 154.440 um)
   start_utilization: result         51.50 %

The width follows the plan's strips and channels (20 um west strip, four
groups of two macros and a 24 um channel, 15 um east strip), so the extra area
over the plan's estimate went into the band between the macro rows. The final
revision starts at 53.21 % in the same outline, below the specification's 56 %.

3. Results
==========

The figures of both revisions are compared in the following table.

.. table:: Placed results

   ===============================  ==========  ==========
   Figure                           Base        Final
   ===============================  ==========  ==========
   Synthesized cells                68,232      75,889
   Starting utilization             51.50 %     53.21 %
   Worst setup slack, placed        +127.1 ps   +115.2 ps
   Total negative slack             0           0
   Bank loop arrival (SRAM to D)    639 ps      652 ps
   Trial global route overflow      0           0
   SLVT share of cells              12.4 %      15.1 %
   Scan chains                      16          16
   ===============================  ==========  ==========

The worst base path ends at the egress head register of lane 2, and the worst
final path runs from a compaction queue to the egress. The final revision's
loop, from the SRAM read data through forward select, half select and the
32-bit compare to ``result_valid``, arrives at 652 ps against 1,057 ps
required:

.. code-block:: text

   239.8  239.8 ^ g_bank[14].u_bank.u_sram.u_macro/rd_out[58] (fakeram_256x64)
    ...
    35.8  651.9 v g_bank[14].u_bank.result_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
               405.3   slack (MET)

4. Decision before these runs
=============================

An earlier placement at depth 4 missed by 39.8 ps (TNS -4,382 ps). Its worst
paths started at ``scan_en``, whose buffer tree to every scan flip-flop sat
behind the port's 555 ps input delay. In the functional mode ``scan_en`` is 0
by specification, so the functional SDC now holds it at 0 by case analysis,
and the flow releases it for one repair pass to build its buffer tree. The
shift mode keeps the shift paths timed.

5. Not checked
==============

Hold is not judged before the clock tree (-7.2 ps at the SRAM inputs, to be
repaired). Static IR drop was not measured. The trial global route is a
script of its own and not a flow stage.
