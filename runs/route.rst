.. ---------------------------------------------------------------------------
.. route.rst  Detailed routing, timing ECO and sign-off
.. ---------------------------------------------------------------------------

==================================================
Run record: detailed routing, ECO and first sign-off
==================================================

1. Runs
=======

Both revisions were taken from global route to GDS with the flow of commit
c6c87b3 and the ECO hook of the commit that adds this record, at eight threads
for detailed routing and four for the finish stage. The base revision's global
route is the one of the record "Base clock tree and global route". The final
revision's clock tree and global route were made in this pass.

2. Final revision to global route
=================================

The final revision's clock tree and global route were built with the same
scripts. Its figures against the base revision's are given in the following
table (flow estimates, slow corner for setup, fast corner for hold).

.. table:: Final revision against base before detailed routing

   ===============================  ==============  ==============
   Figure                           Base            Final
   ===============================  ==============  ==============
   Starting utilization             51.50 %         53.21 %
   Setup slack, placed              +127.1 ps       +115.2 ps
   Setup slack after clock tree     +60.7 ps        +74.6 ps
   Hold buffers after clock tree    8,170           7,356
   Setup slack after global route   +0.45 ps        +5.89 ps
   Hold slack after global route    +14.9 ps        +12.9 ps
   Global route usage, overflow     20.33 %, 0      20.16 %, 0
   Cell area after global route     11,102.6 um2    11,697.9 um2
   Utilization after global route   54.6 %          56.1 %
   Hold buffers in all              9,066           8,455
   Hold buffers at SRAM inputs      90              48
   SLVT share                       12.4 % placed   13.5 %
   ===============================  ==============  ==============

The atomic-min compare and its merge logic cost 5.4% of cell area and do
not limit timing or routing before detailed routing. The final revision's
clock tree took 12 minutes and its global route 27 minutes at four threads
(base: 7 and 14 minutes at eight).

3. Detailed routing
===================

Detailed routing of the base revision converged in ten passes and 87 minutes
at eight threads, at a peak of 32.4 GB. The router's own lines:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39677.
   [INFO DRT-0199]   Number of violations = 11226.
   [INFO DRT-0199]   Number of violations = 10280.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.

Most first-pass markers were M2 shorts (4,020) and M3 spacing (1,681) among
the standard cells. ASAP7 has no antenna rules, and no repair was needed.

The final revision's detailed routing, run alone after a first attempt was
killed (section 6), converged to 0 markers in 94 minutes at a peak of 32.7
GB, from 40,877 markers after its first pass. Both layouts then went through
the finish stage without the ECO. The flow's own extraction there read a
setup slack of -75.67 ps for the base revision and -40.86 ps for the final,
and a static drop of 1.36 % (base) and 1.65 % (final) on VDD.

4. First sign-off of the base revision
======================================

``signoff run signoff/pau.toml`` on the routed base revision before any ECO
passed 26 checks and failed three. The failing items were:

.. code-block:: text

   fail slew/func/SS: 341 pins over; worst _099382_/B2 1.212 ns (at most 0.32)
   fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[13], scan_in[14], ...
   fail setup/func/SS: -0.075666 ns (at least 0), u_ingress/slot_valid[10]$_SDFF_PP0_/QN
        to u_crossbar.bank_parent[367]$_DFF_P_/D; 40 of 25590 endpoints miss, by 0.7558 ns in all
   fail hold/func/SS: -0.020915 ns (at least 0), scan_in[13] to g_bank[0].u_bank.write_data[33]$_DFFE_PP_/SI
   error run: runs/signoff.csv has no row for pau

Each has its own cause.

- The slew misses are on the inverted ``test_mode``, which synthesis spread
  over the reset gates of every unit. Both modes hold ``test_mode`` by case
  analysis, and the flow's ``repair_design`` leaves constant nets alone, so
  the net kept one INVx1 driver.
- The setup misses are ingress-to-crossbar paths through a BUFx10 with 45
  loads, whose routed wire gave 351 ps of slew and 116 ps of wire delay at the
  next buffer. Global route had estimated +0.45 ps for the same database.
- The scan ports were added after the flow buffered the ports, so some meet a
  flip-flop directly, and ``scan_in[13]`` misses hold on its way to the first
  flip-flop of its chain.
- The record row is written by the first run with ``--record``.

The flow's own extraction in the finish stage read the same -75.67 ps.

5. Timing ECO
=============

A scripted ECO now runs in the finish stage, ahead of the final database, the
DEF and the GDS (``flow/hooks/pre_final_report.tcl``). It extracts the routed
database in a session of its own, because extraction drops the router's
patches, reads the result at both corners, buffers each port that meets
anything but a buffer, repairs slew with ``scan_en`` and ``test_mode``
released, then setup with a 10 ps margin and hold with the flow's 15 ps,
removes the wires of every changed net and routes them again.

On the base revision the ECO printed:

