#!/usr/bin/env python3
"""Scan chains of a structural netlist, traced from each scan input to its scan output."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+|CKBUF\w*)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|INVxp\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF\w+|DHLx\w+|DLLx\w+|ASYNC_DFF\w+)_ASAP7_75t_\w+$")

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
        self.drivers = None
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

    def input_net(self, instance, pin):
        _, pins = self.cells[instance]
        nets = expression_bits(self.module, pins.get(pin, []))
        if len(nets) != 1 or nets[0] is None:
            raise NetlistError(f"{self.module.name}: {instance}/{pin} is tied or open")
        return nets[0]

    def driver(self, net):
        """The net that drives a net through an assign, buffer, inverter or clock gate."""
        if self.drivers is None:
            self.drivers = {}
            for lhs, rhs in self.module.assigns:
                for target, source in zip(expression_bits(self.module, lhs), expression_bits(self.module, rhs)):
                    if source is not None:
                        self.drivers[target] = (source, False)
            for name, (cell, pins) in self.cells.items():
                if BUFFER.match(cell) or INVERTER.match(cell):
                    stage = ("A", "Y", bool(INVERTER.match(cell)))
                elif CLOCK_GATE.match(cell):
                    stage = ("CLK", "GCLK", False)
                else:
                    continue
                source, target, inverts = stage
                if target in pins and source in pins:
                    self.drivers[self.output_net(name, target)] = (self.input_net(name, source), inverts)
        return self.drivers.get(net)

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
        self.sources = {}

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
                where = f"{module_name}: after {flop_name(flops[-1][0]) if flops else start}"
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
                flops.append(((target,), inverted))
                # The scan flip-flops have only QN, so every stage inverts.
                inverted = not inverted
                net = graph.output_net(target, "QN")
            else:
                instance, pin = target
                child_name = graph.cells[instance][0]
                child = self.modules[child_name]
                child_out, child_flops, child_inverted = self.segment(child_name, pin)
                flops += [((instance,) + path, inverted != polarity) for path, polarity in child_flops]
                inverted = inverted != child_inverted
                net = graph.child_pin_net(instance, child_out, child)

    def net_source(self, module_name, net):
        """Input port bit that drives a net, and whether it arrives inverted."""
        key = (module_name, net)
        if key not in self.sources:
            graph = self.graph(module_name)
            start = net
            inverted = False
            seen = set()
            while graph.module.direction.get(net.split("[")[0]) != "input":
                found = graph.driver(net)
                if found is None or net in seen:
                    raise NetlistError(f"{module_name}: {start} comes from {net}, not from an input port")
                seen.add(net)
                net, inverts = found
                inverted = inverted != inverts
            self.sources[key] = (net, inverted)
        return self.sources[key]

    def source(self, module_name, path, pin):
        """Input port bit of a module that reaches a pin of a cell deep inside it."""
        graph = self.graph(module_name)
        if len(path) == 1:
            net = graph.input_net(path[0], pin)
            inverted = False
        else:
            child_name = graph.cells[path[0]][0]
            port, inverted = self.source(child_name, path[1:], pin)
            net = graph.child_pin_net(path[0], port, self.modules[child_name])
        port, more = self.net_source(module_name, net)
        return port, inverted != more

    def cells_matching(self, module_name, pattern):
        """Instance paths and cell names of every leaf cell of a kind."""
        found = []
        for cell, name, pins in self.modules[module_name].instances:
            if cell in self.modules:
                found += [((name,) + path, leaf) for path, leaf in self.cells_matching(cell, pattern)]
            elif pattern.match(cell):
                found.append(((name,), cell))
        return found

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


# constraints

# The constraints are read by running them in a plain Tcl interpreter, in which
# the commands below are recorded and every other timing command does nothing.
CONSTRAINT_STUBS = r"""
set ::clocks {}
set ::cases {}
proc create_clock {args} { lappend ::clocks [list own {*}$args] }
proc create_generated_clock {args} { lappend ::clocks [list generated {*}$args] }
proc set_case_analysis {value objects} { lappend ::cases [list $value $objects] }
proc get_ports {args} { lindex $args end }
proc source {args} {}
proc unknown {args} {}
"""


def read_constraints(path, mode):
    """Clocks by port, and constant ports, that a mode of the constraints sets."""
    import tkinter

    interp = tkinter.Tcl()
    interp.eval(CONSTRAINT_STUBS)
    interp.eval(f"set ::SIGNOFF_MODE {mode}")
    interp.eval("set ::env(SCAN_ENABLE_FREE) 0")
    with open(path) as handle:
        try:
            interp.eval(handle.read())
        except tkinter.TclError as error:
            raise NetlistError(f"{path} in {mode} mode: {error}")

    clocks = {}
    for entry in interp.splitlist(interp.eval("set ::clocks")):
        words = interp.splitlist(entry)
        options = {"kind": words[0]}
        index = 1
        while index < len(words) - 1:
            options[words[index].lstrip("-")] = words[index + 1]
            index += 2
        clocks[words[-1]] = options
    cases = {}
    for entry in interp.splitlist(interp.eval("set ::cases")):
        value, ports = interp.splitlist(entry)
        for port in interp.splitlist(ports):
            cases[port] = value
    return clocks, cases


# shift facts

def domains(tracer, top, chains, clocks):
    """Clock port of every chain, from the clock pins of its flip-flops."""
    found = []
    for start, end, flops, inverted in chains:
        ports = set()
        for path, polarity in flops:
            port, clock_inverted = tracer.source(top, path, "CLK")
            if port not in clocks:
                raise NetlistError(f"{flop_name(path)} is clocked from {port}, which is no clock")
            if clock_inverted:
                raise NetlistError(f"{flop_name(path)} is clocked on the falling edge of {port}")
            ports.add(port)
        if len(ports) != 1:
            raise NetlistError(f"chain {start} mixes the clocks {', '.join(sorted(ports))}")
        found.append(ports.pop())
    return found


def enabled_cells(tracer, top, pattern, scan_enable):
    """Cells of a kind whose SE pin is scan_enable, true; fails on any other."""
    cells = tracer.cells_matching(top, pattern)
    for path, cell in cells:
        port, inverted = tracer.source(top, path, "SE")
        if port != scan_enable or inverted:
            sense = "inverted " if inverted else ""
            raise NetlistError(f"SE of {flop_name(path)} comes from {sense}{port}, not from {scan_enable}")
    return len(cells)


def off_chain(tracer, top):
    """Flip-flops on no chain, with their clock and their set and reset ports."""
    found = []
    for path, cell in tracer.cells_matching(top, PLAIN_FLOP):
        clock, _ = tracer.source(top, path, "CLK")
        controls = []
        for pin in ("RESETN", "SETN"):
            try:
                port, inverted = tracer.source(top, path, pin)
            except NetlistError:
                continue
            controls.append((pin, port, inverted))
        found.append((path, cell, clock, controls))
    return found


# output

def flop_name(path):
    return "/".join(path)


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


def period_text(picoseconds):
    period = float(picoseconds)
    return f"{period / 1000:g} ns ({1e6 / period:g} MHz)" if period >= 1000 else f"{period:g} ps"


def clock_text(port, shift, functional):
    own = shift.get(port)
    if own is None or own["kind"] != "own":
        raise NetlistError(f"the shift mode gives {port} no clock of its own")
    rising = float(own.get("waveform", "0").split()[0]) / 1000
    text = f"{period_text(own['period'])} in shift on its own pin, rising at {rising:g} ns"
    usual = functional.get(port)
    if usual is None:
        return text
    if usual["kind"] == "generated":
        return (f"{text}; in functional mode {usual['source']} / {usual.get('divide_by', '1')} from a divider"
                " outside the block, which must be bypassed")
    return f"{text}; {period_text(usual['period'])} in functional mode"


def table(rows, indent="  "):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    return [indent + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1]
            for row in rows]


def write_description(path, top, sources, chains, chain_clocks, clock_ports, modes, counts, outside, scan_enable):
    (shift, shift_cases), (functional, functional_cases) = modes
    scan_flops, gates = counts
    if shift_cases.get(scan_enable) not in ("0", "1"):
        raise NetlistError(f"the shift mode leaves {scan_enable} free")
    shift_level = int(shift_cases[scan_enable])
    longest = max(len(chain[2]) for chain in chains)

    released = {}
    for flop, cell, clock, controls in outside:
        for pin, port, inverted in controls:
            released[port] = 0 if inverted else 1

    rows = [
        (scan_enable, f"{shift_level} in shift, {1 - shift_level} in capture"
         f" ({functional_cases.get(scan_enable, 'free')} in functional mode)"),
        ("test mode", f"no port of its own; {scan_enable} alone selects SI at all {scan_flops} scan"
         f" flip-flops and opens all {gates} clock gates"),
    ]
    rows += [(port, clock_text(port, shift, functional)) for port in clock_ports]
    if released:
        hold = " and ".join(f"{port} {level}" for port, level in sorted(released.items()))
        rows.append(("resets", f"{hold} (released) through shift and capture; shift reads no reset,"
                     f" but the {len(outside)} flip-flops off the chains follow them"))
    else:
        rows.append(("resets", "any level; every flip-flop is on a chain, and the scan flip-flops have no"
                     " set or reset pin"))
    rows.append(("shift cycles", f"{longest} load or unload every chain (the longest chain)"))
    rows.append(("capture", f"{scan_enable} {1 - shift_level}, then one rising edge on each clock pin, in phase"))

    lines = [f"Scan chains of {top}", ""]
    lines.append(f"Traced from {' with '.join(sources[:-1])}; protocol from the shift mode of {sources[-1]}.")
    lines += ["", "Shift and capture", ""]
    lines += table(rows)

    if outside:
        lines += ["", "Off the chains", ""]
        rows = []
        for flop, cell, clock, controls in outside:
            action = ", ".join(f"{'set' if pin == 'SETN' else 'cleared'} while {port} is"
                               f" {'high' if inverted else 'low'}" for pin, port, inverted in controls)
            rows.append((flop_name(flop), cell, clock, action))
        lines += table(rows)

    lines += ["", "Chains", ""]
    lines.append("Each stage inverts, because the scan flip-flops have QN alone. A bit shifted in")
    lines.append("comes out after as many rising edges as its chain holds flip-flops, inverted")
    lines.append("where the last column says so.")
    lines.append("")
    rows = [("scan in", "scan out", "flip-flops", "clock", "output")]
    for (start, end, flops, inverted), clock in zip(chains, chain_clocks):
        rows.append((start, end, str(len(flops)), clock, "inverted" if inverted else "true"))
    lines += table(rows)

    lines += ["", "Order", ""]
    lines.append("Each chain lists its flip-flops from scan in to scan out. After as many shift")
    lines.append("cycles as the chain holds flip-flops, the first bit shifted in stands in the last")
    lines.append("one. The second column says whether a flip-flop stores the bit shifted in true or")
    lines.append("inverted (its state, which QN drives out inverted).")
    for (start, end, flops, inverted), clock in zip(chains, chain_clocks):
        lines += ["", f"chain {start} -> {end}, {len(flops)} flip-flops, {clock}"]
        for index, (flop, polarity) in enumerate(flops, 1):
            lines.append(f"{index:>6}  {'inverted' if polarity else 'true':<8}  {flop_name(flop)}")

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
    parser.add_argument("--describe", help="description of the chains and the shift protocol for test")
    parser.add_argument("--constraints", help="constraints whose shift mode gives the protocol")
    args = parser.parse_args()
    if args.describe and not args.constraints:
        parser.error("--describe needs --constraints")

    modules = {}
    for path in args.netlists:
        try:
            with open(path) as handle:
                modules.update(parse(handle.read()))
        except OSError as error:
            sys.exit(f"scan chains of {args.top}: {error}")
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

    if args.describe:
        try:
            chain_clocks = domains(tracer, args.top, chains, args.clock)
            counts = (enabled_cells(tracer, args.top, SCAN_FLOP, args.scan_enable),
                      enabled_cells(tracer, args.top, CLOCK_GATE, args.scan_enable))
            modes = (read_constraints(args.constraints, "shift"), read_constraints(args.constraints, "func"))
            write_description(args.describe, args.top, args.netlists + [args.constraints], chains, chain_clocks,
                              args.clock, modes, counts, off_chain(tracer, args.top), args.scan_enable)
        except NetlistError as error:
            sys.exit(f"scan description of {args.top}: {error}")

    if args.order:
        with open(args.order, "w") as handle:
            for start, end, flops, inverted in chains:
                handle.write(f"# {start} -> {end}\n")
                handle.write("\n".join(flop_name(path) for path, polarity in flops) + "\n")
    if args.bench:
        write_bench(args.bench, modules[args.top], chains, args.clock, args.scan_enable, args.scan_in, args.scan_out)


if __name__ == "__main__":
    main()
