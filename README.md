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

![Final revision, second route](runs/pau_final_routed_second.png)

The final revision routed a second time (cells and macros, run
route-2bc17f7), the layout that is signed off.

## Status

The final revision is **signed off**; the base revision is not. The first pass
routed both revisions to GDS in a first outline and ran `signoff run` on them
(runs/route.rst). Its misses and the missing clock gating outside the banks led
to netlist changes: clock gating throughout, register copies in the crossbar,
the reset synchronizers kept whole, buffered scan ports, a balanced clock tree
and chains ordered by clock branch. The outline was then derived again from the
gated netlist and frozen (runs/clock_gating.rst).

In the frozen outline both revisions are routed to no router violation, with
the same pins and outline (`make check-pins` and sign-off's frozen check
pass). The finish stage ends with a threshold-voltage ECO (`PAU_ECO=vt`,
flow/eco_vt.tcl): on the extracted wires it gives cells their LVT, SLVT or
RVT twin, which share one abstract in the kit, so no cell moves and no wire
is drawn again (runs/closure.rst, section 10).

- **Final revision: SIGNOFF PASS** (`signoff run signoff/pau_final.toml`,
  29 checks passed). It was routed a second time
  from a global route stage that repairs with a 30 % slew margin, gives the
  flip-flops far from their clock driver a buffer of their own, times the
  ports from sign-off's reference register and weighs resistance when it
  assigns layers (run route-2bc17f7, runs/closure.rst section 11). With the
  ECO, sign-off reads setup +2.8 ps and hold +4.0 ps, no slew pin and no
  clock pin over its limit.
- **Base revision: not signed off** (SIGNOFF OPEN, every miss on the
  pending list). It keeps its first route (run route-f913601), finished with
  the ECO (run vt-base-bb26bac): setup +0.5 ps, hold -3.8 ps on two scan-in
  endpoints, 254 slew pins at SS and the reset synchronizer's clock pin at
  75.7 ps at TT. The global route stage that cleared these on the final
  revision has been run on the base (run grt-2bc17f7), but the base has not
  been routed from it.

The routing ECO of runs/closure.rst section 9 (`PAU_ECO=1`), which buffers and
then routes the whole design again, did not converge: its new route was not
the one that it had repaired on.

The RTL, the outline and the pins are frozen at commit 0c6dc40. The outline is
a core of 264.654 x 143.910 um in a die of 268.974 x 148.230 um (39,870 um2),
sized so that the base scan-inserted netlist starts at 51.5% (Chudleigh-PAU
design plan, sections 6.2, 6.4 and 11.1). It replaced a first outline that had
been sized on a netlist without clock gating outside the banks. From the freeze
on, an RTL change needs a reason from a report, a review or a failing test, and
the outline and pins never change.

## Targets and results

Each figure names the run that made it. "Base" is the layout of run
vt-base-bb26bac: the route of run route-f913601 (flow of commit f913601),
finished with the threshold-voltage ECO of commit bb26bac. "Final" is the
layout of run route-2bc17f7: the final revision routed a second time from the
global route stage of commit 2bc17f7 and finished with the same ECO.
Sign-off figures are from `signoff run --record` on them (runs/signoff.csv,
runs/closure.rst sections 10 and 11).

