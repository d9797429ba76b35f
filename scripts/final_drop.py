#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# final_drop.py  Base against final table from sign-off and layouts
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
REVISIONS = ("base", "final")
MODES = ("func", "shift")
SLOW, FAST = "SS", "FF"
LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
TILES = 5


class Failure(Exception):
    pass


def need(path, what):
    if not os.path.isfile(path):
        raise Failure("%s is missing: %s" % (what, path))
    return path


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Failure("%s is not a number: %r" % (what, text))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


# ---------------------------------------------------------------------------
# Sign-off folder
# ---------------------------------------------------------------------------

def read_report(signoff, odb):
    path = need(os.path.join(signoff, "report.json"), "sign-off report")
    try:
        with open(path) as source:
            report = json.load(source)
    except ValueError as error:
        raise Failure("%s cannot be read: %s" % (path, error))
    for key in ("figures", "checks", "inputs"):
        if key not in report:
            raise Failure("%s has no '%s'" % (path, key))

    # The folder must judge the very database whose layout figures are read
    digest = sha256(odb)
    judged = [name for name, value in report["inputs"].items() if name.endswith("6_final.odb")]
    if not judged:
        raise Failure("%s names no routed database among its inputs" % path)
    if all(report["inputs"][name] != digest for name in judged):
        raise Failure("%s was made from %s, not from %s (checksums differ)" % (path, judged[0], odb))
    return report


def figure(report, name, signoff):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise Failure("%s/report.json has no figure %s" % (signoff, name))
    return float(value)


def items(report, check, signoff):
    if check not in report["checks"] or not report["checks"][check].get("items"):
        raise Failure("%s/report.json has no items of the check %s" % (signoff, check))
    return report["checks"][check]


def read_slacks(signoff, mode, corner, side, report):
    path = need(os.path.join(signoff, "timing", mode, corner, "sta.tsv"), "timing table")
    ends = []
    worst = None
    macros = set()
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                if len(fields) != 7:
                    raise Failure("%s: unparsed slack line: %s" % (path, line.strip()))
                ends.append((number(fields[4], path), fields[6], fields[5]))
            elif fields[0] == "worst" and fields[1] == side:
                worst = number(fields[2], path)
            elif fields[0] == "macro_pin":
                macros.add(fields[1].rsplit("/", 1)[0])
    if not ends or worst is None:
        raise Failure("%s holds no %s slacks or no worst slack" % (path, side))
    ends.sort()
    if abs(ends[0][0] - worst) > 1e-6:
        raise Failure("%s: worst endpoint %.6f ns differs from the worst slack %.6f ns" % (path, ends[0][0], worst))
    check = "setup" if side == "max" else "hold"
    recorded = figure(report, "%s_slack_%s_%s_ns" % (check, mode, corner), signoff)
    if abs(recorded - worst) > 1e-6:
        raise Failure("%s: worst slack %.6f ns is not the report's %.6f ns" % (path, worst, recorded))
    if not macros:
        raise Failure("%s lists no macro pins" % path)

    def on_macro(pin):
        return pin.rsplit("/", 1)[0] in macros

    failing = [end for end in ends if end[0] < 0]
    slack, start, end = ends[0]
    return {
        "wns": slack * 1000.0,
        "tns": sum(end[0] for end in failing) * 1000.0,
        "failing": len(failing),
        "endpoints": len(ends),
        "start": start,
        "end": end,
        "estimate": on_macro(start) or on_macro(end),
        "tns_estimate": any(on_macro(s) or on_macro(e) for _, s, e in failing),
    }


