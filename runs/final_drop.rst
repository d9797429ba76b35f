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

The final revision is signed off and the base revision is not. The figures
below are of the layouts recorded by ``signoff run --record``: the base's
route of run route-f913601 finished with the threshold-voltage ECO (run
vt-base-bb26bac), and the final revision's second route finished with the
same ECO (run route-2bc17f7), with their sign-off runs of
``runs/closure.rst``, sections 10 and 11. They were made by ``make
final-drop`` (``scripts/final_drop.py``) at commit 8ef32f0 with the
congestion session's layer file corrected (the global route stage's hook now
does more than set layer capacities), into ``build/s4``, and copied here. The
base's misses are listed in ``signoff/pending``. The two layouts come from
different global route stages, so the comparison mixes the atomic-min change
with the change of flow.

2. Figures
==========

.. include:: final_drop_table.rst

3. The atomic-min compare
=========================

The compare-and-set loop runs from the SRAM's read data through the row
compare, the forward select, the winner test and the write-data mux to the
write-data register, in one cycle at the SRAM pins. The final revision's
32-bit magnitude compare sits in the winner test. At the worst bank the loop
slack fell from +491.5 ps (base, ``g_bank[14]``) to +392.6 ps (final,
``g_bank[3]``), about 99 ps, which is the compare's depth at the slow corner
and close to the design plan's 150 ps budget for it. On the final
revision's first route the same figure was +387.7 ps at ``g_bank[2]``. The
loop keeps more than a third of the cycle. Both figures rest on the SRAM's
typical-only timing view and its doubled derate, so they are estimates.

The same compare in each merge buffer replaces the base's equality match by
a match and a magnitude compare per entry, which added 4,792 cells and
545 um2 of cell area (5.3 %) to the final revision on its first route (the
second route's repair at global route added buffers of its own: 69,962
cells and 10,775 um2 against the base's 65,605 and 10,239 um2). Utilization
after routing went from 56.39 % to 57.79 %. The hottest global-route tile
moved from the band at (73.0, 68.4) um in the base (70.4 %) to the west band
at (41.0, 63.8) um in the final revision (70.6 %), where the crossbar's
grants and selects stand, with no overflow on any layer in either revision.

The merge buffers and the loop did not limit the final revision. Its worst
setup paths on the first route were the base's crossbar paths, from the
credit counts to the bank selects, made longer in the fuller west band
(-82.9 ps against -48.3 ps before any ECO). The threshold-voltage ECO and
the second route took the final revision to +2.8 ps setup and +4.0 ps hold;
the base, on its first route with the ECO, reads +0.5 ps setup and -3.8 ps
hold on two scan-in endpoints.

4. Not checked
==============

Power and IR drop come from sign-off's power check on the bench workload at
the typical corner, with each SRAM at 3 mW, and are estimates. The base's
figures are of a layout that is not signed off. The loop session first failed on both
revisions, because it read sign-off's SPEF onto the hierarchical database
and 1,621 lines naming the tree's nets under gated clocks
(``clknet_0_u_ingress/_1648_``) found no net. It now reads sign-off's flat
copy of the layout (``layout/final.odb`` of the sign-off run), which sign-off
itself times, and reads every line.
