.. ---------------------------------------------------------------------------
.. index.rst  Table of implementation runs
.. ---------------------------------------------------------------------------

=======================
Chudleigh-PAU run table
=======================

Every run that decided something is listed in the following table, newest
last. Slack is at the slow corner with 5 % OCV and 30 ps setup uncertainty,
with ideal clocks before the clock tree. Hold is at the fast corner. A dash
means the stage did not produce the figure. Area is the standard-cell area
without the 16 SRAMs (11,235.8 um2).

.. table:: Runs

   ========================  ========  ===========  ======  =======  =========  ========  ======  ==========  ============================
   Run                       Revision  Stage        WNS ps  TNS ps   Hold ps    Overflow  DRC     Area um2    Record
   ========================  ========  ===========  ======  =======  =========  ========  ======  ==========  ============================
   trial-depth4              base      placement    -39.8   -4,382   .          .         .       9,703       trial_synthesis.rst
   trial-depth2              base      synthesis    .       .        .          .         .       8,664       trial_synthesis.rst
   placed-c83a408            base      placement    +127.1  0        -7.2       0         .       9,821       placement.rst
   placed-c83a408            final     placement    +115.2  0        -6.7       0         .       10,520      placement.rst
   cts-40ded8e               base      clock tree   +60.7   0        +14.6      .         .       11,103      clock_tree.rst
   grt-40ded8e               base      global rt.   +0.45   0        +14.9      0         .       11,103      clock_tree.rst
   cts-c6c87b3               final     clock tree   +74.6   0        +14.5      .         .       .           route.rst
   grt-c6c87b3               final     global rt.   +5.89   0        +12.9      0         .       11,698      route.rst
   route-c6c87b3             base      sign-off     -75.7   -756     -20.9      .         0       10,939      route.rst
   eco-trial                 base      ECO route    .       .        .          .         .       .           route.rst
   route-c460aae             final     sign-off     -40.9   -113     +3.1       .         0       11,534      route.rst
   gate-enable-only          base      synthesis    .       .        .          .         .       .           clock_gating.rst
   gate-legalized            base      synthesis    .       .        .          .         .       8,380       clock_gating.rst
   cts-icgx2                 base      clock tree   -129.1  .        -145.9     .         .       .           clock_gating.rst
   cts-unordered             base      clock tree   -57.7   .        -65.5      .         .       .           clock_gating.rst
   grt-all-endpoints         base      global rt.   +2.6    .        .          0         .       .           clock_gating.rst
   cts-0c6dc40               base      clock tree   +33.9   .        -4.2       .         .       10,093      clock_gating.rst
   cts-0c6dc40               final     clock tree   +50.0   .        +9.5       .         .       10,664      clock_gating.rst
   grt-0c6dc40               base      global rt.   +35.3   .        +15.0      0         .       10,203      clock_gating.rst
   grt-0c6dc40               final     global rt.   +30.8   .        +15.0      0         .       10,778      clock_gating.rst
   route-0c6dc40             base      det. route   .       .        .          .         20,479  .           clock_gating.rst
   density-0.55              base      global rt.   +30.2   .        .          0         .       .           clock_gating.rst
   grt-f2de5e9               base      global rt.   +30.2   .        +15.0      0         .       .           closure.rst
   grt-f2de5e9               final     global rt.   +30.6   .        +15.0      0         .       .           closure.rst
   route-f2de5e9             base      det. route   .       .        .          .         30,756  .           closure.rst
   grt-f913601               base      global rt.   +30.0   .        +15.0      0         .       10,239      closure.rst
   grt-f913601               final     global rt.   +30.3   .        +15.0      0         .       10,784      closure.rst
   route-f913601             base      det. route   .       .        .          .         0       .           closure.rst
   route-f913601             base      sign-off     -48.3   -1,453   -37.1      .         0       .           closure.rst
   route-f913601             final     det. route   .       .        .          .         0       .           closure.rst
   eco-dry-a5d883d           base      ECO dry run  +10.8   0        +5.9       .         .       .           closure.rst
   eco-dry-grt-inc           base      ECO dry run  .       .        .          .         .       .           closure.rst
   eco-dry-grt-full          base      ECO dry run  +21.2   .        .          0         .       .           closure.rst
   eco-a5d883d               base      ECO route    .       .        .          .         31,451  .           closure.rst
   eco-ca3bda9               final     ECO          .       .        .          .         .       .           closure.rst
   finish-ca3bda9            base      sign-off     -48.3   -1,453   -8.6       .         0       .           closure.rst
   finish-ca3bda9            final     sign-off     -82.9   -7,489   -6.0       .         0       .           closure.rst
   drt-4-threads             final     det. route   .       .        .          .         7,470   .           closure.rst
   eco-no-neighbours         base      ECO route    .       .        .          .         7,778   .           closure.rst
   eco-cdc5dba               base      ECO          +35.1   0        +10.0      0         .       .           closure.rst
   eco-cdc5dba               base      ECO route    .       .        .          .         11,023  .           closure.rst
   eco-397ae4b               final     ECO          +35.5   0        +10.0      0         .       .           closure.rst
   eco-dry-397ae4b           base      ECO dry run  .       .        .          0         .       .           closure.rst
   eco-a87a784               final     ECO route    +35.5   0        +10.0      0         24,168  .           closure.rst
   eco-a87a784-2             final     ECO route    .       .        .          0         0       .           closure.rst
   eco-7402009               final     sign-off     -168.7  -51,450  -13.8      0         0       .           closure.rst
   vt-final-a629b1e          final     sign-off     +1.1    0        +0.8       .         .       .           closure.rst
   grt-2bc17f7               final     global rt.   +30.6   .        +15.0      0         .       .           closure.rst
   grt-2bc17f7               base      global rt.   +31.4   .        +15.0      0         .       .           closure.rst
   route-2bc17f7             final     det. route   .       .        .          .         0       .           closure.rst
   vt-base-bb26bac           base      sign-off     +0.5    0        -3.8       .         0       10,239      closure.rst
   route-2bc17f7             final     sign-off     +2.8    0        +4.0       .         0       10,775      closure.rst
   vt-final-54125c9          final     sign-off     +5.9    0        +6.4       .         0       10,775      closure.rst
   route-2bc17f7             base      det. route   .       .        .          .         0       .           closure.rst
   vt-base-54125c9           base      sign-off     +6.5    0        +3.4       .         0       10,295      closure.rst
   slew-base-changed         base      ECO route    .       .        .          .         6,414   .           closure.rst
   slew-base-all             base      ECO route    .       .        .          .         0       .           closure.rst
   held-base-m2              base      ECO route    .       .        .          .         92      .           closure.rst
   held-base-named25         base      ECO route    .       .        .          .         5       .           closure.rst
   held-base-halo            base      ECO route    .       .        .          .         125     .           closure.rst
   held-base-named17         base      ECO route    .       .        .          .         44      .           closure.rst
   release-9beaac0           base      sign-off     +6.5    0        +3.4       .         0       10,295      release.rst
   release-9beaac0           final     sign-off     +5.9    0        +6.4       .         0       10,775      release.rst
   skew-base-trial           base      ECO          +6.46   0        -8.17      .         .       .           closure.rst
   skew-final-trial          final     ECO          +9.52   0        -7.20      .         .       .           closure.rst
   grt-fanout-trial          base      global rt.   +30.1   .        .          0         .       .           closure.rst
   skew-final-49771e8        final     sign-off     +9.5    0        +1.8       .         0       10,775      closure.rst
   skew-base-49771e8         base      sign-off     +6.5    0        +3.0       .         0       10,295      closure.rst
   grt-repeat-741fa9f        base      global rt.   .       .        .          .         .       .           closure.rst
   route3-base-741fa9f       base      det. route   .       .        .          .         0       .           closure.rst
   route3-base-741fa9f       base      sign-off     +5.4    0        +3.9       .         0       10,602      closure.rst
   release-route3-base       base      sign-off     +5.4    0        +3.9       .         0       10,602      closure.rst
   grt-final-trial           final     global rt.   +30.3   0        .          0         .       .           closure.rst
   route-final-shared-trial  final     sign-off     +5.2    0        +0.5       .         0       11,058      closure.rst
   release-1.1-part1         base      global rt.   +30.7   0        +29.5      0         .       .           release.rst
   release-1.1-part1         final     global rt.   +30.3   0        +26.1      0         .       .           release.rst
   release-1.1-part2         base      sign-off     +5.6    0        +3.0       .         0       10,602      release.rst
   release-1.1-start2        base      global rt.   +30.7   0        +29.5      0         .       .           release.rst
   release-1.1-start2        final     global rt.   +30.3   0        +26.1      0         .       .           release.rst
   release-1.1-start2        final     det. route   .       .        .          .         0       .           release.rst
   ========================  ========  ===========  ======  =======  =========  ========  ======  ==========  ============================

