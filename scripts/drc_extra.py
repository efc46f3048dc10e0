"""Back-end layout rules beyond sign-off's DRC, on the top's merged GDS.

Sign-off runs the kit's DRC without its extra rule set above 10,000 cells.
This check runs, within a time bound, what of the rest finishes on the top:

1. the project's own minimum-area deck (scripts/drc/min_area.drc), which
   stands in for rules M1.d to M5.d of the kit's extra rule set;
2. the kit's own DRC runner with its back-end tables (run_drc.py with
   --no_feol --no_density --disable_extra_rules).

Every marker of either part fails the check, and so do a part that exits
with an error or runs over its time, a missing report and a report that
does not parse. The report lists the markers by rule and by the cell that
holds them, so that markers inside the kit's own cells (the SRAMs) can be
told from the design's: a marker whose shape centres inside an SRAM
instance is counted as such, and fails all the same.
"""
import argparse
import glob
import os
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", default="build/drc_extra")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout-minutes", type=float, default=75)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--python", default=sys.executable)
parser.add_argument("--skip-kit", action="store_true",
                    help="run only the own minimum-area deck (the report says so)")
args = parser.parse_args()

HERE = os.path.dirname(os.path.abspath(__file__))
os.makedirs(args.out, exist_ok=True)
lines = []
failures = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def finish(summary):
    verdict = "FAIL" if failures else "PASS"
    for failure in failures:
        say(f"fail: {failure}")
    say(f"DRC EXTRA {verdict}: {summary}")
    with open(os.path.join(args.out, "drc_extra.rpt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def run(name, command, log_path, seconds, found_text=None):
    """Run one part in a process group of its own; True if it ended with status 0,
    or with status 1 and found_text in its log (the kit's runner ends so when
    it has found markers, which its report then holds)."""
    say(f"{name}: {' '.join(command)}")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            failures.append(f"{name} ran over {seconds / 60:.0f} minutes and was stopped")
            return False
    say(f"{name}: status {status} after {(time.time() - start) / 60:.1f} minutes")
    if status == 1 and found_text is not None:
        with open(log_path, errors="replace") as log:
            if found_text in log.read():
                say(f"{name}: the runner reports markers ('{found_text}')")
                return True
    if status != 0:
        failures.append(f"{name} ended with status {status} (log {log_path})")
        return False
    return True


def markers(path):
    """Markers of one report as a dict {(category, cell): count}."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        failures.append(f"report {path} does not parse: {error}")
        return None
    items = root.find("items")
    if items is None:
        failures.append(f"report {path} has no items section")
        return None
    counts = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        if not category:
            failures.append(f"report {path} has an item without a category")
            return None
        counts[(category, cell)] = counts.get((category, cell), 0) + 1
    return counts


def in_macros(path):
    """Markers of one report whose first shape centres inside an SRAM instance
    (a cell of the kit's RM_IHPSG13 family) of the cell that holds the marker,
    as a dict {(category, cell): count}; None where that cannot be read."""
    try:
        import klayout.db as kdb
        import klayout.rdb as krdb
    except ImportError as error:
        failures.append(f"markers not placed against the SRAMs: {error}")
        return None
    layout = kdb.Layout()
    layout.read(args.gds)
    outlines = {}
    for cell in layout.each_cell():
        outlines[cell.name] = [instance.dbbox() for instance in cell.each_inst()
                               if instance.cell.name.startswith("RM_IHPSG13")]
    report = krdb.ReportDatabase()
    report.load(path)
    counts = {}
    for item in report.each_item():
        cell = report.cell_by_id(item.cell_id()).name()
        category = report.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = kdb.DBox(value.edge().p1, value.edge().p2)
            else:
                continue
            if any(outline.contains(box.center()) for outline in outlines.get(cell, [])):
                counts[(category, cell)] = counts.get((category, cell), 0) + 1
            break
    return counts


def judge(name, paths):
    total = 0
    for path in paths:
        counts = markers(path)
        if counts is None:
            continue
        part = sum(counts.values())
        total += part
        say(f"{name}: {os.path.basename(path)}: {part} markers")
        inside = in_macros(path) if part else {}
        for (category, cell), count in sorted(counts.items()):
            within = (inside or {}).get((category, cell), 0)
            say(f"  {category} in {cell or '(no cell)'}: {count}"
                + (f" ({within} inside an SRAM outline)" if inside is not None else ""))
    if total:
        failures.append(f"{name} found {total} markers")
    return total


if not os.path.isfile(args.gds):
    failures.append(f"no GDS at {args.gds}")
    finish("no layout")
say(f"layout: {args.gds} (top cell {args.top})")
deadline = time.time() + args.timeout_minutes * 60
found = 0

# 1. OWN MINIMUM-AREA DECK
# KLayout resolves a relative report path against the deck's folder, so both
# paths are made absolute.
own_report = os.path.abspath(os.path.join(args.out, "min_area.lyrdb"))
if os.path.exists(own_report):
    os.remove(own_report)
if run("minimum area", [args.klayout, "-b", "-r", os.path.join(HERE, "drc", "min_area.drc"),
                        "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
                        "-rd", f"report={own_report}", "-rd", f"threads={args.threads}"],
       os.path.join(args.out, "min_area.log"), max(60, deadline - time.time())):
    if not os.path.isfile(own_report):
        failures.append(f"minimum area wrote no report {own_report}")
    else:
        found += judge("minimum area", [own_report])

# 2. KIT'S BACK-END TABLES
if args.skip_kit:
    say("kit back-end tables: not run (--skip-kit)")
    failures.append("the kit's back-end tables were not run")
else:
    runner = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    kit_dir = os.path.join(args.out, "kit")
    for old in glob.glob(os.path.join(kit_dir, "*")):
        if os.path.isfile(old):
            os.remove(old)
    os.makedirs(kit_dir, exist_ok=True)
    if not os.path.isfile(runner):
        failures.append(f"no kit DRC runner at {runner}")
    elif run("kit back-end tables", [args.python, runner, f"--path={os.path.abspath(args.gds)}",
                                     f"--topcell={args.top}", f"--run_dir={os.path.abspath(kit_dir)}",
                                     "--no_feol", "--no_density", "--disable_extra_rules",
                                     f"--mp={args.threads}"],
             os.path.join(args.out, "kit.log"), max(60, deadline - time.time()),
             found_text="Violations were detected in the layout"):
        # The runner gathers every table's markers in one report, *_full.lyrdb.
        reports = sorted(glob.glob(os.path.join(kit_dir, "*_full.lyrdb")))
        if not reports:
            failures.append(f"kit back-end tables wrote no report in {kit_dir}")
        else:
            found += judge("kit back-end tables", reports)

finish(f"{found} markers")