.. code-block:: text

   eco: before repair
   worst slack max -75.67
   worst slack min -12.29
   eco: 19 port buffers inserted
   [INFO RSZ-0038] Inserted 32 buffers in 38 nets.
   [INFO RSZ-0051] Resized 23 instances: 3 up, 0 up match, 0 down, 20 VT
   [INFO RSZ-0032] Inserted 451 hold buffers.
   eco: 1982 nets changed, 1398 wires removed

Its detailed routing then stopped after 54 minutes of the stage:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6581.
   [ERROR DRT-1231] Pin u_ingress/_5457_/A does not have access point
   Error: final_report.tcl, 5 DRT-1231

The pin belongs to a cell that the ECO did not touch. Legalization had moved
cells beside it, and the wire that reached the pin no longer had an access
point. Removing 1,398 wires also left the router 6,581 markers to clear
after its first pass, close to a full route. The hook has since been changed
to lock every unchanged cell during legalization, to repair hold to 5 ps
instead of 15 (extracted parasitics need less margin than the flow's
estimates, and the 15 ps margin had added 451 hold buffers where sign-off
found two endpoints short), to remove the wires of nets beside each changed
cell, and to retry twice on DRT-1231 with the named pin's wire removed. That
version has not been run. Until it has passed once the ECO is off
(``PAU_ECO`` is 0), and no layout of this pass contains it.

6. Runs that failed
===================

The failed runs of this pass are listed in the following table.

.. table:: Failed runs

   ================================  ===================================================================
   Run                               Cause
   ================================  ===================================================================
   base ECO, first trial             ``HOLD_SLACK_MARGIN`` is erased in the finish stage; the ECO now
                                     takes ``PAU_HOLD_MARGIN`` and ``PAU_DONT_USE``
   base ECO, second trial            DRT-1231 after 54 minutes (section 5)
   final detailed route, first       killed by the kernel's out-of-memory handler at 32 GB while the
                                     base ECO's routing took 28 GB beside it; restarted alone
   base sign-off, ``routing``        one routing tile of the sign-off run killed at 9.7 GB by the
                                     out-of-memory handler while the final revision was routing; the
                                     check was run again on its own
   ================================  ===================================================================

Detailed routing peaks at about 32 GB on this design, in the flow and in the
ECO alike, so only one routing run fits on a 48 GB machine at a time.

7. Sign-off of both revisions
=============================

Both revisions were judged without the ECO by ``signoff run --record`` on
their routed databases (``signoff/pau.toml`` and ``signoff/pau_final.toml``),
in both modes at the SS, TT and FF corners. The base run's ``routing`` check
was killed (section 6) and was run again on its own with ``--only routing
--record``, where it passed. The results are given in the following table.

.. table:: Sign-off of the routed revisions

   ======================  ===========================  ===========================
   Item                    Base                         Final
   ======================  ===========================  ===========================
   Verdict                 FAIL                         FAIL
   Checks passed           25, and routing on its own   27
   Setup, func SS          -75.7 ps, 40 endpoints       -40.9 ps, 7 endpoints
   Hold, worst corner      -20.9 ps, 2 endpoints        +3.1 ps
   Slew over 0.32 ns, SS   341 pins, worst 1.21 ns      236 pins, worst 1.43 ns
   Unbuffered scan ports   9                            8
   Router markers          0                            0
   DRC, LVS (traced)       pass                         pass
   Equivalence, gate sim   pass                         pass
   Frozen pins, outline    not applicable               pass
   Static IR drop          1.21 %                       1.21 %
   Power, bench workload   116.9 mW                     117.5 mW
   Cell area (sign-off)    10,938.8 um2                 11,534.2 um2
   Synthesized cells       68,216                       75,873
   ======================  ===========================  ===========================

The failing items were listed in ``signoff/pending`` after the full runs had
started, so both full runs print FAIL. Runs with ``--only slack,electrical``
afterwards read those checks as open, with the same figures. The drc check ran
the deck on 87 of the die's 432 windows, as the tool chooses, and the SRAMs
are black boxes taken as their LEF pins in drc and lvs.

The project's own checks on the routed databases passed: ``make check-pins``
(914 entries identical), ``make check-scan`` (16 of 16 chains in each
revision, 808 flip-flops a chain on ``clk``, 809 on chain 7 of the final
revision, 76 on ``pclk``), ``make check-slvt`` (11.0 % and 13.5 %) and
``make count-hold`` (90 and 48 hold buffers at the SRAM inputs, 9,066 and
8,455 in all). ``make check-reset`` passed on the RTL of both revisions.

8. Not run
==========

The ECO in its present form, and so a layout that passes ``slack`` and
``electrical``, has not been run. ``make signoff`` as a whole has not been run
from a clean checkout. Its steps were run one by one as listed above.
``make views`` was run on the routed base revision (LEF, DEF, netlist, SPEF,
a Liberty view for each corner in a session of its own, GDS and SDC, in
``build/views/pau``) but not on the final revision. On a global-route
database its extraction found no wires and the script stopped as it should.
