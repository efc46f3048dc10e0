#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lib"
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MEMORY_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
MEMORY = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"]
DELAYS = {"cell_rise", "cell_fall"}
PIN_ATTRIBUTES = ["direction", "function", "capacitance", "rise_capacitance", "fall_capacitance",
                  "rise_capacitance_range", "fall_capacitance_range",
                  "max_capacitance", "max_transition", "clock", "nextstate_type"]
RANGES = ["rise_capacitance_range", "fall_capacitance_range"]
# Relative differences are taken against at least 1 ps (or 1 fF), so that
# near-zero entries of a constraint table do not dominate.
FLOOR = 0.001


# LIBERTY READER
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    items = tokens(Path(path).read_text())
    position = 0

    def statement():
        nonlocal position
        name = items[position]
        position += 1
        if items[position] == ":":
            value = items[position + 1]
            position += 2
            if items[position] == ";":
                position += 1
            return "simple", name, unquote(value)
        if items[position] != "(":
            raise ValueError(f"{path}: unexpected {items[position]!r} after {name!r}")
        position += 1
        arguments = []
        while items[position] != ")":
            if items[position] != ",":
                arguments.append(unquote(items[position]))
            position += 1
        position += 1
        if items[position] == "{":
            position += 1
            group = Group(name, arguments)
            while items[position] != "}":
                kind, key, value = statement()
                if kind == "group":
                    group.groups.append(value)
                else:
                    group.attributes[key] = value
            position += 1
            return "group", name, group
        if items[position] == ";":
            position += 1
        return "complex", name, arguments

    kind, _, library = statement()
    if kind != "group" or library.kind != "library":
        raise ValueError(f"{path}: no library group")
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table(group):
    rows = [numbers(row) for row in group.attributes.get("values", [])]
    return {
        "index_1": numbers(group.attributes["index_1"][0]) if "index_1" in group.attributes else [],
        "index_2": numbers(group.attributes["index_2"][0]) if "index_2" in group.attributes else [],
        "values": rows,
    }


def cells(library):
    """cell name -> {attributes, pins: {name: attributes}, arcs: {key: {table: data}}}"""
    found = {}
    for cell in library.children("cell"):
        pins, arcs = {}, {}
        for pin in cell.children("pin"):
            name = pin.arguments[0]
            pins[name] = {key: pin.attributes[key] for key in PIN_ATTRIBUTES if key in pin.attributes}
            for timing in pin.children("timing"):
                when = re.sub(r"\s+", "", timing.attributes.get("when", ""))
                key = (timing.attributes.get("related_pin", ""), name,
                       timing.attributes.get("timing_type", "combinational"),
                       timing.attributes.get("timing_sense", ""), when)
                arcs[key] = {group.kind: table(group) for group in timing.groups if group.kind in TABLES}
        attributes = {key: value for key, value in cell.attributes.items() if isinstance(value, str)}
        found[cell.arguments[0]] = {"attributes": attributes, "pins": pins, "arcs": arcs}
    return found


# COMPARISON
def compare_tables(old, new):
    """(max relative difference, middle entry old, middle entry new) or None where the grids differ."""
    if old["index_1"] != new["index_1"] or old["index_2"] != new["index_2"]:
        return None
    worst = 0.0
    for row_old, row_new in zip(old["values"], new["values"]):
        for a, b in zip(row_old, row_new):
            worst = max(worst, abs(b - a) / max(abs(a), FLOOR))
    rows = old["values"]
    if not rows or not rows[0]:
        return worst, 0.0, 0.0
    middle_row, middle_column = len(rows) // 2, len(rows[0]) // 2
    return worst, rows[middle_row][middle_column], new["values"][middle_row][middle_column]


