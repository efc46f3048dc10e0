import argparse
import math
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# The rule limit of the metal and poly ratios, and the ratio that may stand
# against it on boundary nets.
RULE_LIMIT = 200.0
ALLOWED_RATIO = 220.0

METAL_SUMS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
CATEGORIES = (
    ["Ant.a", "Ant.c"]
    + [f"Ant.{rule}_{layer}" for layer in METAL_SUMS for rule in "be"]
    + [f"Ant.{rule}_{layer}" for layer in VIA_SUMS for rule in "df"]
    + ["Ant.g", "Ant.h", "Ant.i"]
)

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", default="build/antenna")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout-minutes", type=float, default=90)
parser.add_argument("--klayout", default="klayout")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
lines = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def finish(failures, summary):
    verdict = "FAIL" if failures else "PASS"
    for failure in failures:
        say(f"fail: {failure}")
    say(f"ANTENNA STRICT {verdict}: {summary}")
    with open(os.path.join(args.out, "antenna_strict.rpt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


# STRICT DECK
# Each change must hit exactly one place in the kit's deck, so that a new
# release of the deck stops the check instead of running it unchanged. The
# diode flag is cleared, and each layer's ratio counts as zero only when a
# diode is already joined at that layer. A diode that only a higher metal
# joins then protects nothing below it.
kit_decks = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(kit_decks, "antenna.drc")
if not os.path.isfile(kit_deck):
    finish([f"no kit deck at {kit_deck}"], "deck missing")
with open(kit_deck) as deck:
    original = deck.read()

edits = [
    ("diode flag", "area(d) > 0.16 ? 1 : 0", "0"),
    ("diode layer", "{ var =>", '{ "d" => diode, var =>'),
    ("ratio per layer", "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
strict = original
failures = []
for name, pattern, replacement in edits:
    found = strict.count(pattern)
    if found != 1:
        failures.append(f"deck edit '{name}' matched {found} places, expected 1")
    strict = strict.replace(pattern, replacement)

# The copy lives outside the kit, so the deck's own folder is set by hand to
# find its rule values.
strict, found = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_decks}'", strict, flags=re.M)
if found != 1:
    failures.append(f"deck edit 'script folder' matched {found} places, expected 1")

changed = [n for n, (old, new) in enumerate(zip(original.splitlines(), strict.splitlines())) if old != new]
if len(original.splitlines()) != len(strict.splitlines()) or len(changed) != 4:
    failures.append(f"strict deck differs from the kit's in {len(changed)} lines, expected 4")
if failures:
    finish(failures, "the kit's deck did not take the strict edits")

deck_path = os.path.abspath(os.path.join(args.out, "strict.drc"))
with open(deck_path, "w") as deck:
    deck.write(strict)
say(f"deck    {deck_path} (kit deck changed in lines {', '.join(str(n + 1) for n in changed)})")

# RUN
gds = os.path.abspath(args.gds)
if not os.path.isfile(gds):
    finish([f"no GDS at {args.gds}"], "nothing checked")
report_path = os.path.abspath(os.path.join(args.out, "antenna.lyrdb"))
log_path = os.path.abspath(os.path.join(args.out, "klayout.log"))
if os.path.exists(report_path):
    os.remove(report_path)

command = [
    args.klayout, "-b", "-r", deck_path,
    "-rd", f"input={gds}",
    "-rd", f"topcell={args.top}",
    "-rd", f"report={report_path}",
    "-rd", f"log={log_path}",
    "-rd", f"threads={args.threads}",
]
say(f"input   {args.gds} (top cell {args.top}), {args.threads} threads")
start = time.monotonic()
with open(os.path.join(args.out, "klayout.out"), "w") as output:
    try:
        run = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        finish([f"klayout did not start: {error}"], "nothing checked")
    try:
        status = run.wait(timeout=args.timeout_minutes * 60)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGTERM)
        try:
            run.wait(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGKILL)
            run.wait()
        finish([f"klayout timed out after {args.timeout_minutes:g} minutes"], "no report")
minutes = (time.monotonic() - start) / 60
say(f"run     {minutes:.1f} min, exit {status}, output in {args.out}/klayout.out")
if status != 0:
    finish([f"klayout exited with {status}"], "run failed")

# REPORT
if not os.path.isfile(report_path):
    finish([f"no report at {report_path}"], "run wrote no report")
try:
    root = ElementTree.parse(report_path).getroot()
except ElementTree.ParseError as error:
    finish([f"report not readable: {error}"], "report unparsable")

limits = {}
for category in root.iterfind("categories/category"):
    name = category.findtext("name", "")
    match = re.search(r"[=:]\s*([0-9.]*[0-9])\.?\s*$", category.findtext("description", ""))
    limits[name] = float(match.group(1)) if match else None
missing = [name for name in CATEGORIES if name not in limits]
if missing:
    finish([f"report lacks category {name}" for name in missing], "report incomplete")


def ratio_name(category):
    if category in ("Ant.a", "Ant.c"):
        return "ratio"
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e"):
        return METAL_SUMS.get(layer)
    if rule in ("Ant.d", "Ant.f"):
        return VIA_SUMS.get(layer)
    return None


def place(text):
    numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text.partition(":")[2])]
    if len(numbers) < 2:
        return "?"
    xs, ys = numbers[0::2], numbers[1::2]
    return f"({(min(xs) + max(xs)) / 2:.3f}, {(min(ys) + max(ys)) / 2:.3f})"


counts = {name: 0 for name in limits}
markers = []
for item in root.iterfind("items/item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    values = {}
    shape = ""
    for value in item.iterfind("values/value"):
        text = value.text or ""
        match = re.match(r"\[#(\w+)\]\s*\w+:\s*(\S+)", text)
        if match:
            values[match.group(1)] = match.group(2)
        elif not shape:
            shape = text
    markers.append((category, values, shape, item.findtext("cell", ""), item.findtext("multiplicity", "1")))

# PASS RULE
# A marker stands only on a rule with the limit of 200 and a ratio of at most
# 220. Any other marker fails, including one whose ratio the report lacks.
say()
say(f"{'category':18} markers")
for name, count in counts.items():
    say(f"{name:18} {count}")
say()

failing = 0
worst = None
for category, values, shape, cell, multiplicity in markers:
    name = ratio_name(category)
    text = values.get(name) if name else None
    try:
        ratio = float(text)
    except (TypeError, ValueError):
        ratio = None
    if ratio is not None and not math.isfinite(ratio):
        ratio = None
    if ratio is not None and (worst is None or ratio > worst[0]):
        worst = (ratio, category)
    limit = limits.get(category)
    if ratio is None:
        verdict = "FAIL, no ratio in the report"
    elif limit != RULE_LIMIT:
        verdict = f"FAIL, over the limit of {limit:g}"
    elif ratio > ALLOWED_RATIO:
        verdict = f"FAIL, over {ALLOWED_RATIO:g}"
    else:
        verdict = "stands"
    if verdict != "stands":
        failing += 1
    shown = f"{ratio:9.1f}" if ratio is not None else "        -"
    count = f" x{multiplicity}" if multiplicity not in ("", "1") else ""
    say(f"{category:18} ratio {shown}  {verdict:30} at {place(shape)} in {cell}{count}")

worst_text = f", worst {worst[0]:.1f} on {worst[1]}" if worst else ""
summary = f"{len(markers)} markers, {failing} failing (allowed ratio {ALLOWED_RATIO:g}){worst_text}, {minutes:.1f} min"
finish([f"{failing} markers fail"] if failing else [], summary)
