#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ["port_canceller", "straiten_nc"]
MODES = ["func", "shift"]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
MEMORY = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Sign-off's corner names. The kit has no SRAM view at -40 C, so the fast
# corner takes the SRAM at -55 C, as sign-off and the flow do.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
PERIOD = 8.70

# PORT ARCS
# Ports of the top whose model arcs are held against the top's own timing:
# the link's control and data at both ends, the reset, and the scan port of
# u_port3's chain that flat timing found short.
ARC_INPUTS = ["eq_valid", "eq_type", "eq_data[0]", "eq_data[127]", "out_ready", "rst_n", "scan_in[12]"]
ARC_OUTPUTS = ["eq_ready", "out_valid", "out_data[0]", "out_data[127]", "out_tone[8]", "scan_out[19]"]

MARK = re.compile(r"^READBACK (\S+) ?(.*)$")
CODED = re.compile(r"^\[(INFO|WARNING|ERROR|CRITICAL)\s+([A-Z]+-\d+)\]")
PLAIN = re.compile(r"^(Warning|Error)(?: (\d+))?: (.*)$")


def arguments():
    parser = argparse.ArgumentParser(description="Load every hand-off view in the tool that reads it")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE", "python3"))
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    return parser.parse_args()


def view(args, level, name):
    return ROOT / args.handoff / level / name


def liberty(args, corner, with_partition):
    cell_corner, memory_corner = CORNERS[corner]
    files = [PLATFORM / f"lib/sg13g2_stdcell_{cell_corner}.lib",
             KIT / f"sg13g2_sram/lib/{MEMORY}_{memory_corner}.lib"]
    if with_partition:
        files.append(view(args, "port_canceller", f"port_canceller_{corner}.lib"))
    return files


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


# SESSION SCRIPTS
COMMON = r"""
proc need_file {path} {
  if {![file readable $path]} { error "missing input $path" }
}

proc mark {key value} {
  puts "READBACK $key $value"
}

proc report_to {path script} {
  set text [sta::redirect_string_begin; uplevel 1 $script; sta::redirect_string_end]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  return $text
}
"""

# OpenROAD: the physical and timing views of one level, or of the top as a
# macro in a netlist of one instance.
LINK = r"""
foreach lef $lefs {
  need_file $lef
  read_lef $lef
}
define_corners {*}[dict keys $libraries]
dict for {corner files} $libraries {
  foreach file $files {
    need_file $file
    read_liberty -corner $corner $file
  }
}
need_file $netlist
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set instances [$block getInsts]
mark instances [llength $instances]

# UNLINKED CELLS
# Every instance needs a LEF master, which link_design enforces, and a
# Liberty cell at every corner.
set unlinked {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
mark unlinked [llength $unlinked]
foreach name [lrange $unlinked 0 9] {
  mark unlinked_cell $name
}

# MACRO PINS
# Pins of each block master against the pins of its Liberty cell.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] || [$master getName] eq $memory} continue
    set lef_pins [lmap term [$master getMTerms] { $term getName }]
    dict for {corner files} $libraries {
      set cell [get_lib_cells -quiet */[$master getName]]
      if {$cell eq ""} { error "no Liberty cell for [$master getName]" }
      # A bus is listed both whole and by bit, and only its bits are pins.
      set lib_pins [lmap pin [get_lib_pins -of_objects [lindex $cell 0]] { get_property $pin name }]
      set lib_pins [lmap name $lib_pins { if {[lsearch -glob $lib_pins "$name\\\[*"] >= 0} continue; set name }]
      set only_lef [lmap name $lef_pins { if {$name in $lib_pins} continue; set name }]
      set only_lib [lmap name $lib_pins { if {$name in $lef_pins} continue; set name }]
      mark macro_pins "[$master getName] $corner lef [llength $lef_pins] liberty [llength $lib_pins] only_lef [llength $only_lef] only_liberty [llength $only_lib]"
      break
    }
  }
}
"""

