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

In the frozen outline, detailed routing first stalled near 20,000 markers on
M2 to M4. The flow now places at a target density of 0.55 and reserves more
of M2 and M3 in global route (`flow/hooks/pre_global_route.tcl`), and the
base revision routed to no violation in ten passes (runs/closure.rst). Its
sign-off run is recorded below and in runs/signoff.csv. The final revision
has reached global route with the same settings (no overflow, setup +30.3 ps,
hold +15.0 ps) and is not routed yet: one routing run takes about 30 GB and
2 h 40 min, so the two run one after the other.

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
| Setup slack at 900 MHz, slow corner, OCV | >= 0 | -48.3 ps (108 endpoints) | +30.3 ps at global route | base: signoff run on the routed layout (flow of f913601); final: global route, flow's own timing, f913601 |
| Hold slack, fast corner | >= 0 | -37.1 ps (51 endpoints) | +15.0 ps at global route | as above |
| Router markers, DRC, LVS | 0, pass | 0, pass, pass | not routed | base: signoff run, routing, drc and lvs checks |
| Slew, capacitance, fanout, both modes | no pin over | 594 pins over slew at SS (worst 505 ps) | not routed | base: signoff run, electrical check |
| Parasitics of every net | all | 64 nets without (scan port buffers' names) | not routed | base: signoff run, parasitics check |
| Static IR drop per rail | <= 3 % | not measured (run stopped, see above) | not routed | signoff run, ir check; the first outline read 1.21 % (runs/route.rst) |
| Power on the bench workload | reported | not measured (run stopped) | not routed | signoff run, power check; the first outline, ungated, read 116.9 mW |
| Sustained updates a cycle, random destinations | >= 5 | 5.71 | 5.71 | bench workload, 0c6dc40 |
| Ingress to egress latency, uncontended | <= 10 cycles | 9 | 9 | bench latency, 0c6dc40 |
| Starting utilization | 51.5 % base, <= 56 % final | 51.50 % | 52.94 % | make check-utilization, 0c6dc40 |
| SLVT share of cells | <= 25 % | 9.1 % | 9.3 % at global route | make check-slvt, routed base; final global route of f2de5e9 |
| Clock skew among registers of `clk`, slow corner | about 50 ps | 74.3 ps | 35.2 ps at global route (placement estimate) | make check-skew, routed base with its SPEF; final global route of f2de5e9 |
| Flip-flops behind a clock gate | every shared enable | 11,215 of 12,451, 307 listed with a reason | 11,216 of 12,453, 308 listed | make check-gating, routed base; final global route of f2de5e9 |
| Hold buffers, all (at SRAM inputs) | aim 2,500 | 8,605 (57) | 8,245 (43) at global route | make count-hold, routed base; final global route of f2de5e9 |
| Scan shift through all 16 chains | every chain | 16 of 16 | 16 of 16 at global route | make check-scan, routed base; final global route of f2de5e9 |
| No unknown control output after each reset | none | pass | pass | make check-reset, 0c6dc40 |
| Pin positions, base against final | identical | | not run: final not routed | make check-pins |
| Cells (first estimate 47,000 / 51,000) | planned size | 52,616 | 57,886 | after the scan swap, 0c6dc40 |
| SIGNOFF PASS | required | no: FAIL (parasitics, clocks, electrical, power, ir), slack open | not run in the frozen outline | signoff run signoff/pau.toml, routed base |

## What is open

- **Sign-off of the base.** The routed base (runs/closure.rst, section 5)
  fails the parasitics check on the 64 nets of the scan port buffers, whose
  names held brackets that sign-off's parasitics reader did not find; the
  power and IR checks stopped on the same name. The scan stage now names them
  without brackets, and the base is to be built again. The same run read 594
  pins over the slew limit on placement's repair buffers, one clock pin over
  the clock slew limit (76.2 ps against 60 ps), setup -48.3 ps on
  the crossbar's bank selects and hold -37.1 ps on scan input paths. The
  finish-stage ECO (`PAU_ECO=1`), which repairs them with extracted
  parasitics, has not been run on this layout.
- **The final revision** is at global route with the flow's settings and is
  not routed. One routing run takes about 30 GB and 2 h 40 min, so the two
  revisions route one after the other. Its pin, view and sign-off checks wait
  for its layout.
- **Clock skew.** 74.3 ps among the registers of `clk` on the routed base at
  the slow corner, against about 50 ps. The tree is balanced with placement
  estimates, and the routed clock wires moved the compaction unit's gated and
  ungated groups apart.
- **Hold buffers.** 8,605 on the routed base against the aim of 2,500. Most
  sit on transfers without logic between registers on branches that part near
  the root, where the 5 % derates on about 280 ps of uncommon clock path at
  the fast corner take about 28 ps (runs/clock_gating.rst).
- **Hand-off views** of the frozen outline are not built. The views in
  `build/views` are of the first outline.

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
