.. ---------------------------------------------------------------------------
.. clock_tree.rst  Base clock tree and global route
.. ---------------------------------------------------------------------------

==========================================
Run record: base clock tree and global route
==========================================

1. Runs
=======

The base revision's placed database of commit c83a408 was taken through the
clock tree and global routing with the clock scripts of commit 40ded8e, on
eight threads. Figures are the flow's own, with estimated parasitics, not
sign-off extraction.

2. First clock tree, stopped
============================

With each SRAM clock pin hung straight on its bank's clock-gate output after
the tree, the 25 fF pin and its wire delayed every register of the bank by
about 150 ps. The flow printed before repair:

.. code-block:: text

   worst slack max -44.68
   worst slack min -161.89
   [INFO RSZ-0046] Found 4744 endpoints with hold violations.

Hold repair stalled near -134 ps after about 7,500 buffers and was stopped.

3. Fix and second clock tree
============================

Each SRAM now hangs on its bank's gated clock through a buffer of its own
(BUFx4f) placed beside the clock gate. At the slow corner the ungated
registers are clocked at 351 to 377 ps, the gated ones at 366 to 395 ps and
the SRAMs at 333 to 367 ps, 25 to 45 ps ahead of their bank's registers.

.. code-block:: text

   [INFO RSZ-0046] Found 5858 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8170 hold buffers.
   worst slack max 60.73
   worst slack min 14.55

Global routing added 932 more hold buffers and found no overflow:

.. code-block:: text

   Total          5051248       1026966           20.33%             0 /  0 /  0
   worst slack max 0.45

``make count-hold`` on the global-route database printed:

.. code-block:: text

   sram_hold_buffers: 90 hold buffers in chains to 1184 SRAM inputs (0.08 an input, longest 1)
   sram_hold_buffers: 9066 hold buffers in the design

The design review's finding R8 budgeted about 4,700 buffers at the SRAM
inputs. The early SRAM clock leaves 90 there. Most of the 9,066 hold buffers
sit on scan and register paths between the clock-gated and ungated branches,
whose skew is about 213 ps at the tree (231 ps at global route). Skew among
registers alone is about 44 ps.

4. Open
=======

Detailed routing was running when this record was written (39,677 markers
after the first pass, about 7,400 after the fourth). No routed database, GDS
or full ``signoff run`` exists yet. The skew between clock-gate pins and
registers is the main cause of the hold buffers and needs the gated branches
balanced. Sign-off runs on the global-route database passed size, structure,
equivalence, rtl, crossings, placement and macros, and failed grid on 1,958
supply pins of buffers added at global route; a hook now connects them after
global route, not yet confirmed on a routed database.
