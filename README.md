<!-- ---------------------------------------------------------------------------
     README.md  Chudleigh-PAU implementation repository
     --------------------------------------------------------------------------- -->

# Chudleigh-PAU

Chudleigh-PAU is the parent-array atomic update unit of one slice of a
breadth-first-search accelerator. It holds the parent words of 8,192 vertices
in sixteen `fakeram_256x64` SRAM banks, takes up to eight update requests a
cycle on its west edge, applies each as a compare-and-set on its vertex's word,
and sends the winners east on four lanes. Control is APB3 on its own clock. The
block is built flat in ASAP7 for 900 MHz at the slow corner, in two revisions
that share one outline and one pin list: `base`, and `final`, which adds an
atomic-min mode by the patch `eco/pau_final.patch`.

![Routed base revision](runs/pau_base_routed_frozen.png)

The base revision routed in the frozen outline (cells and macros, run
route-f913601): the macros in two rows of mirrored pairs, the logic in the
band between them, ingress on the west edge, egress on the east edge.

## Status

The design is **not signed off**. The first pass routed both revisions to GDS
in a first outline and ran `signoff run` on them (runs/route.rst). Its misses
and the missing clock gating outside the banks led to netlist changes: clock
gating throughout, register copies in the crossbar, the reset synchronizers
kept whole, buffered scan ports, a balanced clock tree and chains ordered by
clock branch. The outline was then derived again from the gated netlist and
frozen (runs/clock_gating.rst).

