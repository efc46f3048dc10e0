#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COPIES = ["u_port0", "u_port1", "u_port2", "u_port3"]
CONTEXTS = COPIES + ["top"]
MEMORY = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# CORNERS AND MODES
# The names are sign-off's, which also names its SPEF files after them.
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CORNERS = {
    "slow": ("slow_1p08V_125C", [
        KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        KIT / f"sg13g2_sram/lib/{MEMORY}_slow_1p08V_125C.lib"]),
    "fast": ("fast_1p32V_m40C", [
        KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
        KIT / f"sg13g2_sram/lib/{MEMORY}_fast_1p32V_m55C.lib"]),
}
MODES = {
    "func": "flow/sdc/straiten_nc_func.sdc",
    "shift": "flow/sdc/straiten_nc_shift.sdc",
}

# The SPEF reader names what it could not place, and any such line fails.
SPEF_LOST = re.compile(r"\.spef line \d+, .*not found", re.I)
ERROR = re.compile(r"^Error.*$", re.M)


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of straiten_nc and its four partition copies")
    # Sign-off writes each level's netlist beside its SPEF, from one database.
    # The flow's 6_final.v leaves out the antenna diodes that the SPEF names.
    parser.add_argument("--top-netlist", default="build/signoff/straiten_nc/layout/final.v")
    parser.add_argument("--partition-netlist", default="build/signoff/port_canceller/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff/straiten_nc/parasitics/{corner}.spef")
    parser.add_argument("--partition-spef", default="build/signoff/port_canceller/parasitics/{corner}.spef")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--sessions", default="func:slow,func:fast,shift:slow,shift:fast")
    parser.add_argument("--max-insertion", type=float, default=5.1, help="ns")
    parser.add_argument("--max-skew", type=float, default=0.7, help="ns")
    # Development and test switches, never used by make flat-timing.
    parser.add_argument("--placed", action="store_true",
                        help="read build/flat/*_place.v without parasitics (development only)")
    parser.add_argument("--leave-out-spef", action="append", default=[], choices=COPIES,
                        help="do not read the partition SPEF into this copy (test of the annotation check)")
    return parser.parse_args()


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


# SESSIONS
def session(args, mode, corner):
    corner_name, liberty = CORNERS[corner]
    folder = ROOT / args.out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.tsv"):
        stale.unlink()
    if args.placed:
        top_netlist = ROOT / "build/flat/straiten_nc_place.v"
        partition_netlist = ROOT / "build/flat/port_canceller_place.v"
        top_spef = partition_spef = ""
    else:
        top_netlist = ROOT / args.top_netlist
        partition_netlist = ROOT / args.partition_netlist
        top_spef = ROOT / args.top_spef.format(corner=corner_name)
        partition_spef = ROOT / args.partition_spef.format(corner=corner_name)
    spef_copies = [copy for copy in COPIES if copy not in args.leave_out_spef]
    lines = [
        f"set mode {mode}",
        f"set corner {corner_name}",
        f"set liberty {tcl_list(liberty)}",
        f"set top_netlist {{{top_netlist}}}",
        f"set partition_netlist {{{partition_netlist}}}",
        f"set top_spef {{{top_spef}}}",
        f"set partition_spef {{{partition_spef}}}",
        f"set sdc {{{MODES[mode]}}}",
        f"set copies {tcl_list(COPIES)}",
        f"set spef_copies {tcl_list(spef_copies)}",
        f"set out {{{folder}}}",
        "if {[catch {",
        f"  source {{{ROOT}/scripts/flat/load.tcl}}",
        f"  source {{{ROOT}/scripts/flat/slack.tcl}}",
        f"  source {{{ROOT}/scripts/flat/arrival.tcl}}",
        "} message]} {",
        "  puts \"Error: $message\"",
        "  exit 1",
        "}",
        "puts \"FLAT SESSION DONE\"",
    ]
    script = folder / "session.tcl"
    script.write_text("\n".join(lines) + "\n")
    log = folder / "session.log"
    start = time.time()
    with log.open("w") as output:
        try:
            code = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                                  cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        except OSError as error:
            output.write(f"Error: {error}\n")
            code = "no tool"
    return mode, corner, folder, code, time.time() - start


def read_table(path):
    rows = [line.split("\t") for line in path.read_text().splitlines() if line]
    return [dict(zip(rows[0], row)) for row in rows[1:]]


