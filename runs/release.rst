.. ---------------------------------------------------------------------------
.. release.rst  Releases 1.0 and 1.1: make signoff from a clean checkout
.. ---------------------------------------------------------------------------

=========================
Run record: releases
=========================

Sections 1 to 5 hold release 1.0, and sections 6 onwards release 1.1.

1. What was run
===============

Release 1.0 is commit 9beaac0. The release run is ``make signoff`` from a
clean clone of that commit, with an empty build folder (a plain folder of
the clone, not a link), HOME set to a new empty folder, and the Makefile's
fixed thread counts (``NUM_CORES`` 8; global route 4, detailed routing 14
and the finish stage 14 threads), under ``/usr/bin/time -v``. The clone was
made in the machine's cache folder, so that it outlives the end of a
working session. ``make signoff`` builds both revisions from the RTL to GDS
and their hand-off views, runs ``signoff run`` on ``signoff/pau.toml`` and
``signoff/pau_final.toml``, and then every own check (the Makefile's
``SIGNOFF_STEPS``).

A working session here ends at eight hours, its end stops every run, and
``make signoff`` takes longer than the part of a session that is left after
the other work; so the run went in two parts. Part 1 was stopped by hand at
the end of a session, 12 min into the base revision's detailed routing.
Part 2 ran the same command in the same clone and build folder: make kept
the stages that part 1 had completed (synthesis to global route of both
revisions), and the base revision's detailed routing started again from
its global route.

.. table:: The two parts of the release run (2026-12-28, UTC)

   ======  ==========  ==================  ==========  =============================================
   Part    Start       End                 Wall time   What ran
   ======  ==========  ==================  ==========  =============================================
   1       02:38       03:31, stopped      53 min      synthesis to global route of both revisions,
                                                       side by side; 12 min of the base revision's
                                                       detailed routing
   2       03:41       08:34               4 h 53 min  detailed routing, finish stage and views of
                                                       each revision, both sign-off runs and the
                                                       own checks
   ======  ==========  ==================  ==========  =============================================

The build, from synthesis to the final revision's views, took 4 h 47 min of
wall time without the stopped 12 min and the gap between the parts (41 min
in part 1 up to both global routes, 4 h 6 min in part 2 up to 07:47), and
the sign-off steps 47 min after it. The largest process was the base
revision's detailed routing: ``/usr/bin/time -v`` of part 2 gives a maximum
resident set of 33,581,736 kB (33.6 GB); the final revision's routing took
33.2 GB. ``make signoff`` used 885 % of a core on average over part 2.

2. Stage times
==============

From the stage logs of the clone (``Elapsed`` of each ORFS step, summed by
stage). Synthesis, floorplan, placement, the clock tree and global route of
the two revisions ran side by side in part 1; every later stage that may
route ran alone, as the Makefile orders it.

.. table:: Stage wall times of the release run

   ==================  ============  ============  ======================
   Stage               Base          Final         Threads
   ==================  ============  ============  ======================
   Synthesis           1 min 19 s    1 min 25 s    8
   Floorplan           45 s          45 s          8
   Placement           4 min 33 s    4 min 37 s    8
   Clock tree          7 min 6 s     6 min 11 s    8
   Global route        27 min 5 s    21 min 46 s   4
   Detailed routing    1 h 45 min    1 h 30 min    14 (33.6 and 33.2 GB)
   Finish: ECO,        22 min 56 s   24 min 51 s   14
   report and GDS
   ==================  ============  ============  ======================

The base revision's views were written beside the final revision's finish
stage, and the final revision's views after it.

3. Verdicts
===========

``make signoff`` ended with exit status 2, since five of its 19 steps
failed. Four of them are the open items that the README lists; the fifth
was not the design's:

