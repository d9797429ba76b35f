#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage_times.py  Wall time and peak memory of each flow stage from its logs
# ---------------------------------------------------------------------------
# Usage: stage_times.py LOGDIR [LOGDIR ...]
# Reads the flow's step logs (1_*.log to 6_*.log) of each revision's log
# folder, whose last 'Elapsed time: ... Peak memory: ...KB.' line the flow
# writes at the end of each step, and prints wall time (summed over the
# stage's steps) and peak memory (the largest step) by stage. A step log
# without that line, an unparsed line or a stage without logs is an error.
import os
import re
import sys

STAGES = [("1", "Synthesis"), ("2", "Floorplan"), ("3", "Placement"), ("4", "Clock tree"),
          ("5_1", "Global route"), ("5_2", "Detailed routing"), ("5_3", "Fill"), ("6", "Finish: ECO, report and GDS")]
LINE = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\. CPU time: user [0-9.]+ sys [0-9.]+ "
                  r"\((\d+)%\)\. Peak memory: (\d+)KB\.$")


def stage_of(name):
    for prefix, stage in sorted(STAGES, key=lambda item: -len(item[0])):
        if name.startswith(prefix + "_"):
            return stage
    return None


def duration(seconds):
    seconds = round(seconds)
    hours, rest = divmod(seconds, 3600)
    minutes, seconds = divmod(rest, 60)
    if hours:
        return f"{hours} h {minutes} min"
    if minutes:
        return f"{minutes} min {seconds} s"
    return f"{seconds} s"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stage_times.py LOGDIR [LOGDIR ...]")
    for folder in sys.argv[1:]:
        totals = {}
        try:
            names = sorted(os.listdir(folder))
        except OSError as error:
            sys.exit(f"stage_times: {error}")
        for name in names:
            if not re.match(r"^\d_.*\.log$", name) or name.endswith(".tmp.log"):
                continue
            stage = stage_of(name)
            if stage is None:
                continue
            lines = [line.strip() for line in open(os.path.join(folder, name)) if line.startswith("Elapsed time:")]
            if not lines:
                sys.exit(f"stage_times: no 'Elapsed time' line in {folder}/{name}")
            match = LINE.match(lines[-1])
            if not match:
                sys.exit(f"stage_times: unparsed line in {folder}/{name}: {lines[-1]}")
            hours, minutes, seconds = match.group(1), match.group(2), match.group(3)
            wall = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
            entry = totals.setdefault(stage, [0.0, 0])
            entry[0] += wall
            entry[1] = max(entry[1], int(match.group(5)))
        missing = [stage for _, stage in STAGES if stage not in totals]
        if missing:
            sys.exit(f"stage_times: no logs in {folder} for: {', '.join(missing)}")
        print(f"stage_times: {folder}")
        for _, stage in STAGES:
            wall, peak = totals[stage]
            print(f"stage_times:   {stage:30s} {duration(wall):>14s}  {peak / 1e6:6.1f} GB")


if __name__ == "__main__":
    main()
