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

<img src="runs/pau_base_routed_third.png" width="480" alt="Routed base revision">

The base revision's recorded layout (run route3-base-741fa9f): the macros in
two rows of mirrored pairs, the logic in the band between them, ingress on
the west edge, egress on the east edge. The RTL, the outline (a die of
268.974 x 148.230 um, 39,870 um2) and the pins are frozen at commit 0c6dc40.

## Status

- **Release 1.0** is commit 9beaac0, built by `make signoff` from a clean
  clone (runs/release.rst): final revision SIGNOFF PASS, base revision
  SIGNOFF OPEN on 33 pins over the slew limit at the slow corner.
- **Release 1.1** is being built: `make signoff` from a clean clone of
  commit d243b12, in which both revisions are built by one flow (the global
  route settings that gave the base revision its first SIGNOFF PASS are now
  shared, and the ECOs that drew wires again are gone; runs/closure.rst,
  section 18). It runs in parts across working sessions, as release 1.0 did.
  A first start built the base revision to its views and routed the final
  revision (runs/release.rst, section 6); `signoff run` on its base layout,
  by hand, gave SIGNOFF PASS (setup +5.6 ps, hold +3.0 ps). Its build folder
  was lost with the machine, so the run was started again from a new clone
  of the same commit (runs/release.rst, section 7). Its global route gives
  the same slack as the first start's, and its final revision is routed
  with no violation; the next part runs that revision's finish stage beside
  the base revision's route, then `make signoff` again. The figures below will be replaced
  when the build and its sign-off steps end. Before it, the final revision's
  database from the shared settings was routed and finished once (run
  route-final-shared-trial): every design check of `signoff run` passed
  (setup +5.2 ps, hold +0.5 ps) and `make check-views` passed 8 of 8.
- **Recorded layouts** (runs/signoff.csv): both revisions give SIGNOFF PASS,
  `signoff/pending` is empty. Base: run route3-base-741fa9f, the base's third
  route, also passing `signoff run --release`. Final: run skew-final-49771e8,
  the final revision's second route, made before the global route settings
  were shared. Neither was built from a clean clone.

How the layouts came to be is summarized in runs/closure.rst, section 19;
runs/index.rst lists every run.

## Targets and results

Each figure names the run that made it. "Base" is the layout of run
route3-base-741fa9f and "Final" that of run skew-final-49771e8, each
finished with the threshold-voltage ECO and its register spread step.
Sign-off figures are from `signoff run --record` on them (runs/signoff.csv,
runs/closure.rst sections 16 and 17); own checks were run on the same
layouts.

| Target (specification) | Limit | Base | Final | Run |
|---|---|---|---|---|
| Setup slack at 900 MHz, slow corner, OCV | >= 0 | +5.4 ps | +9.5 ps | signoff run |
| Hold slack, fast corner | >= 0 | +3.9 ps | +1.8 ps | signoff run |
| Router markers, DRC, LVS | 0, pass | 0, pass, pass | 0, pass, pass | signoff run, routing, drc and lvs checks |
| Slew, capacitance, fanout, both modes | no pin over | none (worst slew 296 ps at SS) | none | signoff run, electrical check |
| Clock slew, typical corner | <= 60 ps | 29.5 ps | 25.2 ps | signoff run, clocks check |
| Parasitics of every net | all | all | all | signoff run, parasitics check |
| Static IR drop per rail | <= 3 % | VDD 1.09 %, VSS 0.92 % | VDD 0.97 %, VSS 0.90 % | signoff run, ir check (estimate: SRAM power is sign-off's 3 mW) |
| Power on the bench workload | reported | 111.7 mW | 111.5 mW | signoff run, power check, TT (estimate, as above) |
| Sustained updates a cycle, random destinations | >= 5 | 5.71 | 5.71 | bench workload, 0c6dc40 |
| Ingress to egress latency, uncontended | <= 10 cycles | 9 | 9 | bench latency, 0c6dc40 |
| Starting utilization | 51.5 % base, <= 56 % final | 51.50 % | 52.94 % | make check-utilization, 0c6dc40 |
| SLVT share of cells | <= 25 % | 10.1 % | 10.6 % | make check-slvt |
| Clock skew among registers of `clk`, slow corner | about 50 ps | 47.0 ps | 46.1 ps | make check-skew, with the layout's SPEF |
| Flip-flops behind a clock gate | every shared enable | 11,215 of 12,451, 307 listed with a reason | 11,216 of 12,453, 308 listed | make check-gating |
| Hold buffers, all (at SRAM inputs) | aim 2,500 | 8,228 (57) | 7,400 (43) | make count-hold |
| Scan shift through all 16 chains | every chain | 16 of 16 | 16 of 16 | make check-scan |
| No unknown control output after each reset | none | pass | pass | make check-reset, 0c6dc40 |
| Hand-off views read back | every step passes | 8 of 8 steps pass | 7 of 8 steps pass; fast Liberty: `out_valid[0]` 5.2 ps early | make views-write and make check-views |
| Pin positions, base against final | identical | 914 entries identical | | make check-pins |
| Cells (first estimate 47,000 / 51,000) | planned size | 52,616 | 57,886 | after the scan swap, 0c6dc40 |
| SIGNOFF PASS | required | yes: SIGNOFF PASS | yes: SIGNOFF PASS | signoff run signoff/pau.toml and signoff/pau_final.toml |

## What is open

- **Release 1.1 build.** Not yet ended; see Status.
- **Finish stage time.** On the final revision with the shared settings the
  finish stage took 2 h 56 min (37 min on the base revision in the release
  build). Its register spread step ended on its cap of 100 changes at
  49.4 ps, over the 48 ps limit that the hold step keeps, so the hold step
  undid each of 963 faster clock cells that it tried (runs/closure.rst,
  section 20). Hold there was +0.5 ps (runs/closure.rst, section 18).
- **Final revision's output view.** The final revision's recorded route was
  made without the global route stage's output buffer move, so its fast
  Liberty view reads `out_valid[0]` 5.2 ps early against the view check's
  5 ps tolerance (runs/own_checks.rst, section 5). The shared settings move
  that buffer; the release 1.1 build routes the final revision with them.
- **Hold buffers.** 8,228 (base) and 7,400 (final) against the aim of 2,500.
  Most sit on transfers without logic between registers on branches that part
  near the root, where the 5 % derates on about 280 ps of uncommon clock path
  at the fast corner take about 28 ps (runs/clock_gating.rst).
- **Final drop.** runs/final_drop.rst compares both revisions on release
  1.0's layouts (runs vt-base-54125c9 and vt-final-54125c9); it will be made
  again on the release 1.1 layouts.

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
different vertices within one bank, the length of a CLEAR, the time from a
DRAIN's last word to the rise of `req_ready`, the counters' lag (it reads
them only at rest), or when an update can no longer merge. The four-state check does not catch a missing reset on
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

## Build

`make signoff` builds both revisions to GDS and the hand-off views, then runs
both sign-off configurations and every own check, and fails if any fails. It
takes both revisions to global route side by side (global route on four
threads), routes the base revision on 14 threads, then routes the final
revision while the base revision is finished and its views written (a
routing run takes about 34 GB, so one runs at a time), and then finishes the
final revision. A run that is stopped goes on from the last stage that it
completed. Release 1.0's run took 4 h 47 min to build and 47 min of sign-off
steps (runs/release.rst); the global route stage has taken about 1 h 20 min
a revision since its settings changed. Other targets are listed in the
Makefile's banner.