- ``signoff run signoff/pau.toml`` was killed by the machine's out-of-memory
  killer about two minutes in (``Killed``, after its coverage check). Beside it
  ran two other sign-off runs (this record's ``--release`` runs, section 5)
  and two threshold-voltage ECO trials of ``closure.rst``, section 15, all
  started by hand; the memory of all of them together exceeded the
  machine's 48 GiB, and the kernel also ended the final revision's first
  ``--release`` run. The same command was run again by hand in the same
  clone and build folder once the others had ended (08:08 to 08:21, 13 min,
  10.6 GB), and its verdict stands for the step below.
- ``make check-skew`` failed on both revisions: 66.3 ps (base) and 70.3 ps
  (final) at the slow corner against the check's 50 ps.
- ``make check-views`` failed on both revisions in one of eight steps: the
  fast Liberty view's ``out_valid[0]`` is 5.6 ps (base) and 5.2 ps (final)
  early against the check's 5 ps.

.. table:: Verdicts of the release run

   =========================================  ======================================  ======================================
   Step                                       Base                                    Final
   =========================================  ======================================  ======================================
   ``signoff run``                            SIGNOFF OPEN: 27 passed, electrical     SIGNOFF PASS: 29 passed
                                              open (33 slew pins at SS, the pending
                                              row); run again by hand, see above
   ``make check-pins``                        PASS, 914 entries identical
   ``make check-reset``                       PASS, 4 runs of 30 cases                PASS, 4 runs of 30 cases
   ``make check-scan``                        PASS, 16 of 16 chains                   PASS, 16 of 16 chains
   ``make check-utilization``                 PASS, 51.50 %                           PASS, 52.94 %
   ``make check-slvt``                        PASS, 9.9 % of 65,823 cells             PASS, 10.6 % of 69,962 cells
   ``make count-hold``                        8,207 (57 at SRAM inputs)               7,400 (43 at SRAM inputs)
   ``make check-gating``                      PASS, 11,215 of 12,451 gated            PASS, 11,216 of 12,453 gated
   ``make check-skew``                        FAIL, 66.3 ps (slow, func)              FAIL, 70.3 ps (slow, func)
   ``make check-views``                       FAIL, 7 of 8 steps (fast Liberty)       FAIL, 7 of 8 steps (fast Liberty)
   =========================================  ======================================  ======================================

In the clone, ``signoff run`` finds no lock folder beside the project and
marks its lock check N/A. ``signoff lock`` in the working checkout, where
the lock folder is, passed at the same commit's limits file.

4. Against the README and the recorded runs
===========================================

Every figure that ``signoff run --record`` wrote for the recorded runs
(``signoff.csv``: 15 figures for each configuration, among them setup and
hold slack, cell area, wire length, power and the bench figures) equals the
release run's figure, so the release run rebuilt the layouts of runs
vt-base-54125c9 and vt-final-54125c9: base setup +6.5 ps and hold +3.4 ps,
final setup +5.9 ps and hold +6.4 ps, the same 33 slew pins at SS on the
base (worst 339.2 ps at SS, 348.2 ps at FF). The own checks gave the
README's figures, and the router's violation counts after each pass
equalled those of the recorded routes. The database hashes in the stage
logs differ from the recorded ones, since the databases hold the clone's
paths.

The README said that a clean ``make signoff`` takes about seven hours; the
release run's build took 4 h 47 min and its sign-off steps 47 min, and the
README now gives these figures.

5. The release bars
===================

``signoff run --release`` was run on both configurations in the same clone,
by hand, after the layouts were built (HOME empty as above):

- ``signoff/pau.toml --release`` (07:24 to 07:39, 10.8 GB): **SIGNOFF
  FAIL**, 27 passed, failed: electrical. The release bars allow no open
  item, and the base's slew row is open; every other check passed as in the
  plain run.
- ``signoff/pau_final.toml --release`` (08:22 to 08:36, 12.6 GB): **SIGNOFF
  PASS**, 29 passed. Its first start at 07:47 was ended by the
  out-of-memory killer (section 3) and gave no verdict.

Release 1.0 therefore goes out with the final revision signed off and the
base revision open on slew alone, the miss that the closure record lets
stand after five attempts (``closure.rst``, sections 13 and 14): 33 pins at
SS over 320 ps, worst 348 ps at FF, on the far loads of four long nets in
the crossbar's band.

6. Release 1.1: what was run
============================

Release 1.1 is commit d243b12, the first with one flow for both revisions
(``closure.rst``, section 18). The release run is ``make signoff`` from a
clean clone of that commit, set up as for release 1.0 (section 1): an empty
build folder inside the clone, HOME set to a new empty folder, the
Makefile's fixed thread counts (``NUM_CORES`` 8; global route 4, detailed
routing 14 and the finish stage 14 threads), under ``/usr/bin/time -v``, in
the machine's cache folder. Since release 1.0, ``make signoff`` finishes
the base revision and writes its views while the final revision is routed.

