#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name -> (direction, msb, lsb)
        self.vectors = {}       # name -> (msb, lsb), ports and wires
        self.instances = []     # (master, name, {pin bit: net})
        self.aliases = []       # (net, net) from assign


def bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        tokens = TOKEN.findall(text)
        statement = []
        module = None
        for token in tokens:
            if token == "endmodule":
                module = None
                statement = []
                continue
            statement.append(token)
            if token != ";":
                continue
            if statement[0] == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif module is not None:
                read_statement(module, statement[:-1])
            statement = []
    return modules


def read_range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        msb = int(tokens[index + 1])
        lsb = int(tokens[index + 3])
        return (msb, lsb), index + 5
    return None, index


def read_statement(module, tokens):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        width, index = read_range(tokens, 1)
        for name in tokens[index:]:
            if name == ",":
                continue
            name = plain(name)
            if width is not None:
                module.vectors[name] = width
            if keyword != "wire":
                module.ports[name] = (keyword, width)
        return
    if keyword == "assign":
        split = tokens.index("=")
        left = expression(module, tokens[1:split])
        right = expression(module, tokens[split + 1:])
        module.aliases.extend(zip(left, right))
        return
    if keyword in ("supply0", "supply1", "tri", "reg"):
        return

    # INSTANCE
    master, name = tokens[0], plain(tokens[1])
    if tokens[2] != "(":
        raise ValueError(f"{module.name}: cannot read statement at {master} {name}")
    pins = {}
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != ".":
            raise ValueError(f"{module.name}: {name} uses ordered connections")
        pin = tokens[index + 1]
        depth = 0
        end = index + 2
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        nets = expression(module, tokens[index + 3:end])
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for position, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - position}]"] = net
        index = end + 1
    module.instances.append((master, name, pins))


def plain(name):
    if name.startswith("\\") and SIMPLE.match(name[1:]):
        return name[1:]
    return name


def expression(module, tokens):
    """Return the nets of an expression, most significant first; None for a constant."""
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            width = int(token.split("'")[0])
            nets.extend([None] * width)
            index += 1
            continue
        name = plain(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            if tokens[index + 2] == ":":
                selected = bits(int(tokens[index + 1]), int(tokens[index + 3]))
                nets.extend(f"{name}[{bit}]" for bit in selected)
                index += 5
            else:
                nets.append(f"{name}[{tokens[index + 1]}]")
                index += 3
        elif name in module.vectors:
            nets.extend(f"{name}[{bit}]" for bit in bits(*module.vectors[name]))
        else:
            nets.append(name)
    return nets


# CONNECTIVITY
class Graph:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            if left is not None and right is not None:
                self.parent[self.root(left)] = self.root(right)
        self.loads = {}
        for number, (master, name, pins) in enumerate(module.instances):
            for pin, net in pins.items():
                if net is not None:
                    self.loads.setdefault(self.root(net), []).append((number, pin))

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def net(self, number, pin):
        net = self.module.instances[number][2].get(pin)
        return None if net is None else self.root(net)


def is_flop(master):
    return master.startswith("sg13g2_sdf")


def is_plain_flop(master):
    return master.startswith("sg13g2_df")


def is_buffer(master):
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


# TRACING
class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.results = {}

    def successors(self, graph, start, outputs):
        """Scan terminals reached from a net through buffers and inverters."""
        found = []
        queue = [(start, 0)]
        seen = {start}
        while queue:
            net, inverted = queue.pop()
            if net in outputs:
                found.append(("port", outputs[net], inverted))
            for number, pin in graph.loads.get(net, []):
                master = graph.module.instances[number][0]
                if is_flop(master) and pin == "SCD":
                    found.append(("flop", number, inverted))
                elif master in self.modules and pin.startswith(self.scan_in + "["):
                    found.append(("block", (number, pin), inverted))
                elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                    output = graph.net(number, "Y" if is_inverter(master) else "X")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inverted ^ is_inverter(master)))
        return found

    def trace(self, name):
        if name in self.results:
            return self.results[name]
        module = self.modules[name]
        graph = Graph(module)
        _, width = module.ports.get(self.scan_in, (None, None))
        if width is None:
            raise ValueError(f"{name} has no vector port {self.scan_in}")
        outputs = {graph.root(f"{self.scan_out}[{bit}]"): bit for bit in bits(*module.ports[self.scan_out][1])}
        chained = set()
        chains = {}
        for bit in sorted(bits(*width)):
            chains[bit] = self.trace_chain(graph, bit, outputs, chained)
        flops = [number for number, instance in enumerate(module.instances) if is_flop(instance[0])]
        plain_flops = [instance[1] for instance in module.instances if is_plain_flop(instance[0])]
        unchained = [module.instances[number][1] for number in flops if number not in chained]
        self.results[name] = (chains, len(flops), unchained, plain_flops)
        return self.results[name]

    def trace_chain(self, graph, bit, outputs, chained):
        """Return (length, inverted, own flops, blocks passed, error) of one chain."""
        module = graph.module
        net = graph.root(f"{self.scan_in}[{bit}]")
        length = 0
        own = 0
        inverted = 0
        blocks = []
        while True:
            found = self.successors(graph, net, outputs)
            if len(found) != 1:
                where = f"after {length} flops"
                if not found:
                    return length, inverted, own, blocks, f"open {where}"
                names = ", ".join(describe(module, item) for item in found[:4])
                return length, inverted, own, blocks, f"fork {where} to {names}"
            kind, target, polarity = found[0]
            inverted ^= polarity
            if kind == "port":
                if target != bit:
                    return length, inverted, own, blocks, f"ends at {self.scan_out}[{target}]"
                return length, inverted, own, blocks, None
            if kind == "flop":
                if target in chained:
                    return length, inverted, own, blocks, f"reaches {module.instances[target][1]} twice"
                chained.add(target)
                length += 1
                own += 1
                net = graph.net(target, "Q")
                if net is None:
                    return length, inverted, own, blocks, f"{module.instances[target][1]} has no Q net"
                continue
            number, pin = target
            master, instance, pins = module.instances[number]
            inner_bit = int(pin[pin.index("[") + 1:-1])
            inner, _, _, _ = self.trace(master)
            inner_length, inner_inverted, _, _, inner_error = inner[inner_bit]
            if inner_error:
                return length, inverted, own, blocks, f"{instance} chain {inner_bit}: {inner_error}"
            blocks.append((instance, inner_bit))
            length += inner_length
            inverted ^= inner_inverted
            net = graph.net(number, f"{self.scan_out}[{inner_bit}]")
            if net is None:
                return length, inverted, own, blocks, f"{instance} {self.scan_out}[{inner_bit}] unconnected"