# OpenSTA: netlist, SPEF and SDC of one level at one corner in one mode.
TIMING = r"""
foreach file $libraries {
  need_file $file
  read_liberty $file
}
need_file $netlist
read_verilog $netlist
link_design $top

# PARASITICS
need_file $spef
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} { incr count }
  }
  $pins finish
  return $count
}

# A driver whose net has no load (an unused SRAM output) needs no parasitics.
set annotation [report_to $out/annotation.txt { report_parasitic_annotation -report_unannotated }]
set loaded 0
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [sta::find_pin $name] }
  if {$driver eq "NULL" || $driver eq "" || [load_count $driver]} {
    incr loaded
  } else {
    incr unloaded
  }
}
set reported 0
foreach {line count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated} $annotation] {
  incr reported $count
}
if {$reported != $loaded + $unloaded} { error "annotation report lists $loaded + $unloaded of $reported drivers" }
mark nets [llength [get_nets *]]
mark unannotated_loaded $loaded
mark unannotated_unloaded $unloaded

# CONSTRAINTS
set ::clock_tree_built 1
need_file $sdc
source $sdc
set checks [report_to $out/check_setup.txt { check_setup -verbose }]
mark check_setup_lines [llength [lsearch -all -inline -not [split $checks \n] {}]]
mark setup_wns [format %.3f [worst_slack -max]]
mark hold_wns [format %.3f [worst_slack -min]]
"""

# OpenSTA: the same port constraints on the top's own netlist and on its
# Liberty model. The model was written with source latency 0 and ideal
# input drive, so both sessions use those too.
ARCS = r"""
foreach file $libraries {
  need_file $file
  read_liberty $file
}
need_file $netlist
read_verilog $netlist
link_design $top
if {$spef ne ""} {
  need_file $spef
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
set_load 0.010 [all_outputs]
foreach port $inputs {
  set_input_delay 0 -clock clk [get_ports $port]
}
foreach port $outputs {
  set_output_delay 0 -clock clk [get_ports $port]
}
if {$derate} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $ends]} { return "-" }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set last [lindex $points end]
  return [list [get_property $end slack] [get_property $last arrival]]
}

foreach port $inputs {
  lassign [worst max -from [get_ports $port]] slack arrival
  mark arc "$port setup [format %.3f [expr {$period - $slack}]]"
  lassign [worst min -from [get_ports $port]] slack arrival
  mark arc "$port hold [format %.3f [expr {-$slack}]]"
}
foreach port $outputs {
  lassign [worst max -to [get_ports $port]] slack arrival
  mark arc "$port clock_to_output_max [format %.3f $arrival]"
  lassign [worst min -to [get_ports $port]] slack arrival
  mark arc "$port clock_to_output_min [format %.3f $arrival]"
}
"""

# KLayout: each GDS has one top cell, and the top's copy of the partition
# cell is the partition's own layout.
LAYOUT = r"""
import sys
import klayout.db as db

def load(path, top):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"READBACK gds_top_cells {path.rsplit('/', 1)[-1]} {' '.join(tops)}")
    if tops != [top]:
        raise SystemExit(f"Error: {path} has top cells {tops}, expected {top}")
    # The SRAM's own GDS holds a few empty cells of its bit array.
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_")]
    print(f"READBACK gds_cells {top} {layout.cells()} empty {len(empty)}")
    if empty:
        raise SystemExit(f"Error: empty cells in {path}: {' '.join(empty[:5])}")
    return layout

def signature(layout, name):
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"Error: no cell {name}")
    shapes = sorted((str(layout.get_info(index)), cell.shapes(index).size())
                    for index in layout.layer_indexes() if cell.shapes(index).size())
    children = sorted(layout.cell(instance.cell_index).name for instance in cell.each_inst())
    return (cell.bbox().to_s(), len(children), hash(tuple(children)), tuple(shapes))

partition = load(sys.argv[1], "port_canceller")
top = load(sys.argv[2], "straiten_nc")
placed = sum(1 for instance in top.top_cell().each_inst()
             if top.cell(instance.cell_index).name == "port_canceller")
print(f"READBACK gds_partition_copies {placed}")
if placed != 4:
    raise SystemExit(f"Error: the top places port_canceller {placed} times")
same = signature(partition, "port_canceller") == signature(top, "port_canceller")
print(f"READBACK gds_partition_merged {'equal' if same else 'different'}")
if not same:
    raise SystemExit("Error: the top's port_canceller cell is not the partition's layout")
memory = top.cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
if memory is None or memory.is_empty():
    raise SystemExit("Error: the top's GDS holds no SRAM layout")
print("READBACK gds_sram present")
"""