The run goes in parts across working sessions, each part the same command
in the same clone and build folder, so that make keeps the stages that an
earlier part completed.

.. table:: The parts of the release 1.1 run (UTC)

   ======  ================  ======================  ==========================================
   Part    Start             End                     What ran
   ======  ================  ======================  ==========================================
   1       2026-12-28 20:03  2026-12-29 ~02:10,      synthesis to global route of both
                             stopped                 revisions side by side (to 21:40); the
                                                     base revision's detailed routing, held
                                                     from 21:41 to 01:37 (process group
                                                     stopped, so that it did not run beside
                                                     the trial route of ``closure.rst``,
                                                     section 18) and stopped in its first
                                                     passes at the session's end
   2       2026-12-29 02:11  2026-12-29 ~08:00,      the base revision's detailed routing from
                             stopped                 its global route (02:12 to 04:16); the
                                                     final revision's detailed routing (to
                                                     06:24) beside the base revision's finish
                                                     stage and views (to 05:02); the final
                                                     revision's finish stage from 06:25,
                                                     stopped at the session's end
   ======  ================  ======================  ==========================================

Global route on the stages' own wire estimate (``make grt-slack``, run from
the working checkout on the clone's databases): base setup +30.7 ps and hold
+29.5 ps, final setup +30.3 ps and hold +26.1 ps, at the slow corner. The
final revision's stage equals that of run ``grt-final-trial`` in every
figure of its metrics file.

