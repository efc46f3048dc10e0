#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import re
import shutil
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

# PORT ARC BOUNDS
# A model arc may be pessimistic against the level's own timing with OCV by
# up to 50 ps. It may be optimistic by 0.5 ps at most, because one
# clock-to-output table serves both the latest and the earliest arrival,
# whose shifts can differ by a few tenths of a ps. A model pin's capacitance
# must lie within 10% or 1 fF of the level's own port net (pins and wire),
# an output's slew at 10 fF within 10% or 5 ps of the level's own, and a
# slack with the hand-off SDC within 2 ps of sign-off's.
PESSIMISM_LIMIT = 0.050
OPTIMISM_LIMIT = 0.0005
CAPACITANCE_SHARE = 0.10
CAPACITANCE_FLOOR = 0.001
SLEW_SHARE = 0.10
SLEW_FLOOR = 0.005
SLACK_LIMIT = 0.002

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
    parser.add_argument("--edit-arc", nargs=6, metavar=("LEVEL", "CORNER", "PORT", "KIND", "EDGE", "NS"),
                        help="time a copy of one model with one arc moved by NS, and only that model's arcs")
    parser.add_argument("--sessions", nargs="*", default=None, help="with --edit-arc, timing sessions to run too")
    parser.add_argument("--selftest", action="store_true",
                        help="read back a copy with one optimistic arc, one SDC that sources a file and one "
                             "sign-off slack moved by 3 ps, and pass only if each fails alone")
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
# The hand-off SDC must read alone, so any file that it sources fails the
# session. Sign-off's timer settings follow, and the SPEF is read again
# because the SDC's loads came after it.
need_file $sdc
set handle [open $sdc]
set text [read $handle]
close $handle
rename source real_source
proc source {args} { error "the SDC sources [lindex $args end]" }
set handoff_corner $corner
uplevel #0 [list eval $text]
rename source {}
rename real_source source
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set checks [report_to $out/check_setup.txt { check_setup -verbose }]
mark check_setup_lines [llength [lsearch -all -inline -not [split $checks \n] {}]]
mark setup_wns [format %.4f [worst_slack -max]]
mark hold_wns [format %.4f [worst_slack -min]]
"""

# OpenSTA: every port arc of one level at one corner, on the level's own
# netlist and SPEF or on its model in a netlist of one instance, with
# sign-off's driver, load and derates and delays of 0 at the ideal edge.
ARCS = r"""
foreach file $libraries {
  need_file $file
  read_liberty $file
}
need_file $netlist
read_verilog $netlist
link_design $top

create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
sta::set_analysis_type_cmd on_chip_variation
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    set_input_delay 0 -clock clk $port
  }
}
set_output_delay 0 -clock clk [all_outputs]
if {$spef ne ""} {
  need_file $spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  incr ports
  set net [get_nets -quiet $name]
  if {$net eq ""} { error "no net on port $name" }
  mark cap "$name [format %.5f [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]]"
  if {$name eq "clk"} continue
  if {$direction eq "output"} {
    mark slew "$name [format %.5f [get_property $port slew_max_rise]] [format %.5f [get_property $port slew_max_fall]]"
  }
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set kinds {max setup min hold}
      set ends_of from
    } else {
      set kinds {max clock_to_output_max min clock_to_output_min}
      set ends_of to
    }
    foreach {side kind} $kinds {
      set ends [find_timing_paths -path_delay $side -${edge}_$ends_of $port -group_path_count 1]
      if {![llength $ends]} {
        mark arc "$name $kind $edge -"
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      switch $kind {
        setup { set value [expr {$period - $slack}] }
        hold { set value [expr {-$slack}] }
        default { set value [get_property [lindex [get_property $end points] end] arrival] }
      }
      mark arc "$name $kind $edge [format %.5f $value]"
    }
  }
}
mark ports $ports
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