def judge(args, mode, corner, folder, code):
    """Rows of the two tables and the session's failures."""
    failures = []
    text = (folder / "session.log").read_text(errors="replace") if (folder / "session.log").exists() else ""
    name = f"{mode}/{corner}"
    if code != 0 or "FLAT SESSION DONE" not in text:
        failures.append(f"{name}: session did not finish ({code}); see {os.path.relpath(folder, ROOT)}/session.log")
    for line in ERROR.findall(text)[:3]:
        failures.append(f"{name}: {line}")
    lost = SPEF_LOST.findall(text)
    if lost:
        failures.append(f"{name}: {len(lost)} SPEF objects not found, first: {lost[0]}")
    if not args.placed:
        reads = len(re.findall(r"^FLAT read_spef ", text, re.M))
        if reads != 1 + len(COPIES):
            failures.append(f"{name}: {reads} of {1 + len(COPIES)} SPEF files read")
        unannotated = re.search(r"^FLAT unannotated_drivers (\d+)", text, re.M)
        if not unannotated or int(unannotated.group(1)):
            failures.append(f"{name}: unannotated drivers {unannotated.group(1) if unannotated else 'not reported'}")

    slack, arrival, checks = [], [], {}
    try:
        slack = read_table(folder / "slack.tsv")
        arrival = read_table(folder / "arrival.tsv")
        checks = dict(line.split("\t") for line in (folder / "checks.tsv").read_text().splitlines() if line)
    except (OSError, IndexError, ValueError) as error:
        failures.append(f"{name}: results unreadable ({error})")
    if checks:
        if int(checks["unconstrained_endpoints"]):
            failures.append(f"{name}: {checks['unconstrained_endpoints']} unconstrained endpoints")
        if int(checks["check_setup_lines"]):
            failures.append(f"{name}: check_setup is not clean; see {os.path.relpath(folder, ROOT)}/check_setup.txt")
    if slack and {row["context"] for row in slack} != set(CONTEXTS):
        failures.append(f"{name}: slack table lacks a context")
    for row in slack:
        if row["endpoints"] == "0":
            failures.append(f"{name}: no timed endpoint in {row['context']}")
        for side in ("setup", "hold"):
            if row[f"{side}_wns"] != "-" and float(row[f"{side}_wns"]) < 0:
                failures.append(f"{name}: {side} slack {row[f'{side}_wns']} ns in {row['context']}")
    for row in arrival:
        if row["unreached"] != "0" or row["late_max"] == "-":
            failures.append(f"{name}: {row['unreached']} clock sinks in {row['context']} without an arrival")
            continue
        if row["sinks"] == "0":
            failures.append(f"{name}: no clock sink in {row['context']}")
        row["skew"] = "%.3f" % max(float(row["late_max"]) - float(row["late_min"]),
                                   float(row["early_max"]) - float(row["early_min"]))
        if row["context"] != "all":
            continue
        if float(row["late_max"]) > args.max_insertion:
            failures.append(f"{name}: insertion delay {row['late_max']} ns over {args.max_insertion} at {row['latest']}")
        if float(row["skew"]) > args.max_skew:
            failures.append(f"{name}: skew {row['skew']} ns over {args.max_skew}")
    return slack, arrival, checks, failures


# TABLES
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    args = arguments()
    os.chdir(ROOT)
    if args.placed:
        args.out = os.path.join(args.out, "placed")
    wanted = [tuple(item.split(":")) for item in args.sessions.split(",")]
    unknown = [item for item in wanted if len(item) != 2 or item[0] not in MODES or item[1] not in CORNERS]
    if unknown:
        sys.exit(f"unknown session {unknown[0]}")
    (ROOT / args.out).mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda item: session(args, *item), wanted))

    slack_rows, path_rows, arrival_rows, check_rows, failures = [], [], [], [], []
    for mode, corner, folder, code, seconds in results:
        slack, arrival, checks, found = judge(args, mode, corner, folder, code)
        failures += found
        check_rows.append([mode, corner, checks.get("unconstrained_endpoints", "-"),
                           checks.get("check_setup_lines", "-"), "%.0f" % seconds])
        for row in slack:
            slack_rows.append([mode, corner, row["context"], row["endpoints"], row["setup_wns"], row["setup_tns"],
                               row["hold_wns"], row["hold_tns"]])
            for side in ("setup", "hold"):
                path_rows.append([mode, corner, row["context"], side, row[f"{side}_start"], row[f"{side}_end"]])
        for row in arrival:
            arrival_rows.append([mode, corner, row["context"], row["sinks"], row["memories"], row["late_max"],
                                 row["early_min"], row.get("skew", "-"), row["latest"], row["earliest"]])

    source = "placed netlists WITHOUT PARASITICS (development run)" if args.placed else "netlists with the SPEF of both levels"
    # A run with a switch or without every session can fail, and never pass.
    whole = (set(wanted) == {(mode, corner) for mode in MODES for corner in CORNERS} and not args.placed
             and not args.leave_out_spef and (args.max_insertion, args.max_skew) == (5.1, 0.7))
    verdict = "FLAT TIMING FAIL" if failures else "FLAT TIMING PASS" if whole else "FLAT TIMING PARTIAL"
    timing = [f"Flat timing of straiten_nc, {source}", ""]
    timing += table(["mode", "corner", "context", "endpoints", "setup_wns", "setup_tns", "hold_wns", "hold_tns"], slack_rows)
    timing += ["", "Worst paths"]
    timing += table(["mode", "corner", "context", "check", "startpoint", "endpoint"], path_rows)
    timing += ["", "Sessions"]
    timing += table(["mode", "corner", "unconstrained", "check_setup_lines", "seconds"], check_rows)
    clock = [f"Clock insertion delay and skew of straiten_nc, {source}",
             f"limits: insertion {args.max_insertion} ns, skew {args.max_skew} ns", ""]
    clock += table(["mode", "corner", "context", "sinks", "srams", "insertion", "earliest", "skew", "latest sink", "earliest sink"],
                   arrival_rows)
    ending = [""] + [f"FAIL {failure}" for failure in failures] + [verdict]

    (ROOT / args.out / "flat_timing.rpt").write_text("\n".join(timing + ending) + "\n")
    (ROOT / args.out / "clock_arrival.rpt").write_text("\n".join(clock + ending) + "\n")
    print("\n".join(timing + [""] + clock + ending))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