Hold before the clock tree is reported for reference only. It is repaired
after the tree is built. Overflow is that of a trial global route on the
placed database, or of the global route itself. The clock-tree and
global-route areas are taken after global route. Sign-off rows give the
worst slack over the corners and modes of ``signoff run``, with extracted
parasitics, the router markers that its ``routing`` check found, and its own
cell area. The base ECO stopped in detailed routing (DRT-1231) and produced
no database. From the gated netlist on, the runs named by a commit were made
in the frozen outline. ``gate-enable-only`` gated only registers whose enable
has priority over their reset (218 gates) and was superseded.
``cts-icgx2`` and ``cts-unordered`` are the first gated clock trees, with the
bank gate an ICGx2 and with chains stitched by location; both were stopped in
hold repair. ``grt-all-endpoints`` repaired every endpoint under the 30 ps
margin and was stopped when it stalled; its figure is the worst slack it had
reached. ``route-0c6dc40`` was stopped after three passes of detailed routing,
and its DRC figure is the router's marker count then. ``density-0.55`` placed
the base at a target density of 0.55 and was stopped in hold repair at global
route. ``route-f2de5e9`` was stopped in the second pass of detailed routing,
and its DRC figure is the router's count at 60 % of that pass. The
``grt-f913601`` rows reuse the placement and clock tree of ``grt-f2de5e9``
with the layer capacities of ``flow/hooks/pre_global_route.tcl``. The
sign-off row of ``route-f913601`` is without the finish-stage ECO; its
parasitics check failed on 64 nets and its power and IR checks stopped
(closure.rst, section 5). The ECO dry runs stop at the ECO's detailed
routing and give the flow's own slack on placement estimates for the changed
nets: ``eco-dry-a5d883d`` is the first form of the ECO (no slew margin,
incremental global route), ``eco-dry-grt-inc`` the second, stopped after 57
minutes in incremental global route, and ``eco-dry-grt-full`` the third, with
the whole design routed globally. ``eco-a5d883d`` was stopped in the first
pass of its detailed routing, and its DRC figure is the router's count at
80 % of that pass; ``eco-ca3bda9`` was made up to its detailed routing and
stopped there, since one router runs at a time. The ``finish-ca3bda9`` rows
are the routed layouts of ``route-f913601`` finished without the ECO.
``drt-4-threads`` routed the final revision's global-route database again on
four threads to measure the router's memory, and was stopped at 40 % of its
first pass; its DRC figure is the router's count then.
``eco-no-neighbours`` is the base ECO without removing the wires of nets on
neighbouring cells, stopped at 50 % of the first pass of its detailed
routing; its DRC figure is the router's count then.
The ``ECO`` rows of ``eco-cdc5dba`` and ``eco-397ae4b`` give the ECO's own
view after its repairs and before its routing, with sign-off's port
reference and the changed nets on placement estimates, and the global
route's overflow. ``eco-cdc5dba`` stopped in its router's third pass on
DRT-1231, routed again and was stopped by hand in the second attempt; its
DRC figure is the router's count then. ``eco-397ae4b`` was stopped at its
routing. ``eco-a87a784`` routes with every signal wire removed and was
stopped at 30 % of its second pass; its DRC figure is the router's count
then. ``eco-a87a784-2`` is the same ECO run to the end of its routing (no
violation), after which the stage stopped on an unset variable and wrote no
database. ``eco-7402009`` is the same ECO finished, with sign-off's slack
and electrical checks only (``--only slack,electrical``).
``vt-final-a629b1e`` is the route of ``route-f913601`` finished with the
threshold-voltage ECO (a development state of commit a629b1e's script), with
sign-off's slack, electrical and clocks checks only; ``vt-base-bb26bac`` is
the base's route finished with the committed ECO and ``signoff run
--record``. The ``grt-2bc17f7`` rows are the global route stage with its own
hook (slew margin, clock sink buffers, sign-off's port reference,
resistance-aware layers) on the clock tree databases of ``grt-f913601``, each
in a folder of its own; ``route-2bc17f7`` is the final revision routed from
it and finished with the threshold-voltage ECO of commit bb26bac.
``vt-final-54125c9`` is the same route finished again with the ECO of commit
54125c9, whose targets are passed in ps, and ``signoff run --record``.
The base revision's ``route-2bc17f7`` row is its route from the same global
route stage, and ``vt-base-54125c9`` that route finished with the ECO of
commit 54125c9 and ``signoff run --record`` (SIGNOFF OPEN on slew alone).
``slew-base-changed`` is the slew ECO (``flow/eco_slew.tcl``) on that route
with the other wires kept, stopped after its router had stopped twice on
DRT-1231; its DRC figure is the router's count after its last full pass.
``slew-base-all`` is the same ECO routing the whole design again, stopped
after its routing, which left 54 slew pins on the new wires. The
``held-base`` rows are the slew ECO routing among the other wires held as
special wiring (``PAU_SLEW_ROUTE=held``), with the settings of their row of
``closure.rst``, section 14; none reached a routed database, and each DRC
figure is the router's count at the end of its last session (named25 failed
in its fifth and last session; the others were stopped).
The ``release-9beaac0`` rows are release 1.0: ``make signoff`` from a clean
clone of commit 9beaac0, with the sign-off runs in it (``release.rst``). The
``skew-*-trial`` rows are the recorded routes finished again with the
register spread step on (``PAU_VT_SKEW=1``), with the ECO session's own
slack at its end (its hold is not sign-off's, ``closure.rst``, section 15).
The ``skew-*-49771e8`` rows are the same layouts recorded by ``signoff run
--record`` (section 16); the final revision's is still the recorded layout. ``grt-fanout-trial`` is
the base revision's global route stage with a fanout limit of 32 and a 45 %
slew margin, with the slack of its saved database read again (section 16;
first misread as -7.0 ps). ``grt-repeat-741fa9f`` is the same stage run
again at commit 741fa9f, whose database written as DEF, route guides and
SDC equal the trial's (section 17; its slack was not read). The
``route3-base-741fa9f`` rows are the trial's database routed and finished,
and the layout recorded by ``signoff run --record``, SIGNOFF PASS (section
17); ``release-route3-base`` is ``signoff run --release`` on it, SIGNOFF
PASS. ``route-final-shared-trial`` is that stage routed and finished, whose
sign-off run passed every design check and failed only its comparison with
the recorded final layout (closure.rst, section 18); ``release-1.1-part1``
is the release 1.1 run's first part, stopped in the base revision's
detailed route (section 18); its global route rows give the slack of the
saved databases by ``make grt-slack``, and ``release-1.1-part2`` is a
``signoff run`` of the base revision's layout from the same build, made in
part 2 beside the final revision's finish stage (``release.rst``, section
6). ``release-1.1-start2`` is the release 1.1 run started again from a new
clone after the first start's build folder was lost (``release.rst``, section
7), with its global route slack by ``make grt-slack``. ``grt-final-trial`` is the final revision's global route stage with the
base's settings (section 18), routed as ``route-final-shared-trial``.