| Target (specification) | Limit | Base | Final | Run |
|---|---|---|---|---|
| Setup slack at 900 MHz, slow corner, OCV | >= 0 | +0.5 ps | +2.8 ps | signoff run |
| Hold slack, fast corner | >= 0 | -3.8 ps (2 endpoints, scan-in) | +4.0 ps | signoff run |
| Router markers, DRC, LVS | 0, pass | 0, pass, pass | 0, pass, pass | signoff run, routing, drc and lvs checks |
| Slew, capacitance, fanout, both modes | no pin over | 254 pins over slew at SS (worst 507 ps) | none | signoff run, electrical check |
| Clock slew, typical corner | <= 60 ps | 75.7 ps, one pin | pass | signoff run, clocks check |
| Parasitics of every net | all | all | all | signoff run, parasitics check |
| Static IR drop per rail | <= 3 % | VDD 1.22 %, VSS 0.92 % | VDD 0.97 %, VSS 0.90 % | signoff run, ir check (estimate: SRAM power is sign-off's 3 mW) |
| Power on the bench workload | reported | 111.1 mW | 111.4 mW | signoff run, power check, TT (estimate, as above) |
| Sustained updates a cycle, random destinations | >= 5 | 5.71 | 5.71 | bench workload, 0c6dc40 |
| Ingress to egress latency, uncontended | <= 10 cycles | 9 | 9 | bench latency, 0c6dc40 |
| Starting utilization | 51.5 % base, <= 56 % final | 51.50 % | 52.94 % | make check-utilization, 0c6dc40 |
| SLVT share of cells | <= 25 % | 9.7 % | 10.3 % | make check-slvt |
| Clock skew among registers of `clk`, slow corner | about 50 ps | 74.3 ps | 78.7 ps | make check-skew, with the layout's SPEF |
| Flip-flops behind a clock gate | every shared enable | 11,215 of 12,451, 307 listed with a reason | 11,216 of 12,453, 308 listed | make check-gating |
| Hold buffers, all (at SRAM inputs) | aim 2,500 | 8,605 (57) | 7,400 (43) | make count-hold |
| Scan shift through all 16 chains | every chain | 16 of 16 | 16 of 16 | make check-scan |
| No unknown control output after each reset | none | pass | pass | make check-reset, 0c6dc40 |
| Hand-off views read back | every step passes | 5 of 6 steps pass; fast Liberty: `out_valid[0]` 5.5 ps early | 5 of 6 steps pass; fast Liberty: `out_valid[0]` 5.2 ps early | make views-write and make check-views |
| Pin positions, base against final | identical | 914 entries identical | | make check-pins |
| Cells (first estimate 47,000 / 51,000) | planned size | 52,616 | 57,886 | after the scan swap, 0c6dc40 |
| SIGNOFF PASS | required | no: open slack, clocks, electrical | yes: SIGNOFF PASS | signoff run signoff/pau.toml and signoff/pau_final.toml |

## What is open

- **Base sign-off.** Hold -3.8 ps at FF on two scan-in endpoints, 254 slew
  pins at SS and one clock pin at 75.7 ps at TT, each listed in
  `signoff/pending` with its cause. The threshold-voltage ECO cannot mend
  them: the hold path's cells are all RVT already, and the slew and the clock
  pin come from long wires on the resistive lower layers. The global route
  stage that cleared both on the final revision has been run on the base
  (run grt-2bc17f7, runs/closure.rst section 11); the base's detailed route
  from it (about 2 h on 14 threads, 34 GB) has not been run.
- **ECO targets.** The threshold-voltage ECO passes its +5 ps setup and
  +3 ps hold targets in seconds where the tools take ps, so it works to 0 ps
  (runs/closure.rst, section 12). It stays so in this commit because it made
  the signed-off final layout; the fix goes in with the base's next route.
- **Clock skew.** 74.3 ps (base) and 78.7 ps (final) among the registers of
  `clk` at the slow corner, against the plan's aim of about 50 ps. The tree
  is balanced with placement estimates, and the routed clock wires move the
  groups apart.
- **Hold buffers.** 8,605 (base) and 7,400 (final) against the aim of 2,500.
  Most sit on transfers without logic between registers on branches that part
  near the root, where the 5 % derates on about 280 ps of uncommon clock path
  at the fast corner take about 28 ps (runs/clock_gating.rst).
- **Hand-off views.** The views of both layouts read back in 5 of 6 steps.
  The fast Liberty views fail on one arc, `out_valid[0]`, 5.5 ps (base) and
  5.2 ps (final) early against the check's 5 ps tolerance, because its output
  buffer stands about 84 um from its pin and the Liberty view has no wire
  after the last cell. The routing ECO (`PAU_ECO=1`) moves such buffers to
  their pins; the global route stage does not yet, so the final revision's
  second route kept the buffer where it was (runs/own_checks.rst, section 5).
- **Reproduction.** The flow of the current commit routes both revisions
  from the global route stage of commit 2bc17f7 on, so a clean `make
  signoff` rebuilds the final revision's recorded layout, and gives the base
  a new route that has not been seen. It routes each revision once, one
  router at a time (about 2 h each on 14 threads), and has not been run from
  a clean checkout.
- **Final drop and release.** runs/final_drop.rst compares both revisions on
  the layouts of section 8 of runs/closure.rst, finished without the ECO.
  Release 1.0 is not made: the base revision is not signed off.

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
