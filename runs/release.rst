.. ---------------------------------------------------------------------------
.. release.rst  Release 1.0: make signoff from a clean checkout
.. ---------------------------------------------------------------------------

=========================
Run record: release 1.0
=========================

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