def compare_cell(old, new):
    result = {"pins_added": sorted(set(new["pins"]) - set(old["pins"])),
              "pins_removed": sorted(set(old["pins"]) - set(new["pins"])),
              "attributes": [], "arcs_added": sorted(set(new["arcs"]) - set(old["arcs"])),
              "arcs_removed": sorted(set(old["arcs"]) - set(new["arcs"])),
              "tables": 0, "tables_changed": 0, "grids_changed": 0,
              "worst_relative": 0.0, "worst_relative_at": "",
              "worst_middle": 0.0, "worst_middle_at": "", "mean_middle": 0.0,
              "range_upper": 0.0, "range_lower": 0.0}
    for key in sorted(set(old["attributes"]) | set(new["attributes"])):
        if old["attributes"].get(key) != new["attributes"].get(key):
            result["attributes"].append(f"cell {key}: {old['attributes'].get(key)} -> {new['attributes'].get(key)}")
    for pin in sorted(set(old["pins"]) & set(new["pins"])):
        for key in PIN_ATTRIBUTES:
            a, b = old["pins"][pin].get(key), new["pins"][pin].get(key)
            if a != b:
                result["attributes"].append(f"{pin} {key}: {a} -> {b}")

        # Late analysis takes a pin's capacitance from the upper end of its
        # range, and early analysis from the lower end.
        for key in RANGES:
            a, b = old["pins"][pin].get(key), new["pins"][pin].get(key)
            if a and b:
                low_old, high_old = (float(value) for value in a)
                low_new, high_new = (float(value) for value in b)
                result["range_upper"] = max(result["range_upper"], high_new / high_old - 1)
                result["range_lower"] = min(result["range_lower"], low_new / low_old - 1)
    middles = []
    for key in sorted(set(old["arcs"]) & set(new["arcs"])):
        for kind in TABLES:
            if kind not in old["arcs"][key] or kind not in new["arcs"][key]:
                if (kind in old["arcs"][key]) != (kind in new["arcs"][key]):
                    result["attributes"].append(f"{arc_name(key)} {kind} only in one revision")
                continue
            result["tables"] += 1
            compared = compare_tables(old["arcs"][key][kind], new["arcs"][key][kind])
            if compared is None:
                result["grids_changed"] += 1
                continue
            relative, middle_old, middle_new = compared
            if relative > 1e-9:
                result["tables_changed"] += 1
            if relative > result["worst_relative"]:
                result["worst_relative"] = relative
                result["worst_relative_at"] = f"{arc_name(key)} {kind}"
            if kind in DELAYS:
                change = middle_new - middle_old
                middles.append(change)
                if abs(change) > abs(result["worst_middle"]):
                    result["worst_middle"] = change
                    result["worst_middle_at"] = f"{arc_name(key)} {kind}"
    if middles:
        result["mean_middle"] = sum(middles) / len(middles)
    return result


def arc_name(key):
    related, pin, kind, sense, when = key
    name = f"{related}->{pin} {kind}"
    return name + (f" when {when}" if when else "")


# INSTANCE COUNTS
def instance_counts(netlist):
    counts = collections.Counter()
    text = Path(netlist).read_text()
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", text, re.M):
        counts[match.group(1)] += 1
    return counts


# WORST PATH UNDER EACH REVISION
PATH_SESSION = r"""
foreach file $libraries { read_liberty $file }
read_verilog $netlist
link_design $top
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
source $sdc
if {$from eq ""} {
  report_checks -path_delay max -format full_clock_expanded -fields {capacitance input_pin} -digits 4 -group_path_count 1
} else {
  report_checks -path_delay max -format full_clock_expanded -fields {capacitance input_pin} -digits 4 -from $from -to $to
}
puts "LIBERTY_DIFF worst_slack [worst_slack -max]"
"""

STAGE = re.compile(r"^\s*(?:(\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")


