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

![Routed base revision](runs/pau_base_routed.png)

The routed base revision (cells and macros; wires not drawn): the macros in
two rows of mirrored pairs, ingress on the west edge, egress on the east edge.

## Status

The design is **not signed off**. Both revisions are routed to GDS in the
frozen outline with identical pins, and `signoff run` has been made on both in
both modes (`func`, `shift`) at every corner. Each revision fails two groups,
`slack` (setup in both, hold on one scan input in the base) and `electrical`
(slew on one constant net, unbuffered scan ports), and passes the other 25 to
27, among them `drc`, `routing`, `lvs`, `equiv`, `gatesim`, `crossings`, `ir`,
`power` and, for the final revision, `frozen`. Every failing item stands in
`signoff/pending` with its figure. The causes and the ECO that is to fix them
are in runs/route.rst.

The RTL and the outline are frozen. The outline is a core of 264.762 x
154.440 um in a die of 269.082 x 158.760 um (42,720 um2), sized so that the
base scan-inserted netlist starts at 51.5% (Chudleigh-PAU design plan,
sections 6.2, 6.4 and 11.1). After the freeze, an RTL change needs a reason
from a report, a review or a failing test, and the outline and pins never
change.

## Targets and results

Each figure names the run that made it. "Sign-off" is `signoff run` on the
routed database of this pass (runs/route.rst).

| Target (specification) | Limit | Base | Final | Run |
|---|---|---|---|---|
| Setup slack at 900 MHz, slow corner, OCV | >= 0 | -75.7 ps (40 endpoints) | -40.9 ps (7 endpoints) | sign-off |
| Hold slack, all corners | >= 0 | -20.9 ps (2 endpoints, `scan_in[13]`) | +3.1 ps | sign-off |
| Slew, every pin | <= 320 ps | 341 pins over, worst 1.21 ns | 236 pins over, worst 1.43 ns | sign-off |
| Routing, DRC, LVS (metal traced), equivalence, gate-level simulation | clean | pass | pass | sign-off |
| Static IR drop per rail | <= 3 % | 1.21 % | 1.21 % | sign-off |
| Power on the bench workload | reported | 116.9 mW (82.3 mW in the SRAMs) | 117.5 mW (82.3 mW in the SRAMs) | sign-off |
| Sustained updates a cycle, random destinations | >= 5 | 5.71 | 5.71 | bench workload |
| Ingress to egress latency, uncontended | <= 10 cycles | 9 | 9 | bench latency |
| Starting utilization | 51.5 % base, <= 56 % final | 51.50 % | 53.21 % | make check-utilization |
| SLVT share of cells | <= 25 % | 11.0 % | 13.5 % | make check-slvt, routed databases |
| Hold buffers at the SRAM inputs (review R8) | budget about 4,700 | 90 (9,066 in all) | 48 (8,455 in all) | make count-hold, routed databases |
| Pin positions, base against final | identical | | identical to base, 913 pins and the die (routed databases) | make check-pins |
| Scan shift through all 16 chains | every chain | 16 of 16 | 16 of 16 | make check-scan, routed databases |
| No unknown control output after each reset | none | pass | pass | make check-reset |
| Cells (plan estimate) | about 47,000 | 68,216 synthesized | 75,873 synthesized | sign-off |
| SIGNOFF PASS | required | FAIL | FAIL | sign-off |

## What is open

- **Setup.** Global route estimated +0.45 ps (base) and +5.9 ps (final), and
  extraction of the routed layout read -75.7 ps on ingress-to-crossbar paths
  through a heavily loaded buffer whose routed wire detoured. The scripted ECO
  in the finish stage (`flow/hooks/pre_final_report.tcl`, `PAU_ECO=1`) repairs
  these with extracted parasitics. In its first trial on the base revision it
  reached +15.9 ps before routing, but its detailed routing stopped on
  DRT-1231, so it is off by default and no layout of this pass has it.
- **Slew.** The inverted `test_mode` drives the reset gates of every unit
  from one INVx1. Both modes hold `test_mode` constant, so the flow never
  repaired the net. The ECO repairs it with the case analysis released.
