#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_summary.py  The finish stage's threshold-voltage ECO in figures
# ---------------------------------------------------------------------------
# Reads the finish stage's log (6_report.log) and the ECO's change list
# (eco/vt_changes.txt, written by flow/eco_vt.tcl) and prints setup, hold and
# TNS on the extracted wires before the ECO and after it, as the stage's own
# timing read them, and the changed cells by threshold-voltage step and by
# kind of cell. A missing file or section, a line that does not parse, or a
# change count that differs from the log's is an error.
import argparse
import collections
import re
import sys

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
AFTER = re.compile(r"^eco_vt: after: setup " + NUMBER + r" ps, hold " + NUMBER + r" ps, tns " + NUMBER +
                   r" ps, ([0-9]+) slew pins, ([0-9]+) cells changed, ([0-9]+) of ([0-9]+) cells SLVT")
MASTER = re.compile(r"^([A-Za-z0-9]+?)(x[0-9p]+[a-z]*)?_ASAP7_75t_(L|R|SL)$")
VT_NAME = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    sys.exit(f"eco_summary: {message}")


def kind_of(function):
    if function.startswith(("DFF", "SDF")):
        return "flip-flop"
    if function.startswith("ICG"):
        return "clock gate"
    if function.startswith("BUF"):
        return "buffer"
    if function.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--changes", required=True)
    args = parser.parse_args()
    try:
        log = open(args.log).read().splitlines()
        changes = open(args.changes).read().splitlines()
    except OSError as error:
        fail(str(error))

    before = None
    for index, line in enumerate(log):
        if line.strip() == "eco: before repair":
            rows = log[index + 1:index + 4]
            keys = ["worst slack max", "worst slack min", "tns max"]
            values = []
            for key, row in zip(keys, rows):
                match = re.fullmatch(re.escape(key) + r" " + NUMBER, row.strip())
                if not match:
                    fail(f"unparsed line after 'eco: before repair': {row!r}")
                values.append(float(match.group(1)))
            if len(values) != 3:
                fail("the 'eco: before repair' section is cut short")
            before = values
    if before is None:
        fail(f"no 'eco: before repair' section in {args.log}")
    after = [AFTER.match(line) for line in log if line.startswith("eco_vt: after: ")]
    if not after or after[-1] is None:
        fail(f"no parsed 'eco_vt: after:' line in {args.log}")
    after = after[-1]

    steps = collections.Counter()
    kinds = collections.Counter()
    count = 0
    for line in changes:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"unparsed change line: {line!r}")
        _, old, new = fields
        old_match, new_match = MASTER.match(old), MASTER.match(new)
        if not old_match or not new_match:
            fail(f"unknown master in change line: {line!r}")
        if old_match.group(1) != new_match.group(1) or old_match.group(2) != new_match.group(2):
            fail(f"a change of function or size, not of threshold voltage: {line!r}")
        if old_match.group(3) == new_match.group(3):
            fail(f"a change to the same threshold voltage: {line!r}")
        steps[f"{VT_NAME[old_match.group(3)]} to {VT_NAME[new_match.group(3)]}"] += 1
        kinds[kind_of(old_match.group(1))] += 1
        count += 1
    if count != int(after.group(5)):
        fail(f"{count} changes in {args.changes}, the log's last line says {after.group(5)}")

    print(f"eco_summary: before the ECO: setup {before[0]:.2f} ps, hold {before[1]:.2f} ps, TNS {before[2]:.2f} ps")
    print(f"eco_summary: after the ECO:  setup {float(after.group(1)):.2f} ps, hold {float(after.group(2)):.2f} ps, "
          f"TNS {float(after.group(3)):.2f} ps, {after.group(4)} slew pins")
    print(f"eco_summary: {count} cells changed; SLVT {after.group(6)} of {after.group(7)} cells")
    for step, number in sorted(steps.items()):
        print(f"eco_summary:   {step:14s} {number:6d}")
    for kind, number in sorted(kinds.items()):
        print(f"eco_summary:   {kind:14s} {number:6d}")


if __name__ == "__main__":
    main()
