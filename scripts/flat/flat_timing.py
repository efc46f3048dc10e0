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
# The standard cells are read in either revision: the flow platform's
# 0.1.3, which the flow and sign-off read, or the kit's own 0.1.4, which
# read the partition's worst path 0.29 ns slower (runs R26, R30). A level's
# views made under 0.1.4 carry the suffix _lib014.
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2" / "lib"
REVISIONS = {
    "0.1.3": (PLATFORM, ""),
    "0.1.4": (KIT / "sg13g2_stdcell" / "lib", "_lib014"),
}
CORNERS = {
    "slow": ("slow_1p08V_125C", KIT / f"sg13g2_sram/lib/{MEMORY}_slow_1p08V_125C.lib"),
    "fast": ("fast_1p32V_m40C", KIT / f"sg13g2_sram/lib/{MEMORY}_fast_1p32V_m55C.lib"),
}
MODES = ["func", "shift"]
LEVELS = ["port_canceller", "straiten_nc"]


def liberty(args, corner):
    folder, suffix = REVISIONS[args.revision]
    corner_name, memory = CORNERS[corner]
    files = [folder / f"sg13g2_stdcell_{corner_name}.lib", memory]
    if args.level == "straiten_nc":
        files.append(ROOT / args.partition_views.format(corner=corner, suffix=suffix))
    return files

# The SPEF reader names what it could not place, and any such line fails.
SPEF_LOST = re.compile(r"\.spef line \d+, .*not found", re.I)
ERROR = re.compile(r"^Error.*$", re.M)


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of straiten_nc and its four partition copies, "
                                     "or the timing of one level alone (--level)")
    parser.add_argument("--revision", choices=sorted(REVISIONS), default=os.environ.get("LIBERTY_REVISION") or "0.1.3",
                        help="standard-cell Liberty revision, default LIBERTY_REVISION or 0.1.3")
    parser.add_argument("--level", choices=LEVELS,
                        help="time this level alone, from its own netlist and SPEF (the top with the partition's views)")
    parser.add_argument("--netlist", help="the level's netlist, default build/signoff/LEVEL/layout/final.v")
    parser.add_argument("--spef", help="the level's SPEF, default build/signoff/LEVEL/parasitics/{corner}.spef")
    parser.add_argument("--partition-views",
                        default="build/port_canceller/results/ihp-sg13g2/port_canceller/eco/port_canceller_{corner}{suffix}.lib",
                        help="the partition's timing views that the top alone reads")
    # Sign-off writes each level's netlist beside its SPEF, from one database.
    # The flow's 6_final.v leaves out the antenna diodes that the SPEF names.
    parser.add_argument("--top-netlist", default="build/signoff/straiten_nc/layout/final.v")
    parser.add_argument("--partition-netlist", default="build/signoff/port_canceller/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff/straiten_nc/parasitics/{corner}.spef")
    parser.add_argument("--partition-spef", default="build/signoff/port_canceller/parasitics/{corner}.spef")
    parser.add_argument("--out", help="default build/flat, and build/flat/budgets with --budgets")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--sessions", help="default func:slow,func:fast,shift:slow,shift:fast, "
                        "and func:slow,func:fast with --budgets")
    parser.add_argument("--budgets", action="store_true",
                        help="measure the partition's port budgets instead of the slack and clock tables")
    parser.add_argument("--partition-sdc", default="flow/sdc/port_canceller_{mode}.sdc",
                        help="the SDC whose port budgets --budgets compares with")
    parser.add_argument("--max-insertion", type=float, default=5.1, help="ns")
    parser.add_argument("--max-skew", type=float, default=0.7, help="ns")
    # Development and test switches, never used by make flat-timing.
    parser.add_argument("--placed", action="store_true",
                        help="read build/flat/*_place.v without parasitics (development only)")
    parser.add_argument("--leave-out-spef", action="append", default=[], choices=COPIES,
                        help="do not read the partition SPEF into this copy (test of the annotation check)")
    args = parser.parse_args()
    suffix = REVISIONS[args.revision][1]
    if args.level:
        if args.budgets or args.placed or args.leave_out_spef:
            parser.error("--level takes none of --budgets, --placed and --leave-out-spef")
        args.netlist = args.netlist or f"build/signoff/{args.level}/layout/final.v"
        args.spef = args.spef or f"build/signoff/{args.level}/parasitics/{{corner}}.spef"
    if args.out is None:
        if args.level:
            args.out = f"build/level_timing/{args.level}{suffix}"
        else:
            args.out = f"build/flat{suffix}/budgets" if args.budgets else f"build/flat{suffix}"
    if args.sessions is None:
        args.sessions = "func:slow,func:fast" if args.budgets else "func:slow,func:fast,shift:slow,shift:fast"
    return args


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