def run_path(args, label, library, workdir, start="", end=""):
    liberty = [library, KIT / f"sg13g2_sram/lib/{MEMORY}_{MEMORY_CORNERS['slow']}.lib"]
    lines = [f"set libraries {{{' '.join('{%s}' % path for path in liberty)}}}",
             f"set netlist {{{args.netlist}}}", f"set top {args.top}", f"set spef {{{args.spef}}}",
             f"set sdc {{{args.sdc}}}", f"set from {{{start}}}", f"set to {{{end}}}"]
    script = workdir / f"path_{label}.tcl"
    script.write_text("\n".join(lines) + PATH_SESSION)
    result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    (workdir / f"path_{label}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "LIBERTY_DIFF worst_slack" not in result.stdout:
        raise RuntimeError(f"sta session {label} failed; see {workdir}/path_{label}.log")
    return read_path(result.stdout)


def read_path(text):
    """Stages of the launch path, of the capture clock path, and the figures."""
    parts = {"launch": [], "capture": []}
    section = "launch"
    figures = {}
    for line in text.splitlines():
        if "data arrival time" in line:
            section = "capture"
        if line.strip().startswith("Startpoint:"):
            figures["start"] = line.split()[1]
        if line.strip().startswith("Endpoint:"):
            figures["end"] = line.split()[1]
        match = re.match(r"^\s*(-?\d+\.\d+)\s+slack", line)
        if match:
            figures["slack"] = float(match.group(1))
        stage = STAGE.match(line)
        if stage:
            load = 1000 * float(stage.group(1)) if stage.group(1) else None
            parts[section].append((stage.group(4), stage.group(5), float(stage.group(2)), load))
        if "data required time" in line and section == "capture" and parts["capture"]:
            section = "done"
    if "slack" not in figures or not parts["launch"]:
        raise RuntimeError("no path in the sta report")
    return parts, figures


def path_table(old, new):
    """Delay change of the same path by cell, launch side against capture side."""
    changes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for side, sign in (("launch", 1.0), ("capture", -1.0)):
        old_stages = {(pin, cell): (delay, load) for pin, cell, delay, load in old[0][side]}
        for pin, cell, delay, load in new[0][side]:
            if (pin, cell) not in old_stages:
                raise RuntimeError(f"stage {pin} of the {side} path is missing under the older revision")
            old_delay, old_load = old_stages[(pin, cell)]
            row = changes[(side, cell)]
            # An output pin carries its load and the cell's arc; an input
            # pin carries the wire that reaches it.
            if load is None:
                row[2] += sign * (delay - old_delay)
            else:
                row[0] += 1
                row[1] += sign * (delay - old_delay)
                row[3] += old_load or 0.0
                row[4] += load
    return changes


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Compare two revisions of the standard-cell Liberty")
    parser.add_argument("--old", default=str(PLATFORM), help="folder of the flow platform's Liberty (0.1.3)")
    parser.add_argument("--new", default=str(KIT / "sg13g2_stdcell/lib"), help="folder of the kit's Liberty (0.1.4)")
    parser.add_argument("--netlist", default="build/handoff/port_canceller/port_canceller.v")
    parser.add_argument("--top-netlist", default="build/handoff/straiten_nc/straiten_nc.v")
    parser.add_argument("--top", default="port_canceller")
    parser.add_argument("--spef", default="build/handoff/port_canceller/port_canceller_slow_1p08V_125C.spef")
    parser.add_argument("--sdc", default="build/handoff/port_canceller/port_canceller_func.sdc")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", default="build/liberty_diff")
    parser.add_argument("--no-path", action="store_true", help="leave out the worst path under both revisions")
    args = parser.parse_args()
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    for path in (args.netlist, args.top_netlist):
        if not (ROOT / path).is_file():
            print(f"LIBERTY DIFF FAIL: missing netlist {path}")
            return 1
    partition = instance_counts(ROOT / args.netlist)
    top = instance_counts(ROOT / args.top_netlist)
    if not partition or not top:
        print("LIBERTY DIFF FAIL: no standard cell found in a netlist")
        return 1
    used = sorted(set(partition) | set(top), key=lambda name: -(4 * partition[name] + top[name]))

    detail = []
    summary = []
    for corner, name in CORNERS.items():
        paths = [Path(args.old) / f"sg13g2_stdcell_{name}.lib", Path(args.new) / f"sg13g2_stdcell_{name}.lib"]
        for path in paths:
            if not path.is_file():
                print(f"LIBERTY DIFF FAIL: missing Liberty {path}")
                return 1
        try:
            libraries = [parse(path) for path in paths]
        except (ValueError, IndexError) as error:
            print(f"LIBERTY DIFF FAIL: unreadable Liberty ({error or 'ends early'})")
            return 1
        revisions = [library.attributes.get("revision", "?").replace("$Revision:", "").strip(" $")
                     for library in libraries]
        old, new = (cells(library) for library in libraries)
        detail.append(f"# {corner}: {paths[0]} ({revisions[0]}) against {paths[1]} ({revisions[1]})")
        detail.append(f"cells only in {revisions[0]}: {' '.join(sorted(set(old) - set(new))) or 'none'}")
        detail.append(f"cells only in {revisions[1]}: {' '.join(sorted(set(new) - set(old))) or 'none'}")
        for cell in used:
            if cell not in old or cell not in new:
                detail.append(f"{cell}: missing in {'the older' if cell not in old else 'the newer'} revision")
                summary.append((corner, cell, None))
                continue
            result = compare_cell(old[cell], new[cell])
            summary.append((corner, cell, result))
            detail.append(f"{cell} ({partition[cell]} in the partition, {top[cell]} in the top): "
                          f"{result['tables_changed']} of {result['tables']} tables changed, "
                          f"{result['grids_changed']} with a new grid; worst {100 * result['worst_relative']:.1f}% "
                          f"at {result['worst_relative_at'] or '-'}; middle delay {1000 * result['worst_middle']:+.1f} ps "
                          f"at {result['worst_middle_at'] or '-'}, mean {1000 * result['mean_middle']:+.1f} ps")
            for item in ["pins_added", "pins_removed"]:
                if result[item]:
                    detail.append(f"  {item.replace('_', ' ')}: {' '.join(result[item])}")
            for item in ["arcs_added", "arcs_removed"]:
                if result[item]:
                    detail.append(f"  {item.replace('_', ' ')}: " + "; ".join(arc_name(key) for key in result[item]))
            for line in result["attributes"]:
                detail.append(f"  {line}")
        detail.append("")

    # SHORT TABLE
    lines = ["cell                   instances  corner  tables changed  worst rel.  mid delay mean / worst (ps)"
             "  pin cap range (%)  pins, arcs +/-"]
    for corner, cell, result in summary:
        count = 4 * partition[cell] + top[cell]
        if result is None:
            lines.append(f"{cell:22s} {count:9d}  {corner:6s}  missing in one revision")
            continue
        added = len(result["pins_added"]) + len(result["arcs_added"])
        removed = len(result["pins_removed"]) + len(result["arcs_removed"])
        lines.append(f"{cell:22s} {count:9d}  {corner:6s}  {result['tables_changed']:5d} of {result['tables']:4d}"
                     f"  {100 * result['worst_relative']:9.1f}%  {1000 * result['mean_middle']:+8.1f} / "
                     f"{1000 * result['worst_middle']:+8.1f}          {100 * result['range_lower']:+6.1f} / "
                     f"{100 * result['range_upper']:+5.1f}      +{added} -{removed}")

    # PATH
    if not args.no_path:
        for path in (args.netlist, args.spef, args.sdc):
            if not (ROOT / path).is_file():
                print(f"LIBERTY DIFF FAIL: missing {path}")
                return 1
        old_library = Path(args.old) / f"sg13g2_stdcell_{CORNERS['slow']}.lib"
        new_library = Path(args.new) / f"sg13g2_stdcell_{CORNERS['slow']}.lib"
        try:
            old_path = run_path(args, "old", old_library, out)
            start, end = old_path[1]["start"], old_path[1]["end"]
            same_path = run_path(args, "new_same", new_library, out, start, end)
            new_worst = run_path(args, "new", new_library, out)
            changes = path_table(old_path, same_path)
        except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
            print(f"LIBERTY DIFF FAIL: {error}")
            return 1
        lines += ["", f"worst setup path of {args.top} at slow, {start} to {end}",
                  f"slack {old_path[1]['slack']:+.3f} ns with the older revision, {same_path[1]['slack']:+.3f} ns "
                  f"on the same path with the newer, whose own worst is {new_worst[1]['slack']:+.3f} ns "
                  f"({new_worst[1]['start']} to {new_worst[1]['end']})", "",
                  "Slack change by cell: its arcs on the path, the wires into its inputs, and",
                  "the load that its outputs on the path drive, summed.", "",
                  "side     cell                   stages  arcs (ps)  wires (ps)  load (fF)"]
        total = 0.0
        for (side, cell), (stages, arcs, wires, old_load, new_load) in sorted(
                changes.items(), key=lambda item: item[1][1] + item[1][2], reverse=True):
            total += arcs + wires
            load = f"{old_load:6.1f} -> {new_load:.1f}" if stages else ""
            lines.append(f"{side:8s} {cell:22s} {stages:6d}  {-1000 * arcs:+9.1f}  {-1000 * wires:+10.1f}  {load}")
        lines.append(f"{'sum':8s} {'':22s} {'':6s}  {-1000 * total:+21.1f}")

    (out / "liberty_diff.txt").write_text("\n".join(detail) + "\n")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"LIBERTY DIFF DONE: details in {args.out}/liberty_diff.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
