#!/usr/bin/env python3
"""Scan chains of a structural netlist, traced from each scan input to its scan output."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+|CKBUF\w*)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|INVxp\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# reading

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []


def read_range(stream, at):
    if stream[at] != "[":
        return None, at
    close = stream.index("]", at)
    parts = stream[at + 1:close]
    if ":" in parts:
        split = parts.index(":")
        return (int("".join(parts[:split])), int("".join(parts[split + 1:]))), close + 1
    bit = int("".join(parts))
    return (bit, bit), close + 1


def statement_end(stream, at):
    depth = 0
    while stream[at] != ";" or depth:
        if stream[at] in "({":
            depth += 1
        elif stream[at] in ")}":
            depth -= 1
        at += 1
    return at


def parse(text):
    stream = tokens(text)
    modules = {}
    at = 0
    while at < len(stream):
        if stream[at] != "module":
            at += 1
            continue
        module = Module(plain(stream[at + 1]))
        end = statement_end(stream, at)
        module.ports = [plain(word) for word in stream[at + 2:end] if word not in "(),"]
        at = end + 1
        while stream[at] != "endmodule":
            end = statement_end(stream, at)
            words = stream[at:end]
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                index = 1
                while words[index] in ("wire", "reg", "logic", "signed"):
                    index += 1
                bits, index = read_range(words, index)
                for name in words[index:]:
                    if name == ",":
                        continue
                    name = plain(name)
                    if bits:
                        module.range[name] = bits
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
            elif keyword == "assign":
                split = words.index("=")
                module.assigns.append((words[1:split], words[split + 1:]))
            else:
                module.instances.append(parse_instance(words))
            at = end + 1
        modules[module.name] = module
        at += 1
    return modules


def parse_instance(words):
    cell = plain(words[0])
    index = 1
    if words[index] == "#":
        depth = 0
        while True:
            if words[index] == "(":
                depth += 1
            elif words[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        index += 1
    name = plain(words[index])
    pins = {}
    index += 2
    while index < len(words) - 1:
        if words[index] == ".":
            pin = plain(words[index + 1])
            depth = 0
            start = index + 3
            index = start
            while depth or words[index] != ")":
                if words[index] in "({":
                    depth += 1
                elif words[index] in ")}":
                    depth -= 1
                index += 1
            pins[pin] = words[start:index]
        index += 1
    return cell, name, pins


# bits

def bit_name(name, bit):
    return f"{name}[{bit}]"


def declared_bits(module, name):
    if name not in module.range:
        return [name]
    high, low = module.range[name]
    step = -1 if high >= low else 1
    return [bit_name(name, bit) for bit in range(high, low + step, step)]


def expression_bits(module, words):
    """Bit names of an expression, most significant first; constants as None."""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        part = []
        depth = 0
        for word in words[1:-1]:
            if word == "," and depth == 0:
                bits += expression_bits(module, part)
                part = []
                continue
            if word in "{(":
                depth += 1
            elif word in "})":
                depth -= 1
            part.append(word)
        return bits + expression_bits(module, part)
    if re.match(r"\d+'", words[0]):
        width = int(words[0].split("'")[0])
        return [None] * width
    name = plain(words[0])
    if len(words) == 1:
        if name.endswith("]") and name not in module.range and "[" in name:
            return [name]
        return declared_bits(module, name)
    bits, _ = read_range(words, 1)
    high, low = bits
    step = -1 if high >= low else 1
    return [bit_name(name, bit) for bit in range(high, low + step, step)]


# connectivity

class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.cells = {}
        for lhs, rhs in module.assigns:
            for target, source in zip(expression_bits(module, lhs), expression_bits(module, rhs)):
                if source is not None:
                    self.loads.setdefault(source, []).append(("assign", target, None))
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            child = modules.get(cell)
            for pin, words in pins.items():
                nets = expression_bits(module, words)
                if child is not None:
                    pin_bits = declared_bits(child, pin)
                    direction = child.direction.get(pin)
                else:
                    pin_bits = [pin] if len(nets) == 1 else [bit_name(pin, len(nets) - 1 - i) for i in range(len(nets))]
                    direction = None
                for net, pin_bit in zip(nets, pin_bits):
                    if net is not None and direction != "output":
                        self.loads.setdefault(net, []).append(("pin", name, pin_bit))

    def output_net(self, instance, pin):
        _, pins = self.cells[instance]
        nets = expression_bits(self.module, pins.get(pin, []))
        if len(nets) != 1 or nets[0] is None:
            raise NetlistError(f"{instance}/{pin} drives no net")
        return nets[0]

    def child_pin_net(self, instance, pin_bit, child):
        _, pins = self.cells[instance]
        name = pin_bit.split("[")[0]
        nets = expression_bits(self.module, pins.get(name, []))
        bits = declared_bits(child, name)
        if pin_bit not in bits or len(nets) != len(bits):
            raise NetlistError(f"{instance}/{pin_bit} is not connected bit for bit")
        return nets[bits.index(pin_bit)]


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.graphs = {}
        self.segments = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules)
        return self.graphs[name]

    def successors(self, graph, net, inverted):
        """Scan elements reached from a net through buffers and inverters."""
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.split("[")[0] == self.scan_out and graph.module.direction.get(self.scan_out) == "output":
                found.append(("out", net, inverted))
            for kind, target, pin in graph.loads.get(net, []):
                if kind == "assign":
                    stack.append((target, inverted))
                    continue
                cell = graph.cells[target][0]
                if cell in self.modules:
                    if pin.split("[")[0] == self.scan_in:
                        found.append(("block", (target, pin), inverted))
                elif SCAN_FLOP.match(cell):
                    if pin == "SI":
                        found.append(("flop", target, inverted))
                elif BUFFER.match(cell) and pin == "A":
                    stack.append((graph.output_net(target, "Y"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((graph.output_net(target, "Y"), not inverted))
        return found

    def segment(self, module_name, start):
        """Flops from an input bit of a module to the output bit it reaches."""
        key = (module_name, start)
        if key in self.segments:
            return self.segments[key]
        graph = self.graph(module_name)
        flops = []
        inverted = False
        net = start
        visited = set()
        while True:
            found = self.successors(graph, net, inverted)
            if len(found) != 1:
                where = f"{module_name}: after {flops[-1] if flops else start}"
                if not found:
                    raise NetlistError(f"{where} the chain reaches no scan input or scan output")
                names = ", ".join(str(item[1]) for item in found)
                raise NetlistError(f"{where} the chain forks to {names}")
            kind, target, inverted = found[0]
            if kind == "out":
                result = (target, flops, inverted)
                self.segments[key] = result
                return result
            if kind == "flop":
                if target in visited:
                    raise NetlistError(f"{module_name}: the chain loops at {target}")
                visited.add(target)
                flops.append(target)
                # The scan flip-flops have only QN, so every stage inverts.
                inverted = not inverted
                net = graph.output_net(target, "QN")
            else:
                instance, pin = target
                child_name = graph.cells[instance][0]
                child = self.modules[child_name]
                child_out, child_flops, child_inverted = self.segment(child_name, pin)
                flops += [f"{instance}/{flop}" for flop in child_flops]
                inverted = inverted != child_inverted
                net = graph.child_pin_net(instance, child_out, child)

    def scan_flops(self, module_name):
        count = 0
        for cell, name, pins in self.modules[module_name].instances:
            if cell in self.modules:
                count += self.scan_flops(cell)
            elif SCAN_FLOP.match(cell):
                count += 1
        return count

    def chains(self, top):
        module = self.modules[top]
        result = []
        for bit in reversed(declared_bits(module, self.scan_in)):
            end, flops, inverted = self.segment(top, bit)
            result.append((bit, end, flops, inverted))
        return result


# output

def bit_index(name):
    return int(name.split("[")[1].rstrip("]")) if "[" in name else 0


def write_bench(path, module, chains, clocks, scan_enable, scan_in, scan_out):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [f"// scan chains of {module.name}, traced from the netlist", ""]
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int LENGTH [CHAINS] = {array(len(c[2]) for c in chains)};")
    lines.append(f"localparam bit INVERTS [CHAINS] = {array(int(c[3]) for c in chains)};")
    lines.append(f"localparam int OUTPUT [CHAINS] = {array(bit_index(c[1]) for c in chains)};")
    lines.append(f"localparam int INPUT [CHAINS] = {array(bit_index(c[0]) for c in chains)};")
    lines.append(f"localparam int LONGEST = {max(len(c[2]) for c in chains)};")
    lines.append("")

    for port in module.ports:
        bits = module.range.get(port)
        lines.append(f"logic {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{port};")
    lines.append("")

    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(f"  .{port}({port})" for port in module.ports))
    lines.append(");")
    lines.append("")

    lines.append("task automatic set_clocks(input logic level);")
    for clock in clocks:
        lines.append(f"  {clock} = level;")
    lines.append("endtask")
    lines.append("")

    fixed = set(clocks) | {scan_enable, scan_in}
    lines.append("task automatic shuffle_inputs();")
    for port in module.ports:
        if module.direction.get(port) != "input" or port in fixed:
            continue
        bits = module.range.get(port)
        size = abs(bits[0] - bits[1]) + 1 if bits else 1
        words = ", ".join(["$urandom()"] * ((size + 31) // 32))
        lines.append(f"  {port} = {size}'({{{words}}});" if size > 32 else f"  {port} = {size}'($urandom());")
    lines.append("endtask")
    lines.append(f"`define SCAN_ENABLE {scan_enable}")
    lines.append(f"`define SCAN_IN {scan_in}")
    lines.append(f"`define SCAN_OUT {scan_out}")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--bench", help="include file for the shift testbench")
    parser.add_argument("--order", help="text file of every chain's flip-flops in shift order")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        with open(path) as handle:
            modules.update(parse(handle.read()))
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {' '.join(args.netlists)}")

    tracer = Tracer(modules, args.scan_in, args.scan_out)
    try:
        chains = tracer.chains(args.top)
    except NetlistError as error:
        sys.exit(f"scan chains of {args.top}: {error}")

    for start, end, flops, inverted in chains:
        polarity = "inverted" if inverted else "true"
        print(f"{start} -> {end}: {len(flops)} flip-flops, output {polarity}")

    empty = [chain[0] for chain in chains if not chain[2]]
    if empty:
        sys.exit(f"scan chains of {args.top}: no flip-flop between {', '.join(empty)} and its output")
    ends = [chain[1] for chain in chains]
    if len(set(ends)) != len(ends):
        sys.exit(f"scan chains of {args.top}: two chains share a scan output")
    stitched = sum(len(chain[2]) for chain in chains)
    total = tracer.scan_flops(args.top)
    if stitched != total:
        sys.exit(f"scan chains of {args.top}: {stitched} of {total} scan flip-flops are on a chain")

    if args.order:
        with open(args.order, "w") as handle:
            for start, end, flops, inverted in chains:
                handle.write(f"# {start} -> {end}\n")
                handle.write("\n".join(flops) + "\n")
    if args.bench:
        write_bench(args.bench, modules[args.top], chains, args.clock, args.scan_enable, args.scan_in, args.scan_out)


if __name__ == "__main__":
    main()