- **Scan ports.** Nine scan ports meet a flip-flop without a buffer, because
  the chains are stitched after the flow buffers the ports. The ECO buffers
  them, which also mends the hold miss on `scan_in[13]`.
- **Clock gating outside the banks.** The specification asks for clock gating
  throughout. Only the 16 banks are gated. About 10,000 of the 12,200
  flip-flops hold their value through an enable multiplexer, which costs area
  and power and is the main reason the netlist is 45% above the plan's
  estimate. Gating them in synthesis changes no RTL.
- **Memory of detailed routing.** The router peaks at 31.6 GB on this design,
  so only one routing run fits on a 48 GB machine at a time.
- The clock-path slew is not limited in the SDC, so the project has no clock
  slew script of its own; the sign-off `slew` item covers every pin.

## Verification

The self-checking testbench (`tb/pau_tb.sv`) checks the block at its ports
against the reference model (`model/pau_ref.sv`) in twelve runs: workload,
latency, collisions (two seeds), back-pressure (two seeds), commands, drops,
resets (two seeds) and min mode (two seeds; in the base revision it checks
that CONFIG is unmapped). The ordering rules were model-checked in Murphi
before the bank was written (`make model`), and each counterexample of a
seeded fault is a directed case in the testbench.

The figures below come from the sign-off runs of this pass.

| Check | Result |
|---|---|
| Testbench, base and final | all twelve runs pass |
| Line and branch coverage | 99.6 % and 99.5 % (the sweeper's `default:` arm is not reached) |
| Mutants, all modules | 29 of 30 caught |
| Mutants, control logic | 18 of 20 caught |
| Equivalence, RTL to routed netlist | pass, with `scan_en` at 0 |
| Gate-level simulation of the routed netlist | pass |

Three mutants survive, and none can be seen at the ports within the
specification:

- a bank's `merge` register without its reset shows only under a core reset
  shorter than two cycles, and the specification's minimum is four;
- `apply_now` also pulsing during a DRAIN copies a pending VERTEX_BASE that
  always equals the live one at that point;
- the APB bridge's request flip-flop without its later reset shows only when
  `clk` is slower than `pclk`.

The project's own checks, each seen failing on a bad input (runs/own_checks.rst):

| Target | Checks |
|---|---|
| `make check-scan ODB=...` | traces and shifts all 16 chains of a layout netlist in Icarus |
| `make check-reset` | four-state RTL simulation of both revisions, no unknown control output after each reset |
| `make check-pins` | every pin box and the die area of base against final |
| `make check-utilization` | starting utilization of the scan-inserted netlist |
| `make check-slvt ODB=...` | SLVT share of the cells |
| `make check-floorplan` | placed design and settings against the floorplan and scan plan |
| `make count-hold ODB=...` | hold buffers ahead of the SRAM inputs |

Known weaknesses: the testbench does not check the order of winners of
different vertices within one bank (the specification leaves it free), nor
the length of a CLEAR. The MERGE_COUNT lower-bound case relies on the present
depths of the winner and east queues. The four-state check does not catch a
missing reset on the `req_ready` or `pready` flip-flops themselves, because
other reset logic clears their inputs within a cycle. The scan check shifts in
zero-delay simulation with both clocks in phase, and does not check capture.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top `pau` |
| `eco/` | the final revision's patch, applied to a copy of `rtl/` by `make final-rtl` |
| `tb/`, `model/` | testbenches, reference model, SRAM and clock-gate simulation models, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl for floorplan, pins, power grid, scan, clock tree, ECO |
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
run in CI). Detailed routing needs about 32 GB of memory.

## Test

CI runs `.ci/run`, which installs its packages and calls the test command:

    make test

It runs `signoff run signoff/pau.toml --only lock,design,bench,mutants,coverage`, the
base revision's flow through global placement with the flow's own checks,
early sign-off on the placed database, and the floorplan check.

`make signoff` builds both revisions to GDS and the hand-off views, then runs
both sign-off configurations and every own check, and fails if any fails.
Other targets are listed in the Makefile's banner.
