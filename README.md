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

The placed base revision (commit c83a408): the macros in two rows of mirrored
pairs, ingress on the west edge, egress on the east edge.

## Status

The design is **not signed off**. The RTL, bench, models and constraints are
complete for both revisions, and both revisions are placed at full size. The
base revision has its clock tree and global route (runs/clock_tree.rst);
detailed routing, GDS and the full `signoff run` of both revisions are the
next work. No `signoff run` has judged a routed database yet, so
`signoff/pending` holds no rows. The outline below is derived from the trial
netlist and is not yet frozen.

## Targets and results

Each figure names the commit and run that made it. Slack before the clock tree
uses ideal clocks.

| Target (specification) | Limit | Base | Final | Run |
|---|---|---|---|---|
| Setup slack at 900 MHz, slow corner, OCV | >= 0 | +127.1 ps placed; +0.45 ps after global route (flow estimate) | +115.2 ps placed | runs/placement.rst, runs/clock_tree.rst |
| Hold slack at the fast corner | >= 0 | +14.9 ps after global route (flow estimate) | not measured | runs/clock_tree.rst |
| Hold buffers at the SRAM inputs (review R8) | budget about 4,700 | 90 (9,066 in all) | not measured | runs/clock_tree.rst |
| Sustained updates a cycle, random destinations | >= 5 | 5.71 | 5.71 | bench workload, aab2311 |
| Ingress to egress latency, uncontended | <= 10 cycles | 9 | 9 | bench latency, aab2311 |
| Starting utilization | 51.5 % base, <= 56 % final | 51.50 % | 53.21 % | runs/placement.rst |
| SLVT share of cells | <= 25 % | 12.4 % | 15.1 % | make check-slvt, c83a408 |
| Static IR drop per rail | <= 3 % | not measured | not measured | |
| Cells (plan estimate) | about 47,000 | 68,232 | 75,889 | runs/trial_synthesis.rst |
| Pin positions, base against final | identical | pin files identical | | make place, c83a408 |
| SIGNOFF PASS | required | not run | not run | |

## Verification

The self-checking bench (`tb/pau_tb.sv`) checks the block at its ports
against the reference model (`model/pau_ref.sv`) in twelve runs: workload,
latency, collisions (two seeds), back-pressure (two seeds), commands, drops,
resets (two seeds) and min mode (two seeds; in the base revision it checks
that CONFIG is unmapped). The ordering rules were model-checked in Murphi
before the bank was written (`make model`); each counterexample of a seeded
fault is a directed case in the bench.

The figures below come from `signoff run --only design,bench,mutants,coverage`
at commit feb0fa4.

| Check | Result |
|---|---|
| Bench, base and final | all twelve runs pass |
| Line and branch coverage | 99.6 % and 99.5 % (the sweeper's `default:` arm is not reached) |
| Mutants, all modules | 29 of 30 caught |
| Mutants, control logic | 18 of 20 caught |

Three mutants survive, and none can be seen at the ports within the
specification:

- a bank's `merge` register without its reset shows only under a core reset
  shorter than two cycles, and the specification's minimum is four;
- `apply_now` also pulsing during a DRAIN copies a pending VERTEX_BASE that
  always equals the live one at that point;
- the APB bridge's request flip-flop without its later reset shows only when
  `clk` is slower than `pclk`.

Known weaknesses of the bench: it does not check the order of winners of
different vertices within one bank (the specification leaves it free), nor the
length of a CLEAR. The MERGE_COUNT lower-bound case relies on the present
depths of the winner and east queues. Gate-level simulation, equivalence,
crossings, timing and the layout checks have not been run by `signoff` yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top `pau` |
| `eco/` | the final revision's patch, applied to a copy of `rtl/` by `make final-rtl` |
| `tb/`, `model/` | self-checking bench, reference model, SRAM simulation model, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl for floorplan, pins, power grid, scan, clock tree |
| `scripts/` | the project's own checks (floorplan, utilization, SLVT share, flow constraints) |
| `signoff/` | sign-off configurations of both revisions and the specification's locked limits |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, design review |
| `runs/` | run table and run records |

## Tools

The project needs the sign-off command `signoff` (its checks are the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and
`rumur` for the protocol models (`make model`, not run in CI).

## Test

CI runs `.ci/run`, which installs its packages and calls the test command:

    make test

It runs `signoff run signoff/pau.toml --only lock,design,bench,mutants,coverage`, the
base revision's flow through global placement with the flow's own checks,
early sign-off on the placed database, and the floorplan check.

Other targets are listed in the Makefile's banner: `make place REV=final`,
`make model`, `make check-slvt`, `make outline`.
