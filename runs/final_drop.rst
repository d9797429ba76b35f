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

On the layouts of this comparison the final revision is signed off and the
base revision is not (33 pins over the slew limit at SS, then listed in
``signoff/pending``). The base revision has since been routed a third time,
from other global route settings, and signed off (run route3-base-741fa9f,
``closure.rst``, section 17); this comparison was not made again on that
layout, whose flow differs from the final revision's. The figures below are
of the layouts then recorded by ``signoff run --record``: each revision's second
route from the global route stage of commit 2bc17f7 (run route-2bc17f7, 14
threads), finished with the threshold-voltage ECO of commit 54125c9 (runs
vt-base-54125c9 and vt-final-54125c9), with their sign-off runs of
``runs/closure.rst``, sections 12 and 13. Both come from the same flow, so
the comparison shows the atomic-min change alone. They were made by
``scripts/final_drop.py`` (the script of ``make final-drop``, run with one
job at a time beside a routing run) at commit 0b84f9e.

2. Figures
==========

.. include:: final_drop_table.rst

3. The atomic-min compare
=========================

The compare-and-set loop runs from the SRAM's read data through the row
compare, the forward select, the winner test and the write-data mux to the
write-data register, in one cycle at the SRAM pins. The final revision's
32-bit magnitude compare sits in the winner test. At the worst bank the loop
slack fell from +494.8 ps (base, ``g_bank[10]``) to +392.6 ps (final,
``g_bank[3]``), about 102 ps, which is the compare's depth at the slow corner
and within the design plan's 150 ps budget for it. On the final
revision's first route the same figure was +387.7 ps at ``g_bank[2]``. The
loop keeps more than a third of the cycle. Both figures rest on the SRAM's
typical-only timing view and its doubled derate, so they are estimates.

The same compare in each merge buffer replaces the base's equality match by
a match and a magnitude compare per entry, which added 4,792 cells and
545 um2 of cell area (5.3 %) to the final revision on its first route; on
the second routes the final revision has 69,962 cells and 10,775 um2
against the base's 65,823 and 10,295 um2 (4.7 %). Utilization after routing
went from 56.53 % to 57.79 %. The hottest global-route tile moved from the
band at (73.0, 68.4) um in the base (71.0 %) to the west band at
(41.0, 63.8) um in the final revision (70.6 %), where the crossbar's grants
and selects stand, with no overflow on any layer in either revision.

The merge buffers and the loop did not limit the final revision. Its worst
setup paths on the first route were the base's crossbar paths, from the
credit counts to the bank selects, made longer in the fuller west band
(-82.9 ps against -48.3 ps before any ECO). On the second routes, before
the threshold-voltage ECO, the final revision read -68.7 ps and the base
-53.9 ps in the ECO's view; after it, sign-off reads +5.9 ps setup and
+6.4 ps hold on the final revision and +6.5 ps and +3.4 ps on the base.
The base's remaining miss, slew on four long nets, is not in the atomic-min
logic.

4. Not checked
==============

Power and IR drop come from sign-off's power check on the bench workload at
the typical corner, with each SRAM at 3 mW, and are estimates. The base's
figures are of a layout that is not signed off (slew only). The loop session first failed on both
revisions, because it read sign-off's SPEF onto the hierarchical database
and 1,621 lines naming the tree's nets under gated clocks
(``clknet_0_u_ingress/_1648_``) found no net. It now reads sign-off's flat
copy of the layout (``layout/final.odb`` of the sign-off run), which sign-off
itself times, and reads every line.