def wrapper(args, folder, level):
    """A netlist of one instance of a level, with every port brought out."""
    text = view(args, level, f"{level}.v").read_text()
    header = text[:text.index(";", text.index(f"module {level}")) + 1]
    body = text[len(header):text.index("\n wire") if "\n wire" in text else len(text)]
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
    if not ports:
        raise ValueError(f"no port declarations in {level}.v")
    lines = ["module handoff_chip (" + ", ".join(name for _, _, name in ports) + ");"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {level} u_{level} (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    path = folder / f"{level}_chip.v"
    path.write_text("\n".join(lines) + "\n")
    return path, len(ports)


TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising",
                "clock_to_output_max": "rising_edge", "clock_to_output_min": "rising_edge"}


def edited_model(args, folder):
    """A copy of one model with the values of one arc moved."""
    level, corner, port, kind, edge, delta = args.edit_arc
    source = view(args, level, f"{level}_{corner}.lib")
    table = f"{edge}_constraint" if kind in ("setup", "hold") else f"cell_{edge}"
    lines = source.read_text().splitlines()
    pin = None
    timing_type = None
    current = None
    edited = 0
    for number, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            timing_type = found.group(1)
        found = re.match(r"\s*(\w+)\(", line)
        if found and not line.strip().startswith(("values", "index_1")):
            current = found.group(1)
        if pin == port and timing_type == TIMING_TYPES[kind] and current == table and "values(" in line:
            numbers = re.search(r'values\("([^"]*)"\)', line).group(1).split(",")
            moved = ",".join(f"{float(value) + float(delta):.5f}" for value in numbers)
            lines[number] = line.replace(re.search(r'values\("([^"]*)"\)', line).group(1), moved)
            edited += 1
    if edited != 1:
        raise ValueError(f"{source.name}: {edited} tables of {port} {kind} {edge}, expected 1")
    path = folder / source.name
    path.write_text("\n".join(lines) + "\n")
    return path


def sessions(args, out):
    """(name, tool, script text, folder) of every session."""
    found = []
    if args.edit_arc:
        for level in LEVELS:
            for corner, (corner_name, _) in CORNERS.items():
                for mode in MODES:
                    name = f"timing_{level}_{mode}_{corner}"
                    if name not in (args.sessions or []):
                        continue
                    lines = [f"set libraries {tcl_list(liberty(args, corner, level == 'straiten_nc'))}",
                             f"set netlist {{{view(args, level, level + '.v')}}}", f"set top {level}",
                             f"set spef {{{view(args, level, f'{level}_{corner_name}.spef')}}}",
                             f"set sdc {{{view(args, level, f'{level}_{mode}.sdc')}}}", f"set corner {corner}"]
                    found.append((name, "sta", lines, COMMON + TIMING))
    else:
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
        chip, ports = wrapper(args, folder, "straiten_nc")
        libraries = {corner: [view(args, "straiten_nc", f"straiten_nc_{corner}.lib")] for corner in CORNERS}
        lines = [f"set lefs {tcl_list([PLATFORM / 'lef/sg13g2_tech.lef', view(args, 'straiten_nc', 'straiten_nc.lef')])}",
                 "set libraries {%s}" % " ".join(f"{corner} {tcl_list(files)}" for corner, files in libraries.items()),
                 f"set netlist {{{chip}}}", "set top handoff_chip", f"set memory {MEMORY}",
                 f"mark wrapper_ports {ports}"]
        found.append(("link_chip", "openroad", lines, COMMON + LINK))

        for level in LEVELS:
            for corner, (corner_name, _) in CORNERS.items():
                for mode in MODES:
                    lines = [f"set libraries {tcl_list(liberty(args, corner, level == 'straiten_nc'))}",
                             f"set netlist {{{view(args, level, level + '.v')}}}", f"set top {level}",
                             f"set spef {{{view(args, level, f'{level}_{corner_name}.spef')}}}",
                             f"set sdc {{{view(args, level, f'{level}_{mode}.sdc')}}}", f"set corner {corner}"]
                    found.append((f"timing_{level}_{mode}_{corner}", "sta", lines, COMMON + TIMING))

    folder = out / "arcs"
    folder.mkdir(parents=True, exist_ok=True)
    for level in LEVELS:
        chip, _ = wrapper(args, folder, level)
        for corner, (corner_name, _) in CORNERS.items():
            if args.edit_arc and (level, corner) != tuple(args.edit_arc[:2]):
                continue
            model = edited_model(args, folder) if args.edit_arc else view(args, level, f"{level}_{corner}.lib")
            cells = [PLATFORM / f"lib/sg13g2_stdcell_{corner_name}.lib"]
            own = [f"set libraries {tcl_list(liberty(args, corner, level == 'straiten_nc'))}",
                   f"set netlist {{{view(args, level, level + '.v')}}}", f"set top {level}",
                   f"set spef {{{view(args, level, f'{level}_{corner_name}.spef')}}}", f"set period {PERIOD}"]
            modelled = [f"set libraries {tcl_list(cells + [model])}", f"set netlist {{{chip}}}",
                        "set top handoff_chip", "set spef {}", f"set period {PERIOD}"]
            found.append((f"arcs_own_{level}_{corner}", "sta", own, COMMON + ARCS))
            found.append((f"arcs_model_{level}_{corner}", "sta", modelled, COMMON + ARCS))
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


def signoff_slacks(args):
    """{(level, mode, corner): (setup, hold)} from the hand-off README."""
    readme = ROOT / args.handoff / "README.txt"
    found = {}
    if readme.is_file():
        for line in readme.read_text().splitlines():
            words = line.split()
            if len(words) == 7 and words[0] in LEVELS and words[3] == "setup" and words[5] == "hold":
                found[(words[0], words[1], words[2])] = (float(words[4]), float(words[6]))
    return found


def pessimism(kind, model, own):
    """How much stricter the model is than the level's own timing, in ns."""
    return own - model if kind == "clock_to_output_min" else model - own


def judge_arcs(parsed, level, corner, failures):
    """Rows of the arc table for one level and corner, and its summary."""
    own_name, model_name = f"arcs_own_{level}_{corner}", f"arcs_model_{level}_{corner}"
    if own_name not in parsed or model_name not in parsed:
        return [], None
    tables = {}
    capacitances = {}
    slews = {}
    for name in (own_name, model_name):
        figures = parsed[name][0]
        for entry in figures.get("slew", []):
            port, rise, fall = entry.split()
            slews.setdefault(port, {})[name] = (float(rise), float(fall))
        for entry in figures.get("arc", []):
            port, kind, edge, value = entry.split()
            tables.setdefault((port, kind, edge), {})[name] = None if value == "-" else float(value)
        for entry in figures.get("cap", []):
            port, value = entry.split()
            capacitances.setdefault(port, {})[name] = float(value)
        if first(figures, "ports") is None:
            failures.append(f"{name}: no port count")
    if first(parsed[own_name][0], "ports") != first(parsed[model_name][0], "ports"):
        failures.append(f"{level} {corner}: {first(parsed[own_name][0], 'ports')} ports in the netlist, "
                        f"{first(parsed[model_name][0], 'ports')} on the model")
    rows = []
    worst = {}
    compared = 0
    no_path = set()
    for (port, kind, edge), values in sorted(tables.items()):
        own, model = values.get(own_name, "missing"), values.get(model_name, "missing")
        if own is None and model is None:
            no_path.add(port)
            continue
        if own in (None, "missing") or model in (None, "missing"):
            failures.append(f"{level} {corner}: {port} {kind} {edge} is {own} in own timing and {model} on the model")
            continue
        compared += 1
        margin = pessimism(kind, model, own)
        rows.append(f"{level:15s} {corner:5s} {port:16s} {kind:20s} {edge:4s} {model:8.4f} {own:8.4f} {margin * 1000:+8.1f}")
        for side, better in (("optimism", lambda a, b: a < b), ("pessimism", lambda a, b: a > b)):
            if side not in worst or better(margin, worst[side][0]):
                worst[side] = (margin, f"{port} {kind} {edge}")
        if margin < -OPTIMISM_LIMIT:
            failures.append(f"{level} {corner}: {port} {kind} {edge} optimistic by {-margin * 1000:.1f} ps")
        elif margin > PESSIMISM_LIMIT:
            failures.append(f"{level} {corner}: {port} {kind} {edge} pessimistic by {margin * 1000:.1f} ps")
    if not compared:
        failures.append(f"{level} {corner}: no port arc compared")
    worst_cap = (0.0, "-")
    for port, values in sorted(capacitances.items()):
        own, model = values.get(own_name), values.get(model_name)
        if own is None or model is None:
            failures.append(f"{level} {corner}: capacitance of {port} is {own} on the netlist and {model} on the model")
            continue
        if abs(model - own) > max(CAPACITANCE_FLOOR, CAPACITANCE_SHARE * own):
            failures.append(f"{level} {corner}: {port} reads {model * 1000:.1f} fF on the model and {own * 1000:.1f} fF on the netlist")
        if abs(model - own) > abs(worst_cap[0]):
            worst_cap = (model - own, port)
    worst_slew = (0.0, "-")
    for port, values in sorted(slews.items()):
        own, model = values.get(own_name), values.get(model_name)
        if own is None or model is None:
            failures.append(f"{level} {corner}: slew of {port} is {own} on the netlist and {model} on the model")
            continue
        for edge, own_slew, model_slew in zip(("rise", "fall"), own, model):
            if abs(model_slew - own_slew) > max(SLEW_FLOOR, SLEW_SHARE * own_slew):
                failures.append(f"{level} {corner}: {port} {edge} slew {model_slew * 1000:.1f} ps on the model "
                                f"and {own_slew * 1000:.1f} ps on the netlist")
            if abs(model_slew - own_slew) > abs(worst_slew[0]):
                worst_slew = (model_slew - own_slew, f"{port} {edge}")
    if not slews:
        failures.append(f"{level} {corner}: no output slew compared")
    summary = (compared, len(capacitances), worst.get("optimism"), worst.get("pessimism"), worst_cap, worst_slew,
               sorted(no_path))
    return rows, summary


def check(args):
    out = ROOT / args.handoff / ("readback_edited" if args.edit_arc else "readback")
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    for level in LEVELS:
        if not (ROOT / args.handoff / level).is_dir():
            print(f"READBACK FAIL: no hand-off folder {args.handoff}/{level}; run make handoff")
            return [f"no hand-off folder {args.handoff}/{level}"]
    try:
        planned = sessions(args, out)
    except (OSError, ValueError) as error:
        print(f"READBACK FAIL: {error}")
        return [str(error)]
    if not args.edit_arc:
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
    slacks = signoff_slacks(args)
    slack_rows = []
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
            level, mode, corner = re.match(r"timing_(\w+)_(func|shift)_(\w+)$", name).groups()
            expected = slacks.get((level, mode, corner))
            try:
                measured = (float(first(figures, "setup_wns")), float(first(figures, "hold_wns")))
            except (TypeError, ValueError):
                failures.append(f"{name}: no worst slack")
                continue
            if expected is None:
                failures.append(f"{name}: the hand-off README gives no sign-off slack")
                continue
            differences = [measured[index] - expected[index] for index in (0, 1)]
            slack_rows.append(f"{level:15s} {mode:5s} {corner:5s} {expected[0]:+8.4f} {measured[0]:+8.4f} "
                              f"{expected[1]:+8.4f} {measured[1]:+8.4f} {max(differences, key=abs) * 1000:+6.1f}")
            if any(abs(difference) > SLACK_LIMIT for difference in differences):
                failures.append(f"{name}: slack {measured} against sign-off's {expected}")

    arc_rows = []
    summaries = []
    for level in LEVELS:
        for corner in CORNERS:
            rows, summary = judge_arcs(parsed, level, corner, failures)
            arc_rows += rows
            if summary:
                summaries.append((level, corner, summary))
    if not summaries:
        failures.append("arcs: no level was compared")
    (out / "arcs.txt").write_text(
        "level           corner port             arc                  edge    model      own  pessimism, ps\n"
        + "\n".join(arc_rows) + "\n")

    # REPORT
    lines = [f"Read-back of the hand-off views in {args.handoff}", ""]
    if args.edit_arc:
        lines += ["Model edited for this run: " + " ".join(args.edit_arc) + " ns", ""]
    lines.append("session                           seconds  figures")
    for name, (figures, counts, errors, seconds) in parsed.items():
        shown = {key: values for key, values in figures.items() if key not in ("done", "arc", "cap", "unlinked_cell")}
        text = "; ".join(f"{key} {' | '.join(values)}" for key, values in shown.items())
        lines.append(f"{name:33s} {seconds:7.1f}  {text}")
    lines += ["", "messages by code", "", "session                           severity  count  code"]
    for name, (figures, counts, errors, seconds) in parsed.items():
        if not counts:
            lines.append(f"{name:33s} -         0")
        for (severity, key), count in sorted(counts.items()):
            lines.append(f"{name:33s} {severity:9s} {count:5d}  {key}")
    if slack_rows:
        lines += ["", "worst slack with the hand-off SDC against sign-off's (ns)", "",
                  "level           mode  corner  setup   read     hold     read    diff, ps"]
        lines += slack_rows
    lines += ["", "port arcs of each model against its level's own timing with OCV",
              "(sign-off's driver, load and derates; pessimism in ps, every arc in readback/arcs.txt)", "",
              "level           corner  arcs  pins  worst optimism                        worst pessimism"]
    for level, corner, (compared, pins, optimism, most, capacitance, slew, no_path) in summaries:
        least = f"{optimism[0] * 1000:+6.1f} {optimism[1]}" if optimism else "-"
        worst = f"{most[0] * 1000:+6.1f} {most[1]}" if most else "-"
        lines.append(f"{level:15s} {corner:6s} {compared:5d} {pins:5d}  {least:37s} {worst}")
        lines.append(f"{'':22s} pin capacitance {capacitance[0] * 1000:+.2f} fF at {capacitance[1]}, "
                     f"output slew {slew[0] * 1000:+.1f} ps at {slew[1]} (model less own, largest)")
        if no_path:
            lines.append(f"{'':22s} no path in either: {' '.join(no_path)}")
    lines.append("")
    lines += [f"FAIL {line}" for line in failures[:200]]
    if len(failures) > 200:
        lines.append(f"FAIL ... {len(failures) - 200} more")
    lines.append("READBACK FAIL" if failures else "READBACK PASS")
    report = ROOT / args.handoff / ("readback_edited.txt" if args.edit_arc else "readback.txt")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failures


# SELF-TEST
# Each fault must fail the read-back, and nothing else may.
FAULTS = {
    "arc": ("straiten_nc", "slow", "eq_type", "hold", "rise", "-0.010"),
    "sdc": "timing_port_canceller_func_slow",
    "slack": "timing_port_canceller_shift_slow",
}


def selftest(args):
    folder = ROOT / f"{args.handoff.rstrip('/')}_selftest"
    shutil.rmtree(folder, ignore_errors=True)
    for level in LEVELS:
        (folder / level).mkdir(parents=True)
        for path in (ROOT / args.handoff / level).iterdir():
            (folder / level / path.name).symlink_to(path.resolve())
    sdc = folder / "port_canceller" / "port_canceller_func.sdc"
    text = sdc.read_text()
    sdc.unlink()
    sdc.write_text("source /opt/signoff/sdc.tcl\n" + text)
    readme = (ROOT / args.handoff / "README.txt").read_text()
    moved, count = re.subn(r"^(  port_canceller shift slow setup )([-+0-9.]+)",
                           lambda found: f"{found.group(1)}{float(found.group(2)) + 0.003:+.4f}", readme, flags=re.M)
    if count != 1:
        print("SELFTEST FAIL: the hand-off README gives no sign-off slack of port_canceller in shift at slow")
        return 1
    (folder / "README.txt").write_text(moved)
    args.handoff = str(folder.relative_to(ROOT))
    args.edit_arc = list(FAULTS["arc"])
    args.sessions = [FAULTS["sdc"], FAULTS["slack"]]
    failures = check(args)
    expected = {"arc": r"^straiten_nc slow: eq_type hold rise optimistic",
                "sdc": rf"^{FAULTS['sdc']}: .*the SDC sources /opt/signoff/sdc.tcl",
                "slack": rf"^{FAULTS['slack']}: slack "}
    missed = [fault for fault, pattern in expected.items() if not any(re.search(pattern, line) for line in failures)]
    other = [line for line in failures
             if not line.startswith(("straiten_nc slow: eq_type hold rise", FAULTS["sdc"], FAULTS["slack"]))]
    print()
    for fault in expected:
        print(f"SELFTEST {fault}: {'not caught' if fault in missed else 'caught'}")
    for line in other:
        print(f"SELFTEST other failure: {line}")
    if missed or other:
        print("SELFTEST FAIL")
        return 1
    print("SELFTEST PASS: each fault failed the read-back, and nothing else did")
    return 0


def main():
    args = arguments()
    if args.selftest:
        return selftest(args)
    return 1 if check(args) else 0


if __name__ == "__main__":
    sys.exit(main())