Stage times of the base revision so far (``scripts/stage_times.py`` on the
clone's log folder; the largest step of each stage as its peak memory):

.. table:: Base revision's stage times in the release 1.1 run

   ==================  ============  ===========  ==============================
   Stage               Wall time     Peak memory  Threads, beside
   ==================  ============  ===========  ==============================
   Synthesis           1 min 15 s    0.8 GB       8, beside the final revision
   Floorplan           46 s          1.0 GB       8, beside the final revision
   Placement           7 min 0 s     1.7 GB       8, beside the final revision
   Clock tree          9 min 2 s     2.3 GB       8, beside the final revision
   Global route        1 h 16 min    4.0 GB       4, beside the final revision
   Detailed routing    1 h 57 min    34.0 GB      14, alone (part 2)
   Fill                12 s          1.1 GB       .
   Finish: ECO,        37 min 5 s    5.0 GB       14, beside the final
   report and GDS                                 revision's detailed routing
   ==================  ============  ===========  ==============================

The final revision's detailed routing took 2 h 15 min at 34.6 GB. Its
routed database gives the same slack before the finish stage's ECO as the
trial route of ``closure.rst``, section 18 (setup -87.64 ps, hold -13.42
ps, TNS -9,327.82 ps, on the ECO's extracted wires), and the stage's first
steps print the same lines, so its finish stage is expected to take about
as long as the trial's (2 h 56 min).

**The base revision from the release build, before the sign-off steps.**
Since ``make signoff`` runs its sign-off steps only after both revisions'
views, the base revision's layout was judged in part 2 by hand from the
same build, once no router ran (06:27 to 06:44, beside the final
revision's finish stage; 10.4 GB): ``signoff run signoff/pau.toml --out
build/signoff/pau_look`` in the clone gave **SIGNOFF PASS** (28 passed;
lock, frozen, antenna, rebuilt, levels and faults not applicable), setup
+5.6 ps and hold +3.0 ps, cell area 10,602 um2, power 111.8 mW, IR drop
1.09 %, clock slew 27.5 ps, and its record check passed against the
recorded third route (``closure.rst``, section 17). The finish stage's ECO
(``scripts/eco_summary.py`` on the stage log): setup -66.03 ps and hold
-15.10 ps before it, +5.63 ps and -2.04 ps on the stage's own view after
it; 819 cells changed (495 LVT to SLVT, 217 LVT to RVT, 88 RVT to SLVT, 19
others; by kind 454 buffers, 234 flip-flops, 122 logic cells, 9 clock
gates); the register spread step moved 90 clock cells (54.9 to 44.9 ps).
The own checks, run from the working checkout on the clone's database:
``make count-hold`` 8,226 hold buffers (57 at SRAM inputs), ``make
check-slvt`` PASS at 10.1 % of 68,194 cells, ``make check-gating`` PASS,
``make check-skew`` PASS (47.4 ps at the slow corner, functional mode) and
``make check-views`` 8 of 8 steps on the clone's views. These are not the
release's verdicts, which come from the sign-off steps of ``make signoff``
and the ``--record`` and ``--release`` runs after it.


7. Release 1.1: second start
============================

The machine was replaced before part 3 could run, and the cache folder with
the clone and its build folder was lost. The release run was therefore
started again, from a new clean clone of the same commit d243b12 with an
empty build folder, set up as in section 6. The figures of section 6 stay as
the record of the first start; the release's verdicts come from the second.

.. table:: The parts of the second start (UTC)

   ======  ================  ======================  ==========================================
   Part    Start             End                     What ran
   ======  ================  ======================  ==========================================
   1       2026-12-29 15:32  2026-12-29 17:37,       ``make signoff``: synthesis to global
                             stopped                 route of both revisions side by side (to
                                                     17:35); stopped by hand 3 minutes into
                                                     the base revision's detailed routing
   2       2026-12-29 17:38  2026-12-29 ~21:25,      ``make REV=final route`` (to 20:05),
                             stopped                 then ``make REV=base route`` beside
                                                     ``make REV=final views`` (its finish
                                                     stage), both stopped at the session's
                                                     end
   ======  ================  ======================  ==========================================

Part 1 was stopped, and part 2 runs the Makefile's own stage targets (the
ones that ``make signoff`` calls, with the same thread counts), in order to
route the final revision first. The final revision's finish stage takes
about 3 hours (section 6) and its route about 2 h 15 min, and neither fits
beside the other route in one working session in ``make signoff``'s order;
with the final revision routed first, its finish stage runs beside the base
revision's route. The stages repeat exactly at a fixed thread count, so the
order does not change the layouts. The last part is ``make signoff`` again,
which keeps the stages already built and runs the sign-off steps.

Both global route databases give the same slack as in the first start
(``make grt-slack`` from the working checkout on the clone's databases): base
setup +30.7 ps and hold +29.5 ps, final setup +30.3 ps and hold +26.1 ps.
The stages to global route took longer than in the first start, as given in
the following table (from the ``Elapsed time`` line of each step's log; the
local CI run, two Verilator builds of the bench and short bench simulations
ran beside them, in all about 30 minutes).

.. table:: Stages to global route in the second start

   ============  ====================  ====================  ====================
   Stage         Base                  Final                 Base, first start
   ============  ====================  ====================  ====================
   Synthesis     2 min 20 s, 0.8 GB    2 min 24 s, 0.8 GB    1 min 15 s
   Floorplan     1 min 27 s, 1.0 GB    1 min 26 s, 1.1 GB    46 s
   Placement     8 min 13 s, 1.7 GB    8 min 28 s, 1.6 GB    7 min 0 s
   Clock tree    12 min 12 s, 2.3 GB   10 min 13 s, 2.3 GB   9 min 2 s
   Global route  1 h 38 min, 4.0 GB    1 h 40 min, 4.2 GB    1 h 16 min
   ============  ====================  ====================  ====================

The final revision's detailed routing took 2 h 27 min at 34.0 GB (``Elapsed
time`` line of its log), with no violation after its 8th pass, against 2 h
15 min in the first start. Its finish stage started at 20:05 and printed the
same slack before the ECO as in the first start and the trial (setup -87.64
ps, hold -13.42 ps, TNS -9,327.82 ps); its setup passes then changed 1,056
cells to SLVT, and the register spread was 80.7 ps before the spread step
(these two were not compared with the first start, whose logs were lost). It
and the base revision's route were stopped at the end of the
session, so the next part starts both again from the final revision's
routed database and the base revision's global route database.
