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

![Placed base revision](runs/pau_base_placed.png)

The base revision placed in its first outline (cells and macros): the macros
in two rows of mirrored pairs, ingress on the west edge, egress on the east
edge. The frozen outline keeps the arrangement with a band 10.5 um lower.

## Status

The design is **not signed off**. The first pass routed both revisions to GDS
in a first outline and ran `signoff run` on them (runs/route.rst). Its misses
(setup on one detoured crossbar net, slew on the inverted `test_mode`,
unbuffered scan ports) and the missing clock gating outside the banks led to
netlist changes: clock gating throughout, register copies in the crossbar,
the reset synchronizers kept whole, buffered scan ports, a balanced clock tree
and chains ordered by clock branch. The outline was then derived again from
the gated netlist and frozen. Both revisions have reached global route in the
frozen outline with no overflow, setup above the 30 ps repair margin and hold
at the 15 ps margin (runs/clock_gating.rst). Neither has been routed or signed
off in it yet: the base revision's detailed routing converged far more slowly
than in the first outline and was stopped after three passes with 20,479
markers, and the final revision's routing waited for it, because one routing
run takes about 30 GB.

The RTL, the outline and the pins are frozen at commit 0c6dc40. The outline is
a core of 264.654 x 143.910 um in a die of 268.974 x 148.230 um (39,870 um2),
sized so that the base scan-inserted netlist starts at 51.5% (Chudleigh-PAU
design plan, sections 6.2, 6.4 and 11.1). It replaced a first outline that had
been sized on a netlist without clock gating outside the banks. From the freeze
on, an RTL change needs a reason from a report, a review or a failing test, and
the outline and pins never change.

## Targets and results

Each figure names the run that made it and the commit of the layout.

| Target (specification) | Limit | Base | Final | Run |
|---|---|---|---|---|
| Setup slack at 900 MHz, slow corner, OCV | >= 0 | +35.3 ps | +30.8 ps | global route, flow's own timing, 0c6dc40 |
| Hold slack, fast corner | >= 0 | +15.0 ps | +15.0 ps | global route, flow's own timing, 0c6dc40 |
| Global-route overflow | 0 | 0 (22.78 % usage) | 0 (22.99 % usage) | global route, 0c6dc40 |
| Slew, capacitance, fanout before routing, both modes | no pin over | 1 pin over slew (337 ps) | 2 pins over slew (worst 360 ps) | report_check_types, global-route databases, placement parasitics |
| Static IR drop per rail | <= 3 % | 1.21 % (first outline) | 1.21 % (first outline) | sign-off, runs/route.rst |
| Power on the bench workload | reported | 116.9 mW (first outline, ungated) | 117.5 mW (first outline, ungated) | sign-off, runs/route.rst |
| Sustained updates a cycle, random destinations | >= 5 | 5.71 | 5.71 | bench workload, 0c6dc40 |
| Ingress to egress latency, uncontended | <= 10 cycles | 9 | 9 | bench latency, 0c6dc40 |
| Starting utilization | 51.5 % base, <= 56 % final | 51.50 % | 52.94 % | make check-utilization, 0c6dc40 |
| SLVT share of cells | <= 25 % | 9.2 % | 9.3 % | make check-slvt, global-route databases |
| Clock skew among registers of `clk`, slow corner | about 50 ps | 32.4 ps | 35.3 ps | make check-skew, clock-tree and global-route databases |
| Flip-flops behind a clock gate | every shared enable | 11,215 of 12,451, 307 listed with a reason | not run | make check-gating, placed base |
| Hold buffers, all (at SRAM inputs) | aim 2,500 | 8,887 (123) | 8,534 (156) | make count-hold, global-route databases |
| Scan shift through all 16 chains | every chain | 16 of 16, every gate's enable held low | not run | make check-scan, placed base |
| No unknown control output after each reset | none | pass | pass | make check-reset, 0c6dc40 |
| Pin positions, base against final | identical | | not run in the frozen outline | make check-pins |
| Cells (first estimate 47,000 / 51,000) | planned size | 52,616 | 57,886 | after the scan swap, 0c6dc40 |
| SIGNOFF PASS | required | not run in the frozen outline | not run in the frozen outline | signoff run |

## What is open

- **Routing in the frozen outline.** The base revision's detailed routing
  left 48,641, 21,582 and 20,479 markers after its first three passes (45 to
  65 minutes each), against 39,677 and 11,213 after the first two in the first
  outline, and was stopped. The markers are mostly on M2 to M4 at cells' pins.
  The placement packs the crossbar's select logic into the west half of the
  band, which is now 10.5 um lower: 41 % to 52 % cell cover there and 6 % in
  the east of the band, and global route's hottest tiles at 74 % against 67 %.
  The outline is frozen, so the crossbar is spread in placement: a trial at a
  target density of 0.55 instead of 0.62 brought those regions to 37 %, 46 %
  and 11 % and met the setup margin at global route (runs/clock_gating.rst,
  section 7). The flow now places at 0.55; neither revision has been placed
  and routed with it yet. No layout of the frozen
  outline exists yet, so none of the sign-off items has been run on it, and
  `signoff/pending` holds the first outline's misses with what was done about
  each.
- **Hold buffers.** 8,887 (base) and 8,534 (final) at global route, against
  the aim of 2,500. Most sit on transfers without logic between registers on
  branches that part near the root, where the 5 % derates on about 280 ps of
  uncommon clock path at the fast corner take about 28 ps (runs/clock_gating.rst).
  A shorter tree would cut them. Scan paths take 1,419 and the SRAM inputs 123.
- **The final revision** is at global route only. Its gating, scan, pin and
  view checks wait for its layout.
- **Hand-off views** of the frozen outline are not built. The views in
  `build/views` are of the first outline, and `make check-views` fails on them
  by up to 35 ps on port arcs.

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
both sign-off configurations and every own check, and fails if any fails.
Other targets are listed in the Makefile's banner.
