.. ---------------------------------------------------------------------------
.. final_drop.rst  Base against final in the frozen outline
.. ---------------------------------------------------------------------------

==============================================================
Final drop: base against final in the frozen outline
==============================================================

1. Layouts compared
===================

The final revision adds the atomic-min mode to the frozen base RTL by the
patch ``eco/pau_final.patch``: a 32-bit unsigned compare in each bank's
compare-and-set loop and in its merge buffer, and the MIN_MODE bit. Both
revisions are placed and routed in the one frozen outline (39,870 um2) with
identical pins, and ``make check-pins`` finds the 914 entries of both
identical.

Neither layout is signed off. The figures below are of the best routed
databases, the layouts of run route-f913601 finished without the ECO (finish
stage of commit ca3bda9), and of their sign-off runs of
``runs/closure.rst``, section 8. They were made by ``make final-drop``
(``scripts/final_drop.py``) at commit 2624b01 with the loop session's change
of this record, in ``build/final_drop_noeco``. The misses that these layouts
carry are listed in ``signoff/pending`` and in ``runs/closure.rst``.

2. Figures
==========

.. include:: final_drop_table.rst

3. The atomic-min compare
=========================

The compare-and-set loop runs from the SRAM's read data through the row
compare, the forward select, the winner test and the write-data mux to the
write-data register, in one cycle at the SRAM pins. The final revision's
32-bit magnitude compare sits in the winner test. At the worst bank the loop
slack fell from +491.5 ps (base, ``g_bank[14]``) to +387.7 ps (final,
``g_bank[2]``), about 104 ps, which is the compare's depth at the slow corner
and close to the design plan's 150 ps budget for it. The loop keeps more
than a third of the cycle. Both figures rest on the SRAM's typical-only
timing view and its doubled derate, so they are estimates.

The same compare in each merge buffer replaces the base's equality match by
a match and a magnitude compare per entry, which added 4,792 cells and
545 um2 of cell area (5.3 %) to the final revision. Utilization after
routing went from 56.39 % to 57.81 %. The hottest global-route tile moved
from the band at (73.0, 68.4) um in the base (70.4 %) to the west band at
(41.0, 63.8) um in the final revision (72.8 %), where the crossbar's grants
and selects stand, with no overflow on any layer in either revision.

The merge buffers and the loop did not limit the final revision. Its setup
misses are the base's crossbar paths, from the credit counts to the bank
selects, made longer in the fuller west band (-82.9 ps against -48.3 ps,
338 endpoints against 108). These paths are repaired by the finish-stage ECO
on the extracted wires, which reached +14.97 ps on the final revision before
its routing (``runs/closure.rst``, section 9); its routing is not yet done.
Hold misses at FF on the scan-in ports (-8.6 and -6.0 ps) come from the
port reference register of the flow's SDC and are repaired by the same ECO.

4. Not checked
==============

Power and IR drop come from sign-off's power check on the bench workload at
the typical corner, with each SRAM at 3 mW, and are estimates. The figures
were not made on signed-off layouts. The loop session first failed on both
revisions, because it read sign-off's SPEF onto the hierarchical database
and 1,621 lines naming the tree's nets under gated clocks
(``clknet_0_u_ingress/_1648_``) found no net. It now reads sign-off's flat
copy of the layout (``layout/final.odb`` of the sign-off run), which sign-off
itself times, and reads every line.
