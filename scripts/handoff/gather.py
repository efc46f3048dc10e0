#!/usr/bin/env python3
import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ["port_canceller", "straiten_nc"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]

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
- LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib: timing models at
  slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), with
  source latency 0 and ideal input drive.
- LEVEL.v: final netlist, as extracted by sign-off, with antenna diodes.
- LEVEL_slow_1p08V_125C.spef, LEVEL_typ_1p20V_25C.spef,
  LEVEL_fast_1p32V_m40C.spef: parasitics of that netlist.
- LEVEL_func.sdc, LEVEL_shift.sdc: constraints of each mode.

The netlist, SPEF and layout are one database: sign-off extracted the SPEF
from the same database that the GDS was written from, and timed it with
these SDC files (see MANIFEST).

Standard cells are timed with the flow platform's Liberty (revision 0.1.3),
as in sign-off, and the SRAM with the kit's Liberty of
RM_IHPSG13_1P_512x64_c2_bm_bist. The kit's own standard-cell Liberty
(revision 0.1.4) reads a few tenths of a nanosecond slower on the partition's
worst paths.

What an SDC needs
-----------------

Each SDC sources /opt/signoff/sdc.tcl, the sign-off installation's file, for
its port budgets, which count from the mean clock arrival at the level's
registers. The procedure at_mean_arrival returns
"-clock clk -reference_pin PIN" for the register clock pin nearest that mean.
To read the SDC as it is:

1. Read the Liberty, netlist and SPEF of the corner before the SDC, because
   the mean is measured when the SDC is read.
2. Set the Tcl variable clock_tree_built to 1 before sourcing it, so that the
   clock is propagated. Otherwise the budgets count from the ideal edge.
3. Give the SDC one corner at a time, or name the corner, since the mean
   differs by corner.
4. Leave SCAN_EN_FREE unset: it is the flow's variable for the scan enable's
   hold repair, and sign-off reads the func SDC without it.

Without that file, replace [at_mean_arrival clk] with "-clock clk" and add
the mean arrival A of the corner to every input delay and subtract it from
every output delay (both -max and -min). The figures of the last sign-off
runs are in MEAN_ARRIVAL below.
"""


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
    pairs += [(f"{level}_{corner}.lib", results / f"{level}_{corner}.lib") for corner in CORNERS]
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

    if failures:
        for line in failures:
            print(f"HANDOFF FAIL: {line}")
        return 1

    # COPIES
    for level in LEVELS:
        folder = ROOT / args.out / level
        folder.mkdir(parents=True, exist_ok=True)
        for name, source in views(args, level)[2]:
            target = folder / name
            if (ROOT / source).resolve() != target.resolve():
                shutil.copyfile(ROOT / source, target)
            manifest.append((f"{level}/{name}", str(source), sha256(target)))

    # NOTE AND MANIFEST
    lines = [NOTE, "MEAN_ARRIVAL", "------------", ""]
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
    lines += ["", "MANIFEST", "--------", "", "view  source  sha256", ""]
    lines += [f"  {name}  {source}  {digest}" for name, source, digest in manifest]
    (ROOT / args.out / "README.txt").write_text("\n".join(lines) + "\n")
    print(f"HANDOFF DONE: {len(manifest)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