The records are listed below.

- ``trial_synthesis.rst``: cell counts by merge depth, and the choice of 2.
- ``placement.rst``: both revisions placed in the derived outline.
- ``bench_yosys_form.rst``: the mutant check's clean run and the winner-queue
  write.
- ``own_checks.rst``: the project's own checks on deliberate faults.
- ``clock_tree.rst``: the base clock tree with early SRAM clocks, and global
  route.
- ``route.rst``: the final revision's clock tree and global route, detailed
  routing, the first sign-off of both revisions and the ECO trials.
- ``clock_gating.rst``: clock gating throughout, the balanced tree, the scan
  order, the second outline, and the clock tree and global route of both
  revisions in it.
- ``closure.rst``: placement at 0.55, the layer capacities of global route,
  detailed routing and sign-off in the frozen outline, the routing ECO, the
  threshold-voltage ECO, both revisions' second routes, the slew ECOs and
  the register spread step.
- ``final_drop.rst``: base against final on the routed layouts of the frozen
  outline.
- ``release.rst``: releases 1.0 and 1.1, ``make signoff`` from a clean
  checkout.
- ``port_figures.rst``: the command and counter figures of the interface
  specification, from bench traces and the RTL.
- ``signoff.csv``: the figures of the recorded sign-off runs, written by
  ``signoff run --record``.

The placed layouts of the first outline are ``pau_base_placed.png`` and
``pau_final_placed.png``, and the routed ones ``pau_base_routed.png`` and
``pau_final_routed.png``. The routed base and final revisions of the
frozen outline (``route-f913601``) are ``pau_base_routed_frozen.png`` and
``pau_final_routed_frozen.png``, and the final revision's second route
(``route-2bc17f7``) is ``pau_final_routed_second.png``, and the base
revision's second route ``pau_base_routed_second.png``.
