.. ---------------------------------------------------------------------------
.. clock_gating.rst  Gated netlist, balanced tree and second outline
.. ---------------------------------------------------------------------------

=====================================================
Run record: gated netlist, balanced tree and outline
=====================================================

1. Runs
=======

The netlist changes were tried in work folders of their own on eight
threads, base revision first, then both revisions in the outline derived from
the gated netlist: synthesis, floorplan, placement, clock tree and global
route. Figures are the flow's own, with placement or global-route parasitics,
unless a check of the project is named.

2. Clock gating
===============

The first routed layouts held about 10,000 of their 12,200 flip-flops through
load-enable multiplexers, and only the 16 bank gates of the RTL existed.
Synthesis now runs Yosys's ``clockgate`` pass ahead of flip-flop mapping
(``flow/synth.tcl``). A first trial gated only registers whose enable has
priority over their reset, 218 gates. Legalizing reset-over-enable registers
to enable-over-reset types first, with the reset joined to the enable, raised
that to 307 gates. The scan swap joins every gate's test enable to
``scan_en`` (307 joined, log line FLW-0903).

.. table:: Base netlist before and after gating

   ===========================================  ===========  ===========
   Figure                                       Ungated      Gated
   ===========================================  ===========  ===========
   Cells at synthesis                           68,232       52,644
   Area at synthesis, with SRAMs (um2)          19,943.9     18,483.1
   Cells after the scan swap                    68,189       52,616
   Cell area after the scan swap (um2)          9,821.0      8,380.3
   Clock gates                                  16           323
   Flip-flops behind a gate                     8,368        11,215
   Flip-flops loading every cycle               865          929
   Enable multiplexers without a listed reason  2,962        0
   Power, bench workload (mW)                   116.9        not measured
   ===========================================  ===========  ===========

The ungated column of the gating figures is ``make check-gating`` on the first
routed base database, the gated column on the trial placement. The 307
flip-flops of the gated netlist that still hold their value in logic are
listed by ``make check-gating`` with their reason: age-order bits, valid
flags, counters, the command state machine and single flip-flops under an
enable of their own.

The bank gate was an ICGx2. After the first gated clock tree it drove the
roots of the bank's register tree, of its inner gates' tree and of the SRAM's
clock buffer, with 125 ps of delay and 300 ps of slew at the slow corner:

.. code-block:: text

   3   38.88  314.53  128.76  440.07 ^ g_bank[5].u_bank.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)

The wrapper now holds an ICGx4, which gave 36 ps and 23 ps in the next tree.

3. Clock tree
=============

The first gated tree came out of the tree builder with its latency balancing
(CTS-0036, 234 delay buffers) and still left the registers of ``clk`` spread
over 150 ps, mostly because of the ICGx2 above. With the ICGx4 the spread was
517 to 617 ps (probe of the placed database, both corners loaded). The flow
now measures every register's arrival after the tree and adds delay cells
ahead of each early branch (``flow/clock_balance.tcl``):

.. code-block:: text

   clock_balance: clk round 0, target 576.2 ps, 294 delay cells
   clock_balance: clk round 1, target 576.2 ps, 227 delay cells
   clock_balance: clk round 2, target 576.2 ps, 69 delay cells
   clock_balance: clk registers from 505.4 to 582.9 ps before, 551.2 to 582.1 ps after

``make check-skew`` on the trial tree of the base revision, one corner a
session:

.. code-block:: text

   clock_skew: clk   insertion      registers  12375    553.3    568.5    585.7    32.4
   clock_skew: clk register spread 32.4 ps over 12375 registers, limit 50 ps at the slow corner in func mode
   clock_skew: clk   insertion      registers  12375    318.3    329.2    342.4    24.1
   clock_skew: clk register spread 24.1 ps over 12375 registers, limit 50 ps at the slow corner in func mode

The SRAMs lead the register mean by 13 to 43 ps at the slow corner and 11 to
31 ps at the fast corner.

Balanced, the tree still needed hold repair on 13,145 endpoints, and the repair
was stopped after about 1,750 buffers. Nearly all of them were shift paths:
the chains were stitched by location before the tree, so neighbours in a chain
sat on branches that part near the root, and the early and late derates on
those long uncommon clock paths outweighed the clock-to-output delay. After
the tree the chains now keep their flip-flops and take them in clock-tree
order (``pau::scan::order_by_clock``). A probe of the same tree then counted
79 of 12,451 scan inputs with less than 15 ps of hold slack. Hold buffers
after the tree, by ``make count-hold``:

.. table:: Hold buffers after the tree, base

   =====================  =========================  ==========================
   Cause                  First layout (ungated)     Gated, balanced, ordered
   =====================  =========================  ==========================
   SRAM inputs            90                         122
   Shift paths            not counted                1,221
   Functional paths       not counted                6,514
   All                    9,066                      7,857
   =====================  =========================  ==========================

The aim of 2,500 is missed. Most functional hold buffers stand on transfers
without logic between registers on branches that part near the root: the
compaction queues' data from the banks' winner registers (910 endpoints), the
lane buffers' data from the input ports (500 and 256), and the banks' landing
and read registers from the crossbar (491 and 467). At the fast corner the
derates on about 280 ps of uncommon clock path take about 28 ps there, and
with the 8 ps of hold uncertainty and the flow's 15 ps margin that exceeds
the clock-to-output delay. A shorter tree or placing those register pairs on
shared branches would cut them. Neither was tried.

4. Reset and test-mode distribution
===================================

The reset synchronizers are now kept as modules in synthesis, so the
test-mode gate stays at their outputs and the synchronized reset net leaves
it. In the trial placement the core's gate is a NOR2x2 of the synchronizer's
inverted reset and ``test_mode`` (``u_core_reset/_11_``), and its net
``core_reset`` drives four buffers of a tree that placement's repair built,
where the first layouts had left the inverted ``test_mode`` on one INVx1. The
figures of the electrical check before routing are in section 6.

