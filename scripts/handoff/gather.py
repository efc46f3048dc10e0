#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ["port_canceller", "straiten_nc"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
REVISION = os.environ.get("LIBERTY_REVISION") or "0.1.3"
SUFFIX = "" if REVISION == "0.1.3" else "_lib" + REVISION.replace(".", "")

NOTE = """\
Straiten-NC hand-off views
==========================

straiten_nc is one hard macro with four copies of port_canceller inside. The
chip reads the straiten_nc views. The port_canceller views are for the
integrator of the partition and for flat timing across both levels.

Views of each level (LEVEL/):

- LEVEL.gds: layout. straiten_nc.gds is merged and holds the port_canceller
  layout and the SRAM layout.
- LEVEL.lef: abstract. Every metal layer that the level uses is blocked over
  the whole outline, and the pins stand at its edges.
- LEVEL_slow{suffix}.lib, LEVEL_typ{suffix}.lib, LEVEL_fast{suffix}.lib: timing models at
  slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).
- LEVEL.v: final netlist, as extracted by sign-off, with antenna diodes.
- LEVEL_slow_1p08V_125C.spef, LEVEL_typ_1p20V_25C.spef,
  LEVEL_fast_1p32V_m40C.spef: parasitics of that netlist.
- LEVEL_func.sdc, LEVEL_shift.sdc: constraints of each mode.

The netlist, SPEF and layout are one database: sign-off extracted the SPEF
from the same database that the GDS was written from, and timed it with
the constraints of these SDC files (see MANIFEST).

Timing models
-------------

Standard cells are timed with standard-cell Liberty revision {revision}, and
every model here was made with it (each model's comment says so). The SRAM
is timed with the kit's Liberty of RM_IHPSG13_1P_512x64_c2_bm_bist.

Each model is made on sign-off's extraction of its corner. Its arcs are held
to the level's own timing with 5% OCV when the model is timed with the
same derates (set_timing_derate -early 0.95 and -late 1.05 on cells and
nets, without -cell_check), an sg13g2_buf_4 driving every input and 10 fF
on every output: at most 0.5 ps optimistic and 50 ps pessimistic. The
setup and hold values therefore carry the OCV inside the level already,
and the clock-to-output tables are nominal, for the chip's own derate.
The clock pin's clock tree path arcs give the level's internal insertion
delay without OCV.

Constraints
-----------

The SDC files read alone. Their port budgets count from the register clock
pin nearest the mean clock arrival at the level's registers, as sign-off
timed them, and that pin differs by corner. Set the Tcl variable
handoff_corner to slow, typ or fast before reading an SDC. Leave
SCAN_EN_FREE unset: it is the flow's variable for the scan enable's hold
repair, and sign-off reads the func SDC without it.
"""


def handoff_sdc(source, level, mode, pins):
    """The flow's SDC with the reference pin of the port budgets written out."""
    text = source.read_text()
    sourced = "source /opt/signoff/sdc.tcl\n"
    measure = "set outside [at_mean_arrival clk]\n"
    if text.count(sourced) != 1 or text.count(measure) != 1:
        raise ValueError(f"{source}: expected one source of sdc.tcl and one at_mean_arrival")
    table = "\n".join(f"  {corner} {{{pins[corner]}}}" for corner in CORNERS)
    written = (
        "# The register clock pin nearest the mean clock arrival in sign-off's\n"
        "# timing of this layout, which differs by corner.\n"
        f"set reference_pins {{\n{table}\n}}\n"
        "if {![info exists handoff_corner] || ![dict exists $reference_pins $handoff_corner]} {\n"
        "  error \"set handoff_corner to slow, typ or fast before reading this SDC\"\n"
        "}\n"
        "set outside [list -clock clk -reference_pin [get_pins [dict get $reference_pins $handoff_corner]]]\n")
    text = text.replace(sourced, "").replace(measure, written)
    if re.search(r"^\s*(source|read_sdc)\b", text, re.M) or "at_mean_arrival" in text:
        raise ValueError(f"{source}: another file or the sign-off procedure is still read")
    header = f"# Written by scripts/handoff/gather.py from {source.relative_to(ROOT)} and sign-off's timing of {level} ({mode}).\n"
    return header + text


def reference_pins(signoff, level, mode):
    """{corner: pin} of the port budgets as sign-off's timer held them."""
    pins = {}
    for corner, name in CORNERS.items():
        effective = ROOT / signoff / "timing" / mode / name / "effective.sdc"
        if not effective.is_file():
            raise ValueError(f"{level}: no {effective.relative_to(ROOT)}")
        found = set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", effective.read_text()))
        if len(found) != 1:
            raise ValueError(f"{level}: {len(found)} reference pins in {effective.relative_to(ROOT)}, expected 1")
        pins[corner] = found.pop()
    return pins


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def arguments():
    parser = argparse.ArgumentParser(description="Gather the hand-off views of both levels")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--variant", default="eco")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the whole sign-off runs")
    parser.add_argument("--top-lef", required=True, help="abstract of the top, written by abstract_lef.tcl")
    parser.add_argument("--sdc-dir", default="flow/sdc")
    return parser.parse_args()


def views(args, level):
    """(name in the hand-off, source) of each view of one level."""
    results = Path("build") / level / "results/ihp-sg13g2" / level / args.variant
    signoff = Path(args.signoff) / level
    lef = Path(args.top_lef) if level == "straiten_nc" else results / f"{level}.lef"
    pairs = [(f"{level}.gds", results / "6_final.gds"), (f"{level}.lef", lef)]
    pairs += [(f"{level}_{corner}{SUFFIX}.lib", results / f"{level}_{corner}{SUFFIX}.lib") for corner in CORNERS]
    pairs.append((f"{level}.v", signoff / "layout/final.v"))
    pairs += [(f"{level}_{name}.spef", signoff / f"parasitics/{name}.spef") for name in CORNERS.values()]
    pairs += [(f"{level}_{mode}.sdc", Path(args.sdc_dir) / f"{level}_{mode}.sdc") for mode in MODES]
    return results, signoff, pairs