def describe(module, item):
    kind, target, _ = item
    if kind == "port":
        return f"port bit {target}"
    if kind == "flop":
        return module.instances[target][1]
    return f"{module.instances[target[0]][1]}.{target[1]}"


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace scan chains from each scan_in bit to its scan_out.")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("--block-map", default=None,
                        help="blocks that the low scan bits pass, as PREFIX:BLOCKS:CHAINS (u_port:4:4)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        print(f"TRACE FAIL: no module {arguments.top} in {' '.join(arguments.netlists)}")
        return 1
    tracer = Tracer(modules, arguments.scan_in, arguments.scan_out)
    chains, flop_count, unchained, plain_flops = tracer.trace(arguments.top)

    failed = False
    own_total = 0
    with open(arguments.out, "w") as table:
        for bit, (length, inverted, own, blocks, error) in chains.items():
            own_total += own
            if error is None and arguments.block_map:
                prefix, count, per_block = arguments.block_map.split(":")
                per_block = int(per_block)
                wanted = [] if bit >= int(count) * per_block else [(f"{prefix}{bit // per_block}", bit % per_block)]
                if blocks != wanted:
                    error = f"passes {blocks or 'no block'}, expected {wanted or 'no block'}"
            passed = " ".join(f"{instance}:{inner}" for instance, inner in blocks) or "-"
            state = "ok" if error is None else f"FAIL {error}"
            print(f"trace {arguments.top} chain {bit} length {length} own {own} inverted {inverted} blocks {passed} {state}")
            failed |= error is not None
            table.write(f"{bit} {length if error is None else 0} {inverted}\n")

    # COVERAGE
    # Every scan flop of the level must sit on exactly one chain, so a chain
    # cut short by a stray connection shows here even if it still ends at its port.
    print(f"trace {arguments.top} scan flops {flop_count} on chains {own_total}")
    if unchained:
        print(f"trace {arguments.top} FAIL {len(unchained)} scan flops on no chain, first {unchained[0]}")
        failed = True
    if plain_flops:
        print(f"trace {arguments.top} FAIL {len(plain_flops)} flops without scan, first {plain_flops[0]}")
        failed = True
    print(f"TRACE {'FAIL' if failed else 'PASS'}: {arguments.top}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