5. Scan ports
=============

Each scan port now has a BUFx2 beside its pin, inserted when the chains are
stitched, so no port meets a flip-flop.

6. Clock tree and global route in the frozen outline
===================================================

Both revisions were then taken through the clock tree and global route in the
outline of section 11.1 of the plan, with the setup margin of 30 ps and repair
on the worst tenth of the endpoints under it (``flow/config.mk``). A first
global route of the base with repair over all 699 endpoints under the margin
stalled for more than ten minutes at +2.6 ps on port paths and was stopped.
The flow's figures are given in the following table, with placement
parasitics after the tree and global-route parasitics after global route.

.. table:: Clock tree and global route, frozen outline

   ====================================  ==============  ==============
   Figure                                Base            Final
   ====================================  ==============  ==============
   Setup after the tree, before repair   -19.8 ps        -25.2 ps
   Setup after the tree                  +33.9 ps        +50.0 ps
   Hold after the tree                   -4.2 ps         +9.5 ps
   Hold buffers after the tree           7,982           7,384
   Setup at global route, before repair  -146.4 ps       .
   Setup at global route                 +35.3 ps        +30.8 ps
   Hold at global route                  +15.0 ps        +15.0 ps
   Hold buffers added at global route    1,084           1,233
   Global-route usage, overflow          22.78 %, 0      22.99 %, 0
   Cells, cell area after global route   65,590          70,332
                                         10,202.9 um2    10,777.8 um2
   SLVT share (make check-slvt)          9.2 %           9.3 %
   ====================================  ==============  ==============

The worst paths at global route before repair ran from the crossbar's grant
logic into ``u_crossbar.bank_parent`` and ``bank_row``, the sixteen 41-bit
selects, which repair brought to the margin with 78 buffers and 131 resized
cells in the base. ``make count-hold`` on the global-route databases:

.. code-block:: text

   base:  sram_hold_buffers: by cause: 123 at SRAM inputs, 1419 on scan paths, 7345 on functional paths
   final: sram_hold_buffers: by cause: 156 at SRAM inputs, 1393 on scan paths, 6985 on functional paths

Slew, capacitance and fanout before routing were read in both modes with
placement parasitics on the global-route databases
(``report_check_types -max_slew -max_capacitance -max_fanout -violators``,
both corners loaded). There was no capacitance or fanout violation. One pin in
the base and two in the final were over the 320 ps slew limit in both modes,
against 341 pins in the first layout:

.. code-block:: text

   base:  scan_out[14]_buffer/A                      320.00  337.48  -17.48 (VIOLATED)
   final: u_compact.winner_credit[4]$_SDFF_PP0_/SI   320.00  360.24  -40.24 (VIOLATED)
   final: scan_out[14]_buffer/A                      320.00  337.60  -17.60 (VIOLATED)

Both are scan connections that the clock-tree order made long: the last
flip-flop of chain 14 sits far from its port buffer, and one scan input of the
compaction unit is reached across the band. The flow's repair at global route
reads global-route parasitics and did not report them. They are left to the
ECO on the routed database, which repairs slew with extracted parasitics.

7. Detailed routing of the base revision
========================================

The base revision's global-route database was routed on eight threads. The
router converged far more slowly than in the first outline, and the run was
stopped after three passes, when it was clear that it would not end within
the session:

.. table:: Router violations after each pass, base

   ======  ======================  ============================
   Pass    First outline           Frozen outline
   ======  ======================  ============================
   0       39,677 (21 min)         48,641 (45 min)
   1       11,213 (26 min)         21,582 (65 min)
   2       converging              20,479 (47 min)
   ======  ======================  ============================

Most markers after the third pass are on M2 to M4, where cells' pins are
reached:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   1851     90    890     20    648     14    114
   eolKeepOut           0   5748      0   1925      0   2384      0    459
   EOL                  0   1423      0    590      0    455      0     94
   Metal Spacing       24    560      0   1357      0    354      0     90

Global route had no overflow, but its hottest tiles, in the band over the
crossbar's select logic between x = 70 and 105 um, read 74.4 % against 67.1 %
in the first outline (``make congestion``). The placement is lopsided: in the
band between y = 63 and 87 um the cells cover 41 % of the area at x = 70 to
105 um and 52 % at x = 20 to 55 um, with 16 to 17 pins a square micron, but 6 %
at x = 200 to 245 um. The crossbar's 13,900 cells stand between the ingress
pins and the banks and the placer packs them to its target density of 0.62 in
a band that is now 10.5 um lower.

A placement at a target density of 0.55 (work folder of its own, four threads)
spread the same regions to 37 % and 46 % with 15 and 14 pins a square micron,
and the east of the band to 11 %, close to the first outline's 39 % and 52 %.
After the tree it read +40.5 ps of setup and +8.2 ps of hold with 7,961 hold
buffers, and global route had no overflow at 24.33 % usage. Repair at global
route brought setup from -6.9 ps to +30.2 ps, at the margin, with 152
resized cells and 77 buffers; its hold repair (1,381 endpoints) had not ended
when this record was written, and the layout was not routed. The density of
0.55 is now the flow's setting, so both revisions are to be placed again
before they are routed.

8. Open
=======

- No layout of the frozen outline is routed, so no sign-off item has been run
  on one. The first outline's misses stay in ``signoff/pending`` with what was
  done about each.
- Hold buffers stay near 8,900 (base) and 8,500 (final) against the aim of
  2,500, for the cause given in section 3.
- The power of the bench workload on the gated netlist is not measured, since
  sign-off's power item needs the routed layout.