# SESSIONS
def session(args, mode, corner):
    corner_name = CORNERS[corner][0]
    folder = ROOT / args.out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.tsv"):
        stale.unlink()
    if args.level:
        top_netlist = ROOT / args.netlist
        partition_netlist = ""
        top_spef = ROOT / args.spef.format(corner=corner_name)
        partition_spef = ""
    elif args.placed:
        top_netlist = ROOT / "build/flat/straiten_nc_place.v"
        partition_netlist = ROOT / "build/flat/port_canceller_place.v"
        top_spef = partition_spef = ""
    else:
        top_netlist = ROOT / args.top_netlist
        partition_netlist = ROOT / args.partition_netlist
        top_spef = ROOT / args.top_spef.format(corner=corner_name)
        partition_spef = ROOT / args.partition_spef.format(corner=corner_name)
    copies = [] if args.level else COPIES
    spef_copies = [copy for copy in copies if copy not in args.leave_out_spef]
    design = args.level or "straiten_nc"
    if args.budgets:
        steps = ["load.tcl", "budget.tcl"]
    else:
        steps = ["load.tcl", "slack.tcl", "arrival.tcl"]
    lines = [
        f"set mode {mode}",
        f"set corner {corner_name}",
        f"set liberty {tcl_list(liberty(args, corner))}",
        f"set design {design}",
        f"set top_context {design if args.level else 'top'}",
        f"set top_netlist {{{top_netlist}}}",
        f"set partition_netlist {{{partition_netlist}}}",
        f"set top_spef {{{top_spef}}}",
        f"set partition_spef {{{partition_spef}}}",
        f"set sdc {{flow/sdc/{design}_{mode}.sdc}}",
        f"set copies {tcl_list(copies)}",
        f"set spef_copies {tcl_list(spef_copies)}",
        f"set out {{{folder}}}",
    ]
    if args.budgets:
        groups = [[group["name"], group["direction"], " ".join(group["patterns"]), group["max"], group["min"]]
                  for group in budget_groups(args, mode)]
        lines.append("set budget_groups {%s}" % " ".join(tcl_list(group) for group in groups))
    lines += ["if {[catch {"]
    lines += [f"  source {{{ROOT}/scripts/flat/{step}}}" for step in steps]
    lines += [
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


def judge_session(args, mode, corner, folder, code):
    """Failures of the session itself and of its annotation."""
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
        wanted = 1 if args.level else 1 + len(COPIES)
        reads = len(re.findall(r"^FLAT read_spef ", text, re.M))
        if reads != wanted:
            failures.append(f"{name}: {reads} of {wanted} SPEF files read")
        unannotated = re.search(r"^FLAT unannotated_drivers (\d+)", text, re.M)
        if not unannotated or int(unannotated.group(1)):
            failures.append(f"{name}: unannotated drivers {unannotated.group(1) if unannotated else 'not reported'}")
    return failures


def judge(args, mode, corner, folder, code):
    """Rows of the two tables and the session's failures."""
    failures = judge_session(args, mode, corner, folder, code)
    name = f"{mode}/{corner}"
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
    if slack and {row["context"] for row in slack} != set(contexts(args)):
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


def contexts(args):
    return [args.level] if args.level else CONTEXTS


# PORT BUDGETS
# The groups and figures are read from the partition's SDC, which names each
# group once (set NAME [get_ports {...}]) or inline, and gives every delay as
# a number after -max or -min.
def budget_groups(args, mode):
    path = ROOT / args.partition_sdc.format(mode=mode)
    if not path.is_file():
        sys.exit(f"{path}: no such SDC")
    text = path.read_text()
    ports = r"\[get_ports (\{[^}]*\}|\S+)\]"
    named = dict(re.findall(r"^set (\w+) " + ports + r"\s*$", text, re.M))
    delay = re.compile(r"^set_(input|output)_delay .*-(max|min) (\S+) (?:\$(\w+)|" + ports + r")\s*$", re.M)
    found = delay.findall(text)
    if len(found) != len(re.findall(r"^set_(?:input|output)_delay ", text, re.M)):
        sys.exit(f"{path}: a port delay that this script can't read")
    groups = {}
    for direction, bound, value, variable, inline in found:
        if variable and variable not in named:
            sys.exit(f"{path}: ${variable} is not a set of ports")
        patterns = (named[variable] if variable else inline).strip("{}")
        try:
            float(value)
        except ValueError:
            sys.exit(f"{path}: {value} is not a number")
        group = groups.setdefault((direction, patterns), {
            "name": variable or patterns, "direction": direction, "patterns": patterns.split()})
        group[bound] = value
    if not groups or any("max" not in group or "min" not in group for group in groups.values()):
        sys.exit(f"{path}: no port budgets, or a group without both -max and -min")
    return list(groups.values())


def judge_budgets(args, mode, corner, folder):
    """Rows of the budget table and the failures of the measurement."""
    name = f"{mode}/{corner}"
    failures = []
    try:
        rows = read_table(folder / "budget.tsv")
    except (OSError, IndexError) as error:
        return [], [f"{name}: budget table unreadable ({error})"]
    for group in budget_groups(args, mode):
        for copy in COPIES:
            if not [row for row in rows if (row["group"], row["context"]) == (group["name"], copy)]:
                failures.append(f"{name}: no row for {group['name']} in {copy}")
    # budget.tcl names every port pattern that matched nothing and every port
    # that gave no figure.
    text = (folder / "session.log").read_text(errors="replace")
    for line in re.findall(r"^FLAT BUDGET .*$", text, re.M)[:5]:
        failures.append(f"{name}: {line[len('FLAT BUDGET '):]}")
    if not re.search(r"^FLAT budget done, 0 ports without a figure", text, re.M):
        failures.append(f"{name}: budget measurement incomplete")
    for row in rows:
        where = f"{name}: {row['group']} {row['bound']} in {row['context']}"
        if row["pins"] == "0" or row["measured"] == "0":
            failures.append(f"{where}: no port measured")
        if row["unreached"] != "0":
            failures.append(f"{where}: {row['unreached']} ports without a figure; see budget_pins.tsv")
    return rows, failures


# The bounds that each corner is judged at: setup at slow, hold at both.
BUDGET_BOUNDS = [("slow", "max"), ("slow", "min"), ("fast", "min")]


def budget_report(args, wanted, results):
    rows, summary, failures, sessions = [], {}, [], []
    for mode, corner, folder, code, seconds in results:
        failures += judge_session(args, mode, corner, folder, code)
        measured, found = judge_budgets(args, mode, corner, folder)
        failures += found
        sessions.append([mode, corner, "%.0f" % seconds])
        for row in measured:
            if (corner, row["bound"]) not in BUDGET_BOUNDS:
                continue
            rows.append([mode, row["group"], row["bound"], corner, row["context"], row["mean"], row["worst"],
                         row["budget"], row["margin"], row["slack"], row["port"]])
            if row["margin"] == "-":
                continue
            if float(row["margin"]) < 0:
                failures.append(f"{mode}/{corner}: {row['group']} {row['bound']} {row['worst']} ns in "
                                f"{row['context']} is outside the budget of {row['budget']} ns ({row['port']})")
            key = (mode, row["group"], row["bound"], corner)
            if key not in summary or float(row["margin"]) < float(summary[key][5]):
                summary[key] = [mode, row["group"], row["bound"], corner, row["worst"], row["margin"],
                                row["budget"], row["context"], row["port"]]
    order = {key: index for index, key in enumerate(BUDGET_BOUNDS)}
    rows.sort(key=lambda row: (row[0], row[1], order[(row[3], row[2])], row[4]))

    lines = ["Partition port budgets in flat timing of straiten_nc, netlists with the SPEF of both levels",
             f"budgets of {args.partition_sdc}",
             "figures in ns from the copy's mean clock arrival; margin is what the budget keeps over the figure;",
             "path_slack is the worst flat slack through the group's ports", ""]
    lines += table(["mode", "group", "bound", "corner", "context", "mean", "figure", "budget", "margin", "path_slack", "port"],
                   rows)
    lines += ["", "Worst copy"]
    lines += table(["mode", "group", "bound", "corner", "figure", "margin", "budget", "context", "port"],
                   sorted(summary.values(), key=lambda row: (row[0], row[1], order[(row[3], row[2])])))
    lines += ["", "Sessions"]
    lines += table(["mode", "corner", "seconds"], sessions)
    whole = {("func", "slow"), ("func", "fast")} <= set(wanted) and not args.leave_out_spef
    verdict = "FLAT BUDGETS FAIL" if failures else "FLAT BUDGETS PASS" if whole else "FLAT BUDGETS PARTIAL"
    lines += [""] + [f"FAIL {failure}" for failure in failures] + [verdict]
    (ROOT / args.out / "flat_budgets.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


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
    if args.budgets and args.placed:
        sys.exit("--budgets needs the parasitics of both levels")
    if args.budgets:
        for mode in {mode for mode, corner in wanted}:
            budget_groups(args, mode)
    (ROOT / args.out).mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda item: session(args, *item), wanted))
    if args.budgets:
        return budget_report(args, wanted, results)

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

    if args.placed:
        source = "placed netlists WITHOUT PARASITICS (development run)"
    elif args.level:
        source = f"{args.netlist} with {args.spef}"
        if args.level == "straiten_nc":
            source += f", partition views {args.partition_views.format(corner='{corner}', suffix=REVISIONS[args.revision][1])}"
    else:
        source = "netlists with the SPEF of both levels"
    source += f", standard-cell Liberty {args.revision}"
    # A run with a switch or without every session can fail, and never pass.
    whole = (set(wanted) == {(mode, corner) for mode in MODES for corner in CORNERS} and not args.placed
             and not args.leave_out_spef and (args.max_insertion, args.max_skew) == (5.1, 0.7))
    check = f"LEVEL TIMING {args.level}" if args.level else "FLAT TIMING"
    verdict = f"{check} FAIL" if failures else f"{check} PASS" if whole else f"{check} PARTIAL"
    title = f"Timing of {args.level} alone" if args.level else "Flat timing of straiten_nc"
    timing = [f"{title}, {source}", ""]
    timing += table(["mode", "corner", "context", "endpoints", "setup_wns", "setup_tns", "hold_wns", "hold_tns"], slack_rows)
    timing += ["", "Worst paths"]
    timing += table(["mode", "corner", "context", "check", "startpoint", "endpoint"], path_rows)
    timing += ["", "Sessions"]
    timing += table(["mode", "corner", "unconstrained", "check_setup_lines", "seconds"], check_rows)
    clock = [f"Clock insertion delay and skew of {args.level or 'straiten_nc'}, {source}",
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