def main():
    args = arguments()
    failures = []
    report = {}
    manifest = []
    for level in LEVELS:
        results, signoff, pairs = views(args, level)

        # INPUTS
        missing = [str(source) for _, source in pairs + [(None, results / "6_final.odb"),
                                                          (None, signoff / "report.json")]
                   if not (ROOT / source).is_file()]
        if missing:
            failures += [f"{level}: missing input {path}" for path in missing]
            continue

        # SIGN-OFF OF THE SAME DATABASE
        # Sign-off keeps the checksum of every file it read. Its netlist and
        # SPEF are handed off only with the database that it read.
        report[level] = json.loads((ROOT / signoff / "report.json").read_text())
        if report[level].get("top") != level:
            failures.append(f"{level}: {signoff}/report.json is of {report[level].get('top')}")
        inputs = report[level].get("inputs", {})
        for source in [results / "6_final.odb", results / "6_final.gds"]:
            recorded = inputs.get(str(source))
            if recorded is None:
                failures.append(f"{level}: sign-off did not read {source}")
            elif recorded != sha256(ROOT / source):
                failures.append(f"{level}: {source} changed after sign-off read it")
        for mode in MODES:
            recorded = inputs.get(f"flow/sdc/{level}_{mode}.sdc")
            handed = Path(args.sdc_dir) / f"{level}_{mode}.sdc"
            if recorded is None:
                failures.append(f"{level}: sign-off did not read the {mode} SDC")
            elif recorded != sha256(ROOT / handed):
                failures.append(f"{level}: {handed} is not the SDC that sign-off read")
        if level == "straiten_nc":
            for name, source in views(args, "port_canceller")[2]:
                if source.suffix in (".gds", ".lef", ".lib") and str(source) in inputs \
                        and inputs[str(source)] != sha256(ROOT / source):
                    failures.append(f"straiten_nc: sign-off read another {source} than is handed off")
            partition_views = [source for source in inputs if source.startswith("build/port_canceller/")]
            if not partition_views:
                failures.append("straiten_nc: sign-off names no view of port_canceller")

        # LIBERTY REVISION
        for name, source in pairs:
            if source.suffix == ".lib":
                with open(ROOT / source) as handle:
                    head = handle.read(2000)
                if f'"Standard-cell Liberty {REVISION};' not in head:
                    failures.append(f"{level}: {source} does not say it was made with standard-cell Liberty {REVISION}")

    if failures:
        for line in failures:
            print(f"HANDOFF FAIL: {line}")
        return 1

    # COPIES
    # Each SDC is written out with the reference pins that sign-off's timer
    # held, so that it reads without the sign-off installation.
    for level in LEVELS:
        folder = ROOT / args.out / level
        folder.mkdir(parents=True, exist_ok=True)
        signoff = Path(args.signoff) / level
        for name, source in views(args, level)[2]:
            target = folder / name
            if source.suffix == ".sdc":
                mode = name[len(level) + 1:-len(".sdc")]
                try:
                    target.write_text(handoff_sdc(ROOT / source, level, mode, reference_pins(signoff, level, mode)))
                except ValueError as error:
                    print(f"HANDOFF FAIL: {error}")
                    return 1
            elif (ROOT / source).resolve() != target.resolve():
                shutil.copyfile(ROOT / source, target)
            manifest.append((f"{level}/{name}", str(source), sha256(target)))

    # NOTE AND MANIFEST
    lines = [NOTE.format(revision=REVISION, suffix=SUFFIX), "MEAN_ARRIVAL", "------------", ""]
    lines.append("Mean clock arrival at the registers from clk, in ns (sign-off runs of these databases):")
    lines.append("")
    for level in LEVELS:
        figures = report[level].get("figures", {})
        row = [f"{corner} {figures[key]:.3f}" for corner, name in CORNERS.items()
               for key in [f"clock_arrival_clk_func_{name}_ns"] if key in figures]
        if len(row) != len(CORNERS):
            print(f"HANDOFF FAIL: {level}: sign-off gives no mean clock arrival at every corner")
            return 1
        lines.append(f"  {level}: " + ", ".join(row) + f"  (sign-off {report[level].get('verdict')})")
    lines += ["", "SIGN-OFF SLACK", "--------------", "",
              "Worst setup and hold slack of each sign-off run, in ns, by level, mode and corner:", ""]
    for level in LEVELS:
        figures = report[level].get("figures", {})
        for mode in MODES:
            for corner, name in CORNERS.items():
                keys = [f"{side}_slack_{mode}_{name}_ns" for side in ("setup", "hold")]
                if any(key not in figures for key in keys):
                    print(f"HANDOFF FAIL: {level}: sign-off gives no slack in {mode} at {name}")
                    return 1
                lines.append(f"  {level} {mode} {corner} setup {figures[keys[0]]:+.4f} hold {figures[keys[1]]:+.4f}")
    lines += ["", "MANIFEST", "--------", "", "view  source  sha256", ""]
    lines += [f"  {name}  {source}  {digest}" for name, source, digest in manifest]
    (ROOT / args.out / "README.txt").write_text("\n".join(lines) + "\n")
    print(f"HANDOFF DONE: {len(manifest)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