In the frozen outline both revisions are now routed to no router violation
(runs/closure.rst, sections 4 and 6), with the same pins and outline
(`make check-pins` and sign-off's frozen check pass). Their sign-off runs,
finished without the ECO, fail on setup in the crossbar (-48.3 ps base,
-82.9 ps final), hold on input ports at the fast corner (-8.6 and -6.0 ps),
slew on about a hundred nets of weak placement buffers, and one clock pin
each; routing, DRC, LVS, parasitics, power, IR drop and the function checks
pass (runs/closure.rst, section 8, and runs/signoff.csv).

The finish-stage ECO (`PAU_ECO=1`) repairs these misses on the extracted
wires, with the port reference that sign-off chooses, and reaches +35.1 ps
setup and +10.0 ps hold on the base and +35.5 and +10.0 ps on the final
revision before its routing. Its routing redraws every net. On the final
revision it routed to no violation and was finished (run eco-7402009,
runs/closure.rst section 9), but sign-off's slack check on that layout read
setup -168.7 ps and hold -13.8 ps, worse than without the ECO, and 86 slew
pins against 343: the new route is not the one that the ECO repaired on. The
layouts without the ECO stay the best of both revisions.

The RTL, the outline and the pins are frozen at commit 0c6dc40. The outline is
a core of 264.654 x 143.910 um in a die of 268.974 x 148.230 um (39,870 um2),
sized so that the base scan-inserted netlist starts at 51.5% (Chudleigh-PAU
design plan, sections 6.2, 6.4 and 11.1). It replaced a first outline that had
been sized on a netlist without clock gating outside the banks. From the freeze
on, an RTL change needs a reason from a report, a review or a failing test, and
the outline and pins never change.

## Targets and results

Each figure names the run that made it and the commit of the layout. "Routed"
is the layout of run route-f913601 (flow of commit f913601), finished without
the ECO by the finish stage of commit ca3bda9; sign-off figures are from
`signoff run --record` on it (runs/signoff.csv, runs/closure.rst section 8).

| Target (specification) | Limit | Base | Final | Run |
|---|---|---|---|---|
| Setup slack at 900 MHz, slow corner, OCV | >= 0 | -48.3 ps (108 endpoints) | -82.9 ps (338 endpoints) | signoff run, routed |
| Hold slack, fast corner | >= 0 | -8.6 ps (47 endpoints, scan-in) | -6.0 ps (6 endpoints, scan-in) | signoff run, routed |
| Router markers, DRC, LVS | 0, pass | 0, pass, pass | 0, pass, pass | signoff run, routing, drc and lvs checks, routed |
| Slew, capacitance, fanout, both modes | no pin over | 594 pins over slew at SS (worst 505 ps) | 343 pins over slew at SS (worst 405 ps) | signoff run, electrical check, routed |
| Clock slew, typical corner | <= 60 ps | 76.2 ps, one pin | 83.1 ps, one pin | signoff run, clocks check, routed |
| Parasitics of every net | all | all | all | signoff run, parasitics check, routed |
| Static IR drop per rail | <= 3 % | VDD 1.09 %, VSS 0.92 % | VDD 0.97 %, VSS 0.90 % | signoff run, ir check, routed (estimate: SRAM power is sign-off's 3 mW) |
| Power on the bench workload | reported | 111.0 mW | 111.5 mW | signoff run, power check, routed, TT (estimate, as above) |
| Sustained updates a cycle, random destinations | >= 5 | 5.71 | 5.71 | bench workload, 0c6dc40 |
| Ingress to egress latency, uncontended | <= 10 cycles | 9 | 9 | bench latency, 0c6dc40 |
| Starting utilization | 51.5 % base, <= 56 % final | 51.50 % | 52.94 % | make check-utilization, 0c6dc40 |
| SLVT share of cells | <= 25 % | 9.1 % | 9.2 % | make check-slvt, routed |
| Clock skew among registers of `clk`, slow corner | about 50 ps | 74.3 ps | 85.7 ps | make check-skew, routed, with its SPEF |
| Flip-flops behind a clock gate | every shared enable | 11,215 of 12,451, 307 listed with a reason | 11,216 of 12,453, 308 listed | make check-gating, routed |
| Hold buffers, all (at SRAM inputs) | aim 2,500 | 8,605 (57) | 8,140 (43) | make count-hold, routed |
| Scan shift through all 16 chains | every chain | 16 of 16 | 16 of 16 | make check-scan, routed |
| No unknown control output after each reset | none | pass | pass | make check-reset, 0c6dc40 |
| Hand-off views read back | every step passes | 5 of 6 steps pass; fast Liberty: `out_valid[0]` 5.5 ps early | 5 of 6 steps pass; fast Liberty: `out_valid[0]` 5.1 ps early | make check-views, routed, without the ECO, 849b54c |
| Pin positions, base against final | identical | 914 entries identical | | make check-pins, routed |
| Cells (first estimate 47,000 / 51,000) | planned size | 52,616 | 57,886 | after the scan swap, 0c6dc40 |
| SIGNOFF PASS | required | no: open slack, clocks, electrical | no: slack, clocks, electrical | signoff run signoff/pau.toml and signoff/pau_final.toml, routed |

## What is open

- **Sign-off of both revisions.** The misses above are listed in
  `signoff/pending` with their causes. Most slew pins are on placement's
  BUFx2 and BUFx3 buffers whose own slew was 230 to 320 ps, so that the routed
  wire took their loads over the limit; the clock pins over 60 ps are
  registers that the tree clustered far from their leaf buffers; setup misses
  on the crossbar's credit counts to its bank selects, where global route had
  read +30 ps; hold misses at the input ports, which the flow timed from the
  register that the constraints chose at clock tree synthesis, 20.0 ps (base)
  and 5.5 ps (final) later at FF than the one sign-off chooses.
- **The ECO's routing.** The ECO routes the whole design again (2 h on 14
  threads, about 32 GB, one router at a time). On the final revision the
  routed ECO made setup worse (-168.7 ps on 631 endpoints) and hold worse
  (-13.8 ps), though slew improved (86 pins). Its paths have not yet been
  read against the layout without the ECO.
- **Clock skew.** 74.3 ps (base) and 85.7 ps (final) among the registers of
  `clk` on the routed layouts at the slow corner, against about 50 ps. The
  tree is balanced with placement estimates, and the routed clock wires move
  the groups apart.
- **Hold buffers.** 8,605 (base) and 8,140 (final) against the aim of 2,500.
  Most sit on transfers without logic between registers on branches that part
  near the root, where the 5 % derates on about 280 ps of uncommon clock path
  at the fast corner take about 28 ps (runs/clock_gating.rst).
- **Hand-off views.** `make views` and `make check-views` run on both
  revisions' routed layouts, finished without the ECO. The LEF against the
  DEF, the SDCs, both netlist and SPEF sessions and the slow Liberty views
  pass. The fast Liberty views fail on one arc, `out_valid[0]`, 5.5 ps
  (base) and 5.1 ps (final) early, because its output buffer stands about
  84 um from its pin. The ECO now moves such buffers to their pins
  (runs/own_checks.rst, section 5).
- **Final drop and release.** runs/final_drop.rst compares both revisions on
  the layouts finished without the ECO, which are not signed off. Release 1.0
  is not made. A `make signoff` from a clean checkout routes each revision,
  and with the ECO would route each again, at about 3 h a routing run with
  one router at a time, so it does not complete within one working session
  of this machine. `PAU_ECO` stays 0 by default until an ECO layout has been
  routed and signed off.

## Verification

The self-checking testbench (`tb/pau_tb.sv`) checks the block at its ports
against the reference model (`model/pau_ref.sv`) in twelve runs: workload,
latency, collisions (two seeds), back-pressure (two seeds), commands, drops,
resets (two seeds) and min mode (two seeds; in the base revision it checks
that CONFIG is unmapped). The ordering rules were model-checked in Murphi
before the bank was written (`make model`), and each counterexample of a
seeded fault is a directed case in the testbench.

The figures below come from the CI run of the freeze commit 0c6dc40 (`make test`).

| Check | Result |
|---|---|
| Testbench, base | all 16 items pass |
| Coverage | 3 of 3 items pass |
| Mutants | 2 of 2 items pass, with 5 survivors listed below |
| Flow to global placement, flow checks, early sign-off, floorplan check | pass |

The project's own checks, each seen failing on a bad input (runs/own_checks.rst):

| Target | Checks |
|---|---|
| `make check-scan ODB=...` | traces and shifts all 16 chains of a layout netlist in Icarus, every clock gate's enable held low |
| `make check-reset` | four-state RTL simulation of both revisions, no unknown control output after each reset |
| `make check-pins` | every pin box and the die area of base against final |
| `make check-utilization` | starting utilization of the scan-inserted netlist |
| `make check-slvt ODB=...` | SLVT share of the cells |
| `make check-gating ODB=...` | flip-flops behind a clock gate, and the reason for each that holds through a multiplexer |
| `make check-skew ODB=...` | clock arrival by register group, per clock, mode and corner, one corner a session |
| `make count-hold ODB=...` | hold buffers by cause: SRAM inputs, shift paths, functional paths |
| `make check-floorplan` | placed design and settings against the floorplan and scan plan |
| `make check-views` | hand-off views read back: LEF against DEF, Liberty against the block, SPEF, SDC |
| `make unit-sizes`, `make final-drop`, `make congestion` | tables for the plan and the run records |

Five mutants survive, and none can be seen at the ports within the
specification:

- the reset of one crossbar copy of an entry's valid bit stuck at 0: the copy
  clears from the slot state within two cycles of reset, inside the
  specification's minimum reset length of four;
- a bank's clock-gate enable stuck at 1: the gate only saves power, and every
  register behind it keeps its own enable;
- a bank's `merge` register without its reset shows only under a core reset
  shorter than two cycles;
- `apply_now` also pulsing during a DRAIN copies a pending VERTEX_BASE that
  always equals the live one at that point;
- the APB side's core reset flip-flop stuck at 0 leaves the bridge to its
  port reset, which differs only when `clk` is slower than `pclk`.

Known weaknesses: the testbench does not check the order of winners of
different vertices within one bank (the specification leaves it free), nor
the length of a CLEAR. The four-state check does not catch a missing reset on
the `req_ready` or `pready` flip-flops themselves. The scan check shifts in
zero-delay simulation with both clocks in phase, and does not check capture.
`make check-gating` decides which flip-flops hold through a multiplexer from
the netlist's feedback within four cell levels, so a hold loop longer than
that would count as loading every cycle.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top `pau` |
| `eco/` | the final revision's patch, applied to a copy of `rtl/` by `make final-rtl` |
| `tb/`, `model/` | testbenches, reference model, SRAM and clock-gate simulation models, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl for synthesis, floorplan, pins, power grid, scan, clock tree, ECO |
| `scripts/` | the project's own checks, views and tables |
| `tests/` | generators of the bad inputs for the own checks |
| `signoff/` | sign-off configurations of both revisions, the specification's locked limits, the pending list |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, design review |
| `runs/` | run table, run records, sign-off record and layout pictures |

## Tools

The project needs the sign-off command `signoff` (its checks are the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog (the scan and
reset checks), KLayout, and `rumur` for the protocol models (`make model`, not
run in CI). Detailed routing needs about 32 GB of memory, so only one routing
run fits on a 48 GB machine at a time.

## Test

CI runs `.ci/run`, which installs its packages and calls the test command:

    make test

It runs `signoff run signoff/pau.toml --only lock,design,bench,mutants,coverage`, the
base revision's flow through global placement with the flow's own checks,
early sign-off on the placed database, and the floorplan check.

`make signoff` builds both revisions to GDS and the hand-off views, then runs
both sign-off configurations and every own check, and fails if any fails. It
takes both revisions to global route side by side (global route on four
threads), then routes them one after the other on eight threads, since a
routing run takes about 30 GB; the base revision is finished while the final
one routes.
Other targets are listed in the Makefile's banner.