def read_ir(signoff, report):
    rails = []
    for item in items(report, "ir", signoff)["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        if match:
            rails.append(match.group(1))
    if not rails:
        raise Failure("%s/report.json has no drop item for any rail" % signoff)
    drops = {}
    for rail in rails:
        path = need(os.path.join(signoff, "ir", rail + ".log"), "IR report of " + rail)
        with open(path) as source:
            text = source.read()
        fields = {}
        for key in ("Net", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
            match = re.search(r"^%s\s*:\s*(\S+)" % key, text, re.M)
            if not match:
                raise Failure("%s has no line '%s'" % (path, key))
            fields[key] = match.group(1)
        if fields["Net"] != rail:
            raise Failure("%s reports the net %s" % (path, fields["Net"]))
        drops[rail] = (number(fields["Percentage drop"], path),
                       number(fields["Worstcase IR drop"], path) * 1000.0)
    return drops


def read_power(signoff, report):
    run = None
    for item in items(report, "power", signoff)["items"]:
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if item["name"] == "total" and match:
            run = match.groups()
    if run is None:
        raise Failure("%s/report.json: the power check names no workload run" % signoff)
    return {
        "total": figure(report, "power_mw", signoff),
        "macro": figure(report, "macro_power_mw", signoff),
        "run": run,
    }


def read_signoff(revision, signoff, odb):
    if not os.path.isdir(signoff):
        raise Failure("sign-off folder of %s is missing: %s" % (revision, signoff))
    report = read_report(signoff, odb)
    result = {"timing": {}}
    for mode in MODES:
        result["timing"][(mode, "setup")] = read_slacks(signoff, mode, SLOW, "max", report)
        result["timing"][(mode, "hold")] = read_slacks(signoff, mode, FAST, "min", report)
    result["ir"] = read_ir(signoff, report)
    result["power"] = read_power(signoff, report)
    for name in ("cell_area_um2", "macro_area_um2", "core_area_um2", "placed_cells"):
        result[name] = figure(report, name, signoff)
    result["routed_utilization"] = 100.0 * (result["cell_area_um2"] + result["macro_area_um2"]) / result["core_area_um2"]
    result["setup_worst"] = figure(report, "setup_slack_%s_%s_ns" % (MODES[0], SLOW), signoff) * 1000.0
    return result


# ---------------------------------------------------------------------------
# Own checks and sessions on the databases
# ---------------------------------------------------------------------------

def run(command, log, env=None):
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as output:
        status = subprocess.call(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                 env=dict(os.environ, **(env or {})))
    with open(log) as output:
        return status, output.read()


def tail(text):
    return "\n".join(text.rstrip().splitlines()[-8:])


def make_check(revision, target, work, extra):
    log = os.path.join(work, revision, target + ".log")
    command = ["make", "--no-print-directory", "REV=" + revision, "WORK=" + relative(os.path.join(work, revision)),
               "NUM_CORES=1", target] + extra
    status, text = run(command, log)
    return status, text, log


def start_utilization(revision, results, work):
    floorplan = need(os.path.join(results, "2_1_floorplan.odb"), "floorplan database")
    status, text, log = make_check(revision, "check-utilization", work,
                                   ["RESULTS=" + relative(os.path.dirname(floorplan))])
    match = re.search(r"start_utilization: result\s+([0-9.]+) %", text)
    if not match:
        raise Failure("make check-utilization (%s) printed no result, see %s:\n%s" % (revision, log, tail(text)))
    return number(match.group(1), log), status != 0


def hold_buffers(revision, odb, work):
    status, text, log = make_check(revision, "count-hold", work, ["ODB=" + os.path.abspath(odb)])
    sram = re.search(r"sram_hold_buffers: (\d+) hold buffers in chains to (\d+) SRAM inputs", text)
    total = re.search(r"sram_hold_buffers: (\d+) hold buffers in the design", text)
    if status != 0 or not sram or not total:
        raise Failure("make count-hold (%s) failed or printed no count, see %s:\n%s" % (revision, log, tail(text)))
    return int(total.group(1)), int(sram.group(1))


def slvt_share(revision, odb, work):
    status, text, log = make_check(revision, "check-slvt", work, ["ODB=" + os.path.abspath(odb)])
    match = re.search(r"slvt_share: SL\s+(\d+) cells\s+([0-9.]+) %", text)
    if not match:
        raise Failure("make check-slvt (%s) printed no SLVT share, see %s:\n%s" % (revision, log, tail(text)))
    return number(match.group(2), log), status != 0


# make congestion keeps its work folder in build/handoff, so the same script
# runs here in the flow with a work folder of its own. A routed database has
# no net left for the global router, so the layout's own global-route
# database is read.
def congestion(revision, results, work):
    database = need(os.path.join(results, "5_1_grt.odb"), "global-route database")
    stem = os.path.abspath(os.path.join(work, revision, "congestion"))
    command = ["make", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               "DESIGN_CONFIG=" + os.path.join(ROOT, "flow", revision + ".mk"),
               "WORK_HOME=" + os.path.abspath(os.path.join(work, revision)), "NUM_CORES=1",
               "run", "RUN_SCRIPT=" + os.path.join(ROOT, "scripts", "congestion.tcl"),
               "RUN_LOG_NAME_STEM=congestion"]
    status, text = run(command, stem + ".log", {"ODB_FILE": os.path.abspath(database), "CONGESTION_OUT": stem})
    if status == 0:
        status, text = run([sys.executable, os.path.join(ROOT, "scripts", "congestion_map.py"), stem],
                           stem + "_map.log")
    if status != 0:
        raise Failure("congestion (%s) failed, see %s:\n%s" % (revision, stem + ".log", tail(text)))

    path = need(stem + ".txt", "congestion table")
    layers = {}
    tiles = []
    with open(path) as source:
        for line in source:
            match = re.match(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([0-9.]+)\s+(\d+)\s*$", line)
            if match:
                layers[match.group(1)] = (int(match.group(2)), int(match.group(3)),
                                          float(match.group(4)), int(match.group(5)))
            match = re.match(r"^(\d+)\s+(\(.*\))\s+([0-9.]+)\s*$", line)
            if match:
                tiles.append((match.group(2), float(match.group(3))))
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing or len(tiles) < TILES:
        raise Failure("%s: no figures for %s or fewer than %d tiles" % (path, " ".join(missing) or "-", TILES))
    if sum(layers[layer][1] for layer in LAYERS) == 0:
        raise Failure("%s: the global route has no demand on any layer" % path)
    return {"layers": layers, "tiles": tiles[:TILES], "map": need(stem + ".png", "congestion map")}


def liberty(signoff):
    libraries = []
    platform = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = glob.glob(os.path.join(platform, "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (group, flavour, SLOW)))
            if len(found) != 1:
                raise Failure("no single %s %s library of the %s corner in %s" % (group, flavour, SLOW, platform))
            # The sign-off run reads its own edited copy where it made one
            copy = os.path.join(signoff, "liberty", found[0].lstrip("/"))
            libraries.append(copy if os.path.isfile(copy) else found[0])
    libraries.append(need(os.path.join(platform, "fakeram_256x64.lib"), "SRAM library"))
    return libraries


def bank_loop(revision, odb, signoff, work, setup_worst):
    stem = os.path.abspath(os.path.join(work, revision, "loop"))
    env = {
        # Sign-off times a flat copy of a hierarchical database, and its SPEF
        # names the tree's nets under gated clocks (clknet_0_u_ingress/_1648_)
        # as flat nets, which the hierarchical database does not find.
        "LOOP_ODB": need(os.path.join(os.path.abspath(signoff), "layout", "final.odb"),
                         "sign-off's flat layout"),
        "LOOP_SPEF": need(os.path.join(signoff, "parasitics", SLOW + ".spef"), "sign-off parasitics"),
        "LOOP_LIBERTY": " ".join(liberty(signoff)),
        "LOOP_SDC": os.path.join(ROOT, "constraints", "pau_func.sdc"),
        "LOOP_OUT": stem,
    }
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(ROOT, "scripts", "final_drop_loop.tcl")]
    status, text = run(command, stem + ".log", env)
    if status != 0 or "final_drop_loop: wrote" not in text:
        raise Failure("loop session (%s) failed, see %s:\n%s" % (revision, stem + ".log", tail(text)))
    # SPEF lines that name no pin of this database
    unread = re.findall(r"^\[WARNING STA-16\d\d\].*$", text, re.M)
    if unread:
        raise Failure("loop session (%s) left %d parasitics unread, see %s:\n%s"
                      % (revision, len(unread), stem + ".log", unread[0]))

    banks = []
    design = None
    with open(need(stem + ".tsv", "loop table")) as source:
        for line in source.read().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) != 4:
                raise Failure("%s.tsv: unparsed line: %s" % (stem, line))
            if fields[0] == "design":
                design = number(fields[1], stem) * 1000.0
            else:
                banks.append((number(fields[1], stem) * 1000.0, fields[0], fields[2], fields[3]))
    if len(banks) != 16 or design is None:
        raise Failure("%s.tsv holds %d banks and %s design slack" % (stem, len(banks), "a" if design else "no"))

    # The session must time the design as the sign-off run did
    if abs(design - setup_worst) > 0.5:
        raise Failure("loop session (%s) reads a worst setup slack of %.2f ps, sign-off %.2f ps"
                      % (revision, design, setup_worst))
    banks.sort()
    return {"slack": banks[0][0], "bank": banks[0][1], "start": banks[0][2], "end": banks[0][3],
            "best": banks[-1][0], "report": stem + ".rpt"}


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def table(caption, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()

    return "\n".join([".. table:: " + caption, "", rule, line(header), rule] +
                     [line(row) for row in rows] + [rule, ""])


def ps(value, estimate=False):
    text = "%+.1f ps" % value if round(value, 1) != 0 else "0.0 ps"
    return text + " (est.)" if estimate else text


def literal(name):
    return "``%s``" % name


def paragraph(text):
    return textwrap.fill(text, 100, break_on_hyphens=False) + "\n"


def write_table(path, figures, maps):
    base, final = figures["base"], figures["final"]
    parts = [".. Generated by scripts/final_drop.py (make final-drop) from the sign-off",
             ".. folders and routed databases of both revisions. Do not edit.", ""]

    parts.append(paragraph("Setup slack is taken at the slow corner (%s) and hold slack at the fast corner (%s), "
                           "with the sign-off run's parasitics, in both modes. A figure marked (est.) rests on a "
                           "path that starts or ends at an SRAM, whose timing view is typical only." % (SLOW, FAST)))
    rows = []
    for mode in MODES:
        for check, corner in (("setup", SLOW), ("hold", FAST)):
            cells = [base["timing"][(mode, check)], final["timing"][(mode, check)]]
            rows.append(["%s WNS, %s, %s" % (check.capitalize(), mode, corner)] +
                        [ps(cell["wns"], cell["estimate"]) for cell in cells])
            if check == "setup":
                rows.append(["Setup TNS, %s, %s" % (mode, corner)] +
                            ["%s, %d of %d endpoints" % (ps(cell["tns"], cell["tns_estimate"]), cell["failing"],
                                                         cell["endpoints"]) for cell in cells])
    parts.append(table("Slack of base and final", ["Figure", "Base", "Final"], rows))

    parts.append(paragraph("The worst path of each figure above is given in the following table."))
    rows = []
    for mode in MODES:
        for check, corner in (("setup", SLOW), ("hold", FAST)):
            for revision in REVISIONS:
                cell = figures[revision]["timing"][(mode, check)]
                rows.append(["%s, %s, %s" % (check, mode, corner), revision, literal(cell["start"]),
                             literal(cell["end"])])
    parts.append(table("Worst paths", ["Check", "Revision", "Startpoint", "Endpoint"], rows))

    parts.append(paragraph("The compare-and-set loop is timed from each SRAM's clock pin to the registers of its own "
                           "bank, in one session at the slow corner with the sign-off parasitics, and the bank where it "
                           "is worst is given. Every figure of this table is an estimate, because the SRAM's timing "
                           "view is typical only."))
    rows = [["Worst bank's loop slack"] + [ps(figures[r]["loop"]["slack"], True) for r in REVISIONS],
            ["Best bank's loop slack"] + [ps(figures[r]["loop"]["best"], True) for r in REVISIONS],
            ["Bank"] + [literal(figures[r]["loop"]["bank"]) for r in REVISIONS],
            ["Startpoint"] + [literal(figures[r]["loop"]["start"]) for r in REVISIONS],
            ["Endpoint"] + [literal(figures[r]["loop"]["end"]) for r in REVISIONS]]
    parts.append(table("Bank loop at the SRAM pins, func, %s" % SLOW, ["Figure", "Base", "Final"], rows))

    parts.append(paragraph("Congestion is read from a global route made again, with the flow's layers and "
                           "adjustments, on each layout's global-route database (scripts/congestion.tcl)."))
    rows = []
    for layer in LAYERS:
        rows.append([layer] + sum([["%.2f %%" % figures[r]["congestion"]["layers"][layer][2],
                                    str(figures[r]["congestion"]["layers"][layer][3])] for r in REVISIONS], []))
    parts.append(table("Global-route usage by layer",
                       ["Layer", "Base usage", "Base overflow", "Final usage", "Final overflow"], rows))

    parts.append(paragraph("The hottest tiles are ranked by the usage of the fuller direction against its nominal "
                           "tracks, with blockages not subtracted."))
    rows = []
    for rank in range(TILES):
        rows.append([str(rank + 1)] + sum([[figures[r]["congestion"]["tiles"][rank][0],
                                            "%.1f %%" % figures[r]["congestion"]["tiles"][rank][1]]
                                           for r in REVISIONS], []))
    parts.append(table("Hottest tiles (um)", ["Rank", "Base tile", "Usage", "Final tile", "Usage"], rows))

    for revision in REVISIONS:
        parts += [".. figure:: %s" % maps[revision], "",
                  "   Global-route usage of the %s revision: the fuller direction's usage of its nominal "
                  "tracks in tiles of four gcells (2.28 um), blockages not subtracted, on the scale below the "
                  "map; macros outlined in white, axes in um." % revision, ""]

    parts.append(paragraph("Utilization at start is that of the scan-inserted netlist at floorplan. After routing it "
                           "counts every placed cell, buffers included, and the macros over the core."))

    def flagged(value, failed):
        return value + " (check fails)" if failed else value

    rows = [["Utilization at start"] + [flagged("%.2f %%" % figures[r]["start"][0], figures[r]["start"][1])
                                        for r in REVISIONS],
            ["Utilization after routing"] + ["%.2f %%" % figures[r]["routed_utilization"] for r in REVISIONS],
            ["Cells"] + ["{:,}".format(int(figures[r]["placed_cells"])) for r in REVISIONS],
            ["Cell area"] + ["{:,.1f} um2".format(figures[r]["cell_area_um2"]) for r in REVISIONS],
            ["Hold buffers, all"] + ["{:,}".format(figures[r]["hold"][0]) for r in REVISIONS],
            ["Hold buffers at SRAM inputs"] + ["{:,}".format(figures[r]["hold"][1]) for r in REVISIONS],
            ["SLVT share of cells"] + [flagged("%.1f %%" % figures[r]["slvt"][0], figures[r]["slvt"][1])
                                       for r in REVISIONS]]
    parts.append(table("Utilization and cells", ["Figure", "Base", "Final"], rows))

    runs = " and ".join(sorted(set("%s, mode %s, corner %s" % figures[r]["power"]["run"] for r in REVISIONS)))
    parts.append(paragraph("Power is that of the bench workload (%s), and the static drop is taken at that power with "
                           "each SRAM at the power that the sign-off configuration states, so both are estimates." % runs))
    rows = [["Power"] + ["%.1f mW (est.)" % figures[r]["power"]["total"] for r in REVISIONS],
            ["Power in the SRAMs"] + ["%.1f mW (est.)" % figures[r]["power"]["macro"] for r in REVISIONS]]
    for rail in sorted(base["ir"]):
        rows.append(["Static IR drop, %s" % rail] +
                    ["%.2f %%, %.2f mV (est.)" % figures[r]["ir"][rail] for r in REVISIONS])
    parts.append(table("Power and static IR drop", ["Figure", "Base", "Final"], rows))

    with open(path, "w") as output:
        output.write("\n".join(parts))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Base against final table from sign-off and layouts")
    parser.add_argument("--base-signoff", default="build/signoff/pau")
    parser.add_argument("--final-signoff", default="build/signoff/pau_final")
    parser.add_argument("--base-odb", default="build/base/results/asap7/pau/base/6_final.odb")
    parser.add_argument("--final-odb", default="build/final/results/asap7/pau/final/6_final.odb")
    parser.add_argument("--work", default="build/final_drop")
    parser.add_argument("--table", default="runs/final_drop_table.rst")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    os.chdir(ROOT)

    inputs = {"base": (arguments.base_signoff, arguments.base_odb),
              "final": (arguments.final_signoff, arguments.final_odb)}
    figures = {}
    errors = []

    # Sign-off folders first, so that a bad folder stops before any session
    for revision, (signoff, odb) in inputs.items():
        try:
            need(odb, "routed database of " + revision)
            figures[revision] = read_signoff(revision, signoff, odb)
        except Failure as error:
            errors.append(str(error))
    if not errors and set(figures["base"]["ir"]) != set(figures["final"]["ir"]):
        errors.append("the revisions' IR reports cover different rails")
    if errors:
        for error in errors:
            print("final_drop: ERROR " + error, file=sys.stderr)
        return 1

    # One thread for each session
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for revision, (signoff, odb) in inputs.items():
            results = os.path.dirname(odb)
            jobs[(revision, "loop")] = pool.submit(bank_loop, revision, odb, signoff, arguments.work,
                                                   figures[revision]["setup_worst"])
            jobs[(revision, "congestion")] = pool.submit(congestion, revision, results, arguments.work)
            jobs[(revision, "start")] = pool.submit(start_utilization, revision, results, arguments.work)
            jobs[(revision, "hold")] = pool.submit(hold_buffers, revision, odb, arguments.work)
            jobs[(revision, "slvt")] = pool.submit(slvt_share, revision, odb, arguments.work)
        for (revision, name), job in jobs.items():
            try:
                figures[revision][name] = job.result()
            except Failure as error:
                errors.append(str(error))
    if errors:
        for error in errors:
            print("final_drop: ERROR " + error, file=sys.stderr)
        return 1

    # Congestion maps beside the table
    folder = os.path.dirname(os.path.abspath(arguments.table))
    os.makedirs(folder, exist_ok=True)
    maps = {}
    for revision in REVISIONS:
        maps[revision] = "final_drop_congestion_%s.png" % revision
        shutil.copyfile(figures[revision]["congestion"]["map"], os.path.join(folder, maps[revision]))
    write_table(arguments.table, figures, maps)
    print("final_drop: wrote %s" % arguments.table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