def chip_wrapper(args, folder):
    """A netlist of one instance of the top, with every port brought out."""
    text = view(args, "straiten_nc", "straiten_nc.v").read_text()
    header = text[:text.index(";", text.index("module straiten_nc")) + 1]
    body = text[len(header):text.index("\n wire") if "\n wire" in text else len(text)]
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
    if not ports:
        raise ValueError("no port declarations in straiten_nc.v")
    lines = ["module handoff_chip (" + ", ".join(name for _, _, name in ports) + ");"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append("  straiten_nc u_straiten_nc (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    path = folder / "handoff_chip.v"
    path.write_text("\n".join(lines) + "\n")
    return path, len(ports)


def sessions(args, out):
    """(name, tool, script text, folder) of every session."""
    found = []
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef", KIT / f"sg13g2_sram/lef/{MEMORY}.lef"]
    for level in LEVELS:
        level_lefs = lefs + ([view(args, "port_canceller", "port_canceller.lef")] if level == "straiten_nc" else [])
        libraries = {corner: liberty(args, corner, level == "straiten_nc") for corner in CORNERS}
        lines = [f"set lefs {tcl_list(level_lefs)}",
                 "set libraries {%s}" % " ".join(f"{corner} {tcl_list(files)}" for corner, files in libraries.items()),
                 f"set netlist {{{view(args, level, level + '.v')}}}", f"set top {level}", f"set memory {MEMORY}"]
        found.append((f"link_{level}", "openroad", lines, COMMON + LINK))

    folder = out / "link_chip"
    folder.mkdir(parents=True, exist_ok=True)
    wrapper, ports = chip_wrapper(args, folder)
    libraries = {corner: [view(args, "straiten_nc", f"straiten_nc_{corner}.lib")] for corner in CORNERS}
    lines = [f"set lefs {tcl_list([PLATFORM / 'lef/sg13g2_tech.lef', view(args, 'straiten_nc', 'straiten_nc.lef')])}",
             "set libraries {%s}" % " ".join(f"{corner} {tcl_list(files)}" for corner, files in libraries.items()),
             f"set netlist {{{wrapper}}}", "set top handoff_chip", f"set memory {MEMORY}",
             f"mark wrapper_ports {ports}"]
    found.append(("link_chip", "openroad", lines, COMMON + LINK))

    for level in LEVELS:
        for corner, (corner_name, _) in CORNERS.items():
            for mode in MODES:
                lines = [f"set libraries {tcl_list(liberty(args, corner, level == 'straiten_nc'))}",
                         f"set netlist {{{view(args, level, level + '.v')}}}", f"set top {level}",
                         f"set spef {{{view(args, level, f'{level}_{corner_name}.spef')}}}",
                         f"set sdc {{{view(args, level, f'{level}_{mode}.sdc')}}}"]
                found.append((f"timing_{level}_{mode}_{corner}", "sta", lines, COMMON + TIMING))

    arcs = [f"set inputs {tcl_list(ARC_INPUTS)}", f"set outputs {tcl_list(ARC_OUTPUTS)}", f"set period {PERIOD}"]
    own = [f"set libraries {tcl_list(liberty(args, 'slow', True))}",
           f"set netlist {{{view(args, 'straiten_nc', 'straiten_nc.v')}}}", "set top straiten_nc",
           f"set spef {{{view(args, 'straiten_nc', 'straiten_nc_slow_1p08V_125C.spef')}}}"]
    model = [f"set libraries {tcl_list([view(args, 'straiten_nc', 'straiten_nc_slow.lib')])}",
             f"set netlist {{{wrapper}}}", "set top handoff_chip", "set spef {}"]
    found.append(("arcs_own_ocv", "sta", own + arcs + ["set derate 1"], COMMON + ARCS))
    found.append(("arcs_own", "sta", own + arcs + ["set derate 0"], COMMON + ARCS))
    found.append(("arcs_model", "sta", model + arcs + ["set derate 0"], COMMON + ARCS))
    return found


def run(args, out, name, tool, lines, body):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "session.log"
    if tool == "klayout":
        script = folder / "session.py"
        script.write_text(body)
        command = [args.klayout_python, str(script)] + lines
    else:
        script = folder / "session.tcl"
        text = [f"set out {{{folder}}}"] + [line for line in lines if not line.startswith("mark ")]
        text += ["if {[catch {"]
        text += [body.replace("\n", "\n  ")]
        text += [f"  {line}" for line in lines if line.startswith("mark ")]
        text += ["} message]} {", "  puts \"Error: $message\"", "  exit 1", "}", "puts \"READBACK done\""]
        script.write_text("\n".join(text) + "\n")
        binary = args.openroad if tool == "openroad" else args.sta
        command = [binary, "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)]
    start = time.time()
    with log.open("w") as output:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        except OSError as error:
            output.write(f"Error: {error}\n")
            code = "no tool"
    return name, code, time.time() - start


# LOG PARSER
def parse(name, log, code, tool):
    """Figures, message counts by code, and failures of one session."""
    figures = collections.defaultdict(list)
    counts = collections.Counter()
    failures = []
    if not log.exists():
        return figures, counts, [f"{name}: no log"]
    for line in log.read_text(errors="replace").splitlines():
        if not line.strip():
            continue
        mark = MARK.match(line)
        coded = CODED.match(line)
        plain = PLAIN.match(line)
        if mark:
            figures[mark.group(1)].append(mark.group(2))
        elif coded:
            severity, key = coded.groups()
            counts[(severity.lower(), key)] += 1
            if severity in ("ERROR", "CRITICAL"):
                failures.append(f"{name}: {line}")
        elif plain:
            severity, number, text = plain.groups()
            key = f"STA-{number}" if number else re.sub(r"\d+", "N", re.sub(r"\S*/\S*", "FILE", text))[:60]
            counts[(severity.lower(), key)] += 1
            if severity == "Error":
                failures.append(f"{name}: {line}")
        else:
            failures.append(f"{name}: unparsed line: {line[:120]}")
    if code != 0 or "done" not in figures:
        failures.append(f"{name}: session did not finish ({code}); see {log}")
    return figures, counts, failures


def first(figures, key, default=None):
    values = figures.get(key)
    return values[0] if values else default


def main():
    args = arguments()
    out = ROOT / args.handoff / "readback"
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    for level in LEVELS:
        if not (ROOT / args.handoff / level).is_dir():
            print(f"READBACK FAIL: no hand-off folder {args.handoff}/{level}; run make handoff")
            return 1
    try:
        planned = sessions(args, out)
    except (OSError, ValueError) as error:
        print(f"READBACK FAIL: {error}")
        return 1
    planned.append(("layout", "klayout",
                    [str(view(args, "port_canceller", "port_canceller.gds")),
                     str(view(args, "straiten_nc", "straiten_nc.gds"))], LAYOUT))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run, args, out, *item) for item in planned]
        for future in concurrent.futures.as_completed(futures):
            name, code, seconds = future.result()
            results[name] = (code, seconds)

    parsed = {}
    for name, tool, _, _ in planned:
        code, seconds = results[name]
        log = out / name / "session.log"
        if tool == "klayout":
            # Python prints plain lines, and an exception ends in a traceback.
            figures = collections.defaultdict(list)
            counts = collections.Counter()
            errors = []
            text = log.read_text(errors="replace") if log.exists() else ""
            for line in text.splitlines():
                mark = MARK.match(line)
                if mark:
                    figures[mark.group(1)].append(mark.group(2))
                elif line.strip():
                    errors.append(f"{name}: {line[:160]}")
            if code == 0:
                figures["done"].append("")
            else:
                errors.append(f"{name}: session did not finish ({code}); see {log}")
            parsed[name] = (figures, counts, errors, seconds)
        else:
            parsed[name] = (*parse(name, log, code, tool), seconds)
        failures += parsed[name][2]

    # JUDGEMENT
    for name, (figures, counts, errors, seconds) in parsed.items():
        if name.startswith("link_"):
            if first(figures, "unlinked", "-") != "0":
                failures.append(f"{name}: unlinked cells {first(figures, 'unlinked', 'not reported')}")
            for entry in figures.get("macro_pins", []):
                words = entry.split()
                if words[words.index("only_lef") + 1] != "0" or words[words.index("only_liberty") + 1] != "0":
                    failures.append(f"{name}: LEF and Liberty pins differ: {entry}")
        if name == "link_chip":
            if not figures.get("macro_pins"):
                failures.append(f"{name}: the top's LEF and Liberty were not compared")
        if name.startswith("timing_"):
            for key in ("unannotated_loaded", "check_setup_lines"):
                if first(figures, key, "-") != "0":
                    failures.append(f"{name}: {key} {first(figures, key, 'not reported')}")

    arcs = {}
    for name in ("arcs_model", "arcs_own", "arcs_own_ocv"):
        for entry in parsed[name][0].get("arc", []):
            port, kind, value = entry.split()
            arcs.setdefault((port, kind), {})[name] = float(value)
    if not arcs or any(len(values) != 3 for values in arcs.values()):
        failures.append("arcs: a port arc is missing in one of the sessions")

    # REPORT
    lines = [f"Read-back of the hand-off views in {args.handoff}", ""]
    lines.append("session                           seconds  figures")
    for name, (figures, counts, errors, seconds) in parsed.items():
        shown = {key: values for key, values in figures.items() if key not in ("done", "arc", "unlinked_cell")}
        text = "; ".join(f"{key} {' | '.join(values)}" for key, values in shown.items())
        lines.append(f"{name:33s} {seconds:7.1f}  {text}")
    lines += ["", "messages by code", "", "session                           severity  count  code"]
    for name, (figures, counts, errors, seconds) in parsed.items():
        if not counts:
            lines.append(f"{name:33s} -         0")
        for (severity, key), count in sorted(counts.items()):
            lines.append(f"{name:33s} {severity:9s} {count:5d}  {key}")
    lines += ["", "port arcs of straiten_nc_slow.lib against the top's own timing at slow (ns)",
              "own: the top's netlist with sign-off's SPEF and the partition's slow model;",
              "same port constraints in each session: input and output delay 0, ideal drive, 10 fF",
              "", "port           arc                   model    own  own+OCV  model-own"]
    for (port, kind), values in arcs.items():
        model, own, ocv = (values.get(key, float("nan")) for key in ("arcs_model", "arcs_own", "arcs_own_ocv"))
        lines.append(f"{port:14s} {kind:20s} {model:7.3f} {own:6.3f}  {ocv:7.3f}  {model - own:+8.3f}")
    lines.append("")
    lines += [f"FAIL {line}" for line in failures]
    lines.append("READBACK FAIL" if failures else "READBACK PASS")
    report = ROOT / args.handoff / "readback.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
