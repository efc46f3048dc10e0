import argparse
import math
import os
import re

import odb

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.MULTILINE | re.DOTALL)
ANTENNA_LINE = re.compile(r"^\s*ANTENNA", re.MULTILINE)
USE_LINE = re.compile(r"^    USE \w+ ;\n", re.MULTILINE)
SUPPLY = ("POWER", "GROUND")


def fail(text):
    print(f"PIN ANTENNAS FAIL: {text}", flush=True)
    # openroad -python prints a traceback for SystemExit, so leave at once.
    os._exit(1)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max([area for area, layer in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)


def diff_area(mterm):
    return max([area for area, layer in mterm.getDiffArea()], default=0.0)


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in rects if x0 <= left and x1 >= right)
        covered = 0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (right - left)
    return area


def wire_pieces(net):
    pieces = []
    wire = net.getWire()
    if wire is None:
        return pieces
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                pieces.append([(shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))])
                continue
            via = shape.getTechVia() or shape.getVia()
            x, y = shape.getViaXY()
            pieces.append([(box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                           for box in via.getBoxes()])
    return pieces


def touch(first, second):
    return any(layer == other and rect[0] <= box[2] and box[0] <= rect[2] and rect[1] <= box[3] and box[1] <= rect[3]
               for layer, rect in first for other, box in second)


def by_level(layer, rect):
    return (layer.getRoutingLevel(), rect)


def join_levels(bterm, pieces):
    """Routing level at which each cell pin of the port's net first joins the port."""
    # The final databases hold each routed shape as a path of its own, so
    # shapes, pins and vias are joined where they overlap on a layer. A
    # cell's own pin metal can carry the route between two of its vias.
    net = bterm.getNet()
    metal = [[by_level(layer, rect) for layer, rect in piece if layer.getType() == "ROUTING"] for piece in pieces]
    iterms = list(net.getITerms())
    items = [[by_level(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
              for pin in bterm.getBPins() for box in pin.getBoxes()]]
    items += [[by_level(layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())) for layer, rect in iterm.getGeometries()]
              for iterm in iterms]
    items += [piece for piece in metal if piece]
    tops = [max(level for level, rect in item) for item in items]
    links = [(first, second) for first in range(len(items)) for second in range(first + 1, len(items))
             if touch(items[first], items[second])]
    levels = {}
    for limit in sorted(set(tops[len(iterms) + 1:])):
        parent = list(range(len(items)))

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second in links:
            if tops[first] <= limit and tops[second] <= limit:
                parent[find(first)] = find(second)
        for index, iterm in enumerate(iterms, start=1):
            if iterm.getId() not in levels and tops[0] <= limit and find(index) == find(0):
                levels[iterm.getId()] = limit
    return levels


def pin_layer(bterm):
    layers = [box.getTechLayer() for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not layers:
        fail(f"pin {bterm.getName()} has no shape")
    return min(layers, key=lambda layer: layer.getNumber())


def measure(block):
    scale = block.getDbUnitsPerMicron() ** 2
    figures = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        name = bterm.getName()
        net = bterm.getNet()
        if net is None:
            fail(f"pin {name} has no net")

        # Both ends of a feedthrough lie outside this level, so its gate and
        # diffusion can't be derived here. Neither level has one.
        if len(net.getBTerms()) > 1:
            others = [other.getName() for other in net.getBTerms() if other.getName() != name]
            fail(f"pin {name} is a feedthrough to {', '.join(others)}")

        # An input's diodes count only where they join the pin no later than
        # its first gate, layer by layer, so that a diode that a higher metal
        # joins is never taken to protect the gate before it. Every gate
        # and a driver's or an output's diodes count in full.
        pieces = wire_pieces(net)
        levels = join_levels(bterm, pieces) if pieces else {}
        gates = 0.0
        drivers = 0.0
        diodes = []
        first_gate = None
        driver_level = None
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            master = mterm.getMaster()
            if master.isBlock() and not mterm.hasDefaultAntennaModel() and not mterm.getDiffArea():
                fail(f"pin {name} reaches {iterm.getInst().getName()}/{mterm.getName()}, whose abstract has no antenna data")
            if pieces and iterm.getId() not in levels:
                fail(f"pin {name} does not reach {iterm.getInst().getName()}/{mterm.getName()} through its wire")
            level = levels.get(iterm.getId())
            if master.getType() == "CORE_ANTENNACELL":
                diodes.append((level, diff_area(mterm)))
            elif mterm.getIoType() == "INPUT":
                gates += gate_area(mterm)
                if gate_area(mterm) > 0 and level is not None:
                    first_gate = level if first_gate is None else min(first_gate, level)
            elif mterm.getIoType() in ("OUTPUT", "INOUT"):
                drivers += diff_area(mterm)
                driver_level = level
        if bterm.getIoType() == "INPUT":
            counted = [area for level, area in diodes if first_gate is not None and level <= first_gate]
        else:
            counted = [area for level, area in diodes]
        left_out = len(diodes) - len(counted)

        metal = {}
        cut = {}
        layers = {}
        shapes = {}
        for piece in pieces:
            for layer, rect in piece:
                layers[layer.getName()] = layer
                shapes.setdefault(layer.getName(), []).append(rect)
        for layer_name, rects in shapes.items():
            layer = layers[layer_name]
            area = union_area(rects) / scale
            if layer.getType() == "CUT":
                cut[layer] = area
            else:
                metal[layer] = area

        figures[name] = {
            "direction": bterm.getIoType(),
            "layer": pin_layer(bterm),
            "gate": gates,
            "diff": drivers + sum(counted),
            "left_out": left_out,
            "late_driver": driver_level is not None and driver_level > pin_layer(bterm).getRoutingLevel(),
            "metal": metal,
            "cut": cut,
        }
    return figures


def down(value):
    return math.floor(value * 1e4) / 1e4


def up(value):
    return math.ceil(value * 1e4) / 1e4


def antenna_lines(figure):
    layer = figure["layer"].getName()
    lines = []
    for metal, area in sorted(figure["metal"].items(), key=lambda item: item[0].getNumber()):
        lines.append(f"    ANTENNAPARTIALMETALAREA {up(area):.4f} LAYER {metal.getName()} ;")
    for cut, area in sorted(figure["cut"].items(), key=lambda item: item[0].getNumber()):
        lines.append(f"    ANTENNAPARTIALCUTAREA {up(area):.4f} LAYER {cut.getName()} ;")
    if figure["direction"] in ("OUTPUT", "INOUT") or figure["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {down(figure['diff']):.4f} LAYER {layer} ;")
    if figure["direction"] in ("INPUT", "INOUT") or figure["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {down(figure['gate']):.4f} LAYER {layer} ;")
    return "".join(line + "\n" for line in lines)


def rewrite(lef_file, figures):
    with open(lef_file) as handle:
        text = handle.read()
    seen = set()

    def annotate(match):
        name, body = match.group(1), match.group(2)
        if name not in figures:
            return match.group(0)
        if ANTENNA_LINE.search(body):
            fail(f"pin {name} in {lef_file} already carries antenna data")
        use = USE_LINE.search(body)
        if use is None:
            fail(f"pin {name} in {lef_file} has no USE line")
        seen.add(name)
        body = body[:use.end()] + antenna_lines(figures[name]) + body[use.end():]
        return f"  PIN {name}\n{body}  END {name}\n"

    text = PIN.sub(annotate, text)
    missing = sorted(set(figures) - seen)
    if missing:
        fail(f"{len(missing)} signal pins are not in {lef_file}: {', '.join(missing[:5])}")
    with open(lef_file, "w") as handle:
        handle.write(text)


def check(lib):
    problems = []
    counts = []
    for master in lib.getMasters():
        inputs = outputs = 0
        for mterm in master.getMTerms():
            if mterm.getSigType() in SUPPLY:
                continue
            direction = mterm.getIoType()
            has_gate = mterm.hasDefaultAntennaModel() and len(mterm.getDefaultAntennaModel().getGateArea()) > 0
            has_diff = len(mterm.getDiffArea()) > 0
            if direction in ("INPUT", "INOUT") and not has_gate:
                problems.append(f"{master.getName()}/{mterm.getName()} ({direction}) has no ANTENNAGATEAREA")
            if direction in ("OUTPUT", "INOUT") and not has_diff:
                problems.append(f"{master.getName()}/{mterm.getName()} ({direction}) has no ANTENNADIFFAREA")
            inputs += direction == "INPUT"
            outputs += direction == "OUTPUT"
        counts.append(f"{master.getName()} {inputs} inputs, {outputs} outputs")
    if not counts:
        problems.append("no macro was read")
    return problems, counts


def ranges(figures, direction, key):
    values = [figure[key] for figure in figures.values() if figure["direction"] == direction]
    if not values:
        return "none"
    return f"{len(values)} pins, {min(values):.4f} to {max(values):.4f} um2"


def write(args):
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    figures = measure(block)
    rewrite(args.lef, figures)

    # READ BACK
    # The abstract is read as a library of the same database, whose
    # technology it needs, and every figure must come back as written.
    lib = odb.read_lef(db, args.lef)
    if lib is None:
        fail(f"{args.lef} could not be read")
    master = lib.findMaster(block.getName())
    if master is None:
        fail(f"{args.lef} has no macro {block.getName()}")
    problems, counts = check(lib)
    for name, figure in figures.items():
        mterm = master.findMTerm(name)
        if mterm is None:
            problems.append(f"{name} is missing from the abstract")
            continue
        if figure["direction"] == "INPUT" and abs(gate_area(mterm) - figure["gate"]) > 1e-3:
            problems.append(f"{name} reads back a gate area of {gate_area(mterm)} for {figure['gate']}")
        if abs(diff_area(mterm) - figure["diff"]) > 1e-3:
            problems.append(f"{name} reads back a diffusion area of {diff_area(mterm)} for {figure['diff']}")
    if problems:
        fail("; ".join(problems))

    gateless = sorted(name for name, figure in figures.items() if figure["direction"] == "INPUT" and figure["gate"] == 0)
    undriven = sorted(name for name, figure in figures.items() if figure["direction"] == "OUTPUT" and figure["diff"] == 0)
    wired = [sum(figure["metal"].values()) for figure in figures.values()]
    left_out = [figure["left_out"] for figure in figures.values() if figure["left_out"]]
    print(f"Pin antennas of {block.getName()} written to {args.lef}")
    print(f"  input gate area: {ranges(figures, 'INPUT', 'gate')}")
    print(f"  input diode area: {ranges({name: figure for name, figure in figures.items() if figure['diff'] > 0}, 'INPUT', 'diff')}")
    print(f"  output diffusion area: {ranges(figures, 'OUTPUT', 'diff')}")
    late = sum(figure["late_driver"] for figure in figures.values())
    print(f"  outputs whose driver joins only above the pin's layer: {late}")
    print(f"  partial metal area: {len(wired)} pins, {min(wired):.4f} to {max(wired):.4f} um2")
    print(f"  input diodes joined above the first gate, left out: {sum(left_out)} on {len(left_out)} pins")
    print(f"  inputs that reach no gate: {', '.join(gateless) or 'none'}")
    print(f"  outputs that reach no diffusion: {', '.join(undriven) or 'none'}")
    print("PIN ANTENNAS PASS: " + "; ".join(counts))


def check_files(args):
    db = odb.dbDatabase.create()
    odb.read_lef(db, args.tech)
    if db.getTech() is None:
        fail(f"no technology in {args.tech}")
    problems = []
    counts = []
    for lef_file in args.lef:
        lib = odb.read_lef(db, lef_file)
        if lib is None:
            problems.append(f"{lef_file} could not be read")
            continue
        found, listed = check(lib)
        problems += [f"{lef_file}: {problem}" for problem in found]
        counts += listed
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} pins without antenna data")
    print("PIN ANTENNAS PASS: " + "; ".join(counts))


# The partial metal and cut areas are not copied: odb reads them from a LEF
# but has no call that returns them, and check_antennas does not use them.
def apply(args):
    scratch = odb.dbDatabase.create()
    odb.read_lef(scratch, args.tech)
    source = odb.read_lef(scratch, args.lef)
    if source is None or not source.getMasters():
        fail(f"{args.lef} could not be read")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    tech = db.getTech()
    for given in source.getMasters():
        name = given.getName()
        target = db.findMaster(name)
        if target is None:
            fail(f"the database has no macro {name}")
        copied = 0
        for mterm in given.getMTerms():
            into = target.findMTerm(mterm.getName())
            if into is None:
                fail(f"{name} has no pin {mterm.getName()} in the database")
            if into.hasDefaultAntennaModel() or into.getDiffArea():
                fail(f"{name}/{mterm.getName()} already carries antenna data in the database")
            for area, layer in mterm.getDiffArea():
                into.addDiffAreaEntry(area, tech.findLayer(layer.getName()))
            if mterm.hasDefaultAntennaModel():
                model = into.createDefaultAntennaModel()
                for area, layer in mterm.getDefaultAntennaModel().getGateArea():
                    model.addGateAreaEntry(area, tech.findLayer(layer.getName()))
            copied += 1
        print(f"Pin antennas of {copied} pins copied onto {name}")
    odb.write_db(db, args.out)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("write", help="measure the ports of a database and annotate its abstract")
command.add_argument("--odb", required=True)
command.add_argument("--lef", required=True)
command = commands.add_parser("check", help="fail where a pin of an abstract has no antenna data")
command.add_argument("--tech", required=True)
command.add_argument("lef", nargs="+")
command = commands.add_parser("apply", help="copy an abstract's pin antennas onto its macro in a database")
command.add_argument("--tech", required=True)
command.add_argument("--odb", required=True)
command.add_argument("--lef", required=True)
command.add_argument("--out", required=True)
args = parser.parse_args()
{"write": write, "check": check_files, "apply": apply}[args.command](args)
