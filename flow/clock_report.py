#!/usr/bin/env python3
"""Clock latency, clock trees, power, hold cells and cell counts of a finished top."""

import argparse
import tomllib
import csv
import json
import math
import os
import pathlib
import re
import sys

TILE = re.compile(r"^u_tile_(\d+)$")
MEMORY = re.compile(r"^(u_tile_mem_\d+|u_mf_mem|u_iter_mem)\.u_macro$")
ENABLE = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
UNITS = [("sequencer", "u_sequencer/"), ("chain", "u_chain/"), ("update", "u_update/"), ("register file", "u_regs/")]
CLASSES = [("sequential", "sequential_power_mw"), ("clock", "clock_power_mw"),
           ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]


class SourceError(Exception):
    pass


def source(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise SourceError(f"no {path}")
    return path


def tsv_lines(path):
    for line in source(path).read_text().splitlines():
        if line and not line.startswith("#"):
            yield line.split("\t")


def figure(figures, key, report):
    value = figures.get(key)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise SourceError(f"no figure {key} in {report}")
    return value


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def mean(values):
    return sum(values) / len(values)


def number(value):
    return "-" if value is None else f"{value:.1f}"


def table(headers, rows):
    """Columns padded to their widest entry, the first left-aligned."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(headers[index])), *(len(row[index]) for row in rows)) for index in range(len(headers))]

    def line(cells):
        return "  ".join(cell.ljust(widths[index]) if index == 0 else cell.rjust(widths[index])
                         for index, cell in enumerate(cells)).rstrip()

    return [line([str(header) for header in headers]), line(["-" * width for width in widths])] + [line(row) for row in rows]


# layout
class Tree:
    """One clock's cells, sinks and wires, as the layout step walked them."""

    def __init__(self, clock):
        self.clock = clock
        self.cells = {}
        self.gates = {}
        self.sinks = []
        self.wires = {}

    def parent(self, name):
        if name in self.cells:
            return self.cells[name]["parent"]
        return self.gates[name]["parent"]

    def chain(self, parent):
        """The cells from the port down to a sink's driver."""
        path = []
        while parent != "port":
            path.append(parent)
            parent = self.parent(parent)
        return path[::-1]

    def root(self):
        """The first cell where the tree branches."""
        children = {}
        for name, cell in {**self.cells, **self.gates}.items():
            children.setdefault(cell["parent"], []).append(name)
        for sink in self.sinks:
            children.setdefault(sink["parent"], []).append(sink["pin"])
        node = "port"
        while len(children.get(node, [])) == 1 and children[node][0] in self.cells:
            node = children[node][0]
        return node


def read_tree(path):
    trees = {"clk": Tree("clk"), "axi_clk": Tree("axi_clk")}
    holds = {}
    for fields in tsv_lines(path):
        kind = fields[0]
        if kind == "hold":
            holds[fields[1]] = fields[2]
            continue
        tree = trees.get(fields[1])
        if tree is None:
            raise SourceError(f"unknown clock {fields[1]} in {path}")
        if kind in ("cell", "gate"):
            entry = {"master": fields[3], "parent": fields[4], "depth": int(fields[5])}
            (tree.cells if kind == "cell" else tree.gates)[fields[2]] = entry
        elif kind == "sink":
            tree.sinks.append({"pin": fields[2], "master": fields[3], "parent": fields[4],
                               "depth": int(fields[5]), "kind": fields[6]})
        elif kind == "wire":
            tree.wires[fields[3]] = tree.wires.get(fields[3], 0.0) + float(fields[4])
    for tree in trees.values():
        if not tree.sinks:
            raise SourceError(f"no sinks of {tree.clock} in {path}")
    return trees, holds


def read_arrivals(path):
    arrivals = {"clk": {}, "axi_clk": {}}
    tile_registers = {}
    hold_paths = {}
    for fields in tsv_lines(path):
        if fields[0] == "at":
            arrivals[fields[1]][fields[2]] = float(fields[3])
        elif fields[0] == "tile_register":
            tile_registers.setdefault(fields[1], []).append((fields[2], float(fields[3])))
        elif fields[0] == "hold_path":
            hold_paths[fields[1]] = fields[2:5]
    if not tile_registers:
        raise SourceError(f"no tile registers in {path}")
    return arrivals, tile_registers, hold_paths


# clock latency
def clk_segments(tree, arrivals, tile_registers):
    """Every register of clk, in the band or in a tile, split into segments
    along its clock path, and the memories' clock pins."""
    at = arrivals["clk"]
    root = tree.root()
    tile_pins = [sink for sink in tree.sinks if sink["kind"] == "block" and TILE.match(sink["pin"].split("/")[0])]
    band = [sink for sink in tree.sinks if sink["kind"] == "register"]
    if not tile_pins or not band:
        raise SourceError("the clk tree reaches no tile pin or no band register")

    def ancestors(sinks):
        found = set()
        for sink in sinks:
            found.update(tree.chain(sink["parent"]))
        return found

    shared = ancestors(tile_pins) & ancestors(band)

    def split(sink):
        path = tree.chain(sink["parent"])
        if root != "port" and root not in path:
            raise SourceError(f"{sink['pin']} is not behind the root {root}")
        # A tree that branches at the pin has no root buffer and no trunk.
        start = 0.0 if root == "port" else at[f"{root}/A"]
        exits = [cell for cell in path if cell in shared]
        trunk_end = at[f"{exits[-1]}/Y"] if exits else start
        return start, trunk_end - start, at[sink["pin"]] - trunk_end

    registers = []
    for sink in band:
        pin_to_root, trunk, rest = split(sink)
        registers.append({"name": sink["pin"], "group": "band", "total": at[sink["pin"]], "pin_to_root": pin_to_root,
                          "trunk": trunk, "feed": None, "tile_tree": None, "band_tree": rest})
    tiles = {}
    for sink in tile_pins:
        tile = sink["pin"].split("/")[0]
        pin_to_root, trunk, feed = split(sink)
        tiles[tile] = {"pin": at[sink["pin"]], "feed": feed, "trunk": trunk}
        if tile not in tile_registers:
            raise SourceError(f"no registers of {tile} in the arrivals")
        for name, time in tile_registers[tile]:
            registers.append({"name": name, "group": tile, "total": time, "pin_to_root": pin_to_root, "trunk": trunk,
                              "feed": feed, "tile_tree": time - at[sink["pin"]], "band_tree": None})
    memories = []
    for sink in tree.sinks:
        if sink["kind"] != "memory":
            continue
        pin_to_root, trunk, rest = split(sink)
        memories.append({"name": sink["pin"], "total": at[sink["pin"]], "pin_to_root": pin_to_root,
                         "trunk": trunk, "branch": rest})
    return {"root": root, "shared": shared, "registers": registers, "tiles": tiles, "memories": memories}


def latency_section(corners, trees, data, figures, sources):
    lines = ["Clock latency of clk", "====================", ""]
    lines += [
        "Arrivals are the late rise arrivals at the clock pins in ps, derated as the constraints ask. The",
        "whole design is timed flat at each corner, the top's netlist on the sign-off's extraction and each",
        "tile's netlist on its own SPEF of that corner. Sources: " + ", ".join(sources["arrivals"]) + ".",
        "",
        "A register's latency is split into segments. Pin to root runs from the clk pin to the input of the",
        "root buffer, where the tree first branches. The trunk goes on to the output of the last buffer that",
        "the band's registers and the tiles' pins share. From there the feed runs to a tile's clock pin and",
        "the tile tree on to the tile's register, or the band tree to a register of the top's own. The timer",
        "gives a tile's pin the arrival of the first cell behind it, so the feed takes in the tile's short",
        "input wire.",
        "",
    ]
    for corner in corners:
        result = data[corner]["clk"]
        registers = result["registers"]
        average = mean([entry["total"] for entry in registers])
        earliest = min(registers, key=lambda entry: entry["total"])
        latest = max(registers, key=lambda entry: entry["total"])
        middle = min(registers, key=lambda entry: abs(entry["total"] - average))
        band = [entry["total"] for entry in registers if entry["group"] == "band"]
        lines.append(f"{corner}: {len(registers)} registers ({len(band)} in the band, "
                     f"{len(registers) - len(band)} in the tiles), mean {average:.1f} ps, root {result['root']}, "
                     f"{len(result['shared'])} shared buffers")
        rows = []
        for label, entry in (("earliest", earliest), ("mean", middle), ("latest", latest)):
            rows.append([label, entry["name"], number(entry["total"]), number(entry["pin_to_root"]), number(entry["trunk"]),
                         number(entry["feed"]), number(entry["tile_tree"]), number(entry["band_tree"])])
        lines += table(["register", "clock pin", "total", "pin to root", "trunk", "feed", "tile tree", "band tree"], rows)
        lines.append("")

        rows = []
        groups = ["band"] + sorted(result["tiles"], key=lambda name: int(TILE.match(name).group(1)))
        for group in groups:
            members = [entry for entry in registers if entry["group"] == group]
            totals = [entry["total"] for entry in members]
            branches = [entry["band_tree" if group == "band" else "tile_tree"] for entry in members]
            trunks = [entry["trunk"] for entry in members]
            feed = result["tiles"][group]["feed"] if group != "band" else None
            rows.append([group, len(members), number(min(trunks)), number(max(trunks)), number(feed), number(min(branches)),
                         number(mean(branches)), number(max(branches)), number(min(totals)), number(mean(totals)),
                         number(max(totals))])
        lines += table(["group", "registers", "trunk min", "trunk max", "feed", "tree min", "tree mean", "tree max",
                        "total min", "total mean", "total max"], rows)
        lines.append("")

        rows = [[entry["name"], number(entry["total"]), number(entry["trunk"]), number(entry["branch"]),
                 number(entry["total"] - average)]
                for entry in sorted(result["memories"], key=lambda entry: natural(entry["name"]))]
        lines += table(["memory clock pin", "arrival", "trunk", "after the trunk", "from the mean register"], rows)
        lines.append("")

        key = f"clock_arrival_clk_func_{corner}_ns"
        signed = figure(figures, key, sources["report"])
        lines.append(f"The band's registers average {mean(band):.1f} ps here. Sign-off, which times the tiles by their")
        lines.append(f"views, gives {signed * 1000:.1f} ps ({key} in {sources['report']}).")
        lines.append("")

    lines += ["axi_clk runs from its own pin through the follower chain to its root and tree. Its arrivals",
              "come from the same sessions, and the last two columns compare its mean with clk's.", ""]
    rows = []
    for corner in corners:
        at = data[corner]["arrivals"]["axi_clk"]
        tree = trees["axi_clk"]
        root = tree.root()
        totals = [at[sink["pin"]] for sink in tree.sinks if sink["kind"] == "register"]
        start = 0.0 if root == "port" else at[f"{root}/A"]
        clk = [entry["total"] for entry in data[corner]["clk"]["registers"]]
        band = [entry["total"] for entry in data[corner]["clk"]["registers"] if entry["group"] == "band"]
        rows.append([corner, len(totals), number(start), number(min(totals) - start), number(mean(totals) - start),
                     number(max(totals) - start), number(min(totals)), number(mean(totals)), number(max(totals)),
                     f"{mean(totals) - mean(band):+.1f}", f"{mean(totals) - mean(clk):+.1f}"])
    lines += table(["corner", "registers", "pin to root", "tree min", "tree mean", "tree max", "total min",
                    "total mean", "total max", "from clk band", "from all clk"], rows)
    lines.append("")
    return lines


# trees
def tree_section(trees, sources):
    lines = ["Clock trees", "===========", "",
             f"Every buffer, gate, sink and routed wire on the clock nets of {sources['odb']}. The feeds' delay",
             "buffers and repeaters, the memories' own buffers and the axi_clk follower chain are part of the",
             "tree they hang on. A level is one buffer, and the clock gates are not counted as levels.", ""]
    for clock, tree in trees.items():
        masters = {}
        for cell in tree.cells.values():
            masters[cell["master"]] = masters.get(cell["master"], 0) + 1
        for gate in tree.gates.values():
            masters[gate["master"] + " (gate)"] = masters.get(gate["master"] + " (gate)", 0) + 1
        lines.append(f"{clock}: {len(tree.cells)} buffers, {len(tree.gates)} clock gates, {len(tree.sinks)} sinks")
        lines += table(["cell", "count"], sorted(masters.items()))
        lines.append("")
        rows = []
        for kind, label in (("register", "registers"), ("block", "tile clock pins"), ("memory", "memory clock pins")):
            depths = [sink["depth"] for sink in tree.sinks if sink["kind"] == kind]
            if depths:
                rows.append([label, len(depths), min(depths), max(depths)])
        lines += table(["sinks", "count", "min levels", "max levels"], rows)
        lines.append("")
        total = sum(tree.wires.values())
        rows = [[layer, f"{length:.1f}", f"{100 * length / total:.1f}"] for layer, length in sorted(tree.wires.items())]
        rows.append(["all", f"{total:.1f}", "100.0"])
        lines += table(["layer", "wire um", "share %"], rows)
        lines.append("")
    return lines


def delay_section(trees, data, corners, sources):
    lines = ["Delay buffers", "=============", "",
             "Each tile has a buffer of its own beside its pin (plan_sink_TILE, or late_sink_N in release 1.1),",
             "behind which the ECO stage puts delay buffers (NAME_delay_M) for an early tile. Release 1.1 also",
             "put a repeater (feed_of_late_sink_N) halfway along a long feed. The axi_clk follower chain",
             f"(axi_clk_follow_buffer) lengthens that clock. Source: {sources['odb']}. The feed cells are those",
             "between the trunk and the tile's pin.", ""]
    tree = trees["clk"]
    shared = data[corners[0]]["clk"]["shared"]
    rows = []
    for sink in sorted((sink for sink in tree.sinks if sink["kind"] == "block"),
                       key=lambda sink: int(TILE.match(sink["pin"].split("/")[0]).group(1))):
        feed = [cell for cell in tree.chain(sink["parent"]) if cell not in shared]
        delays = [cell for cell in feed if "_delay_" in cell]
        repeaters = [cell for cell in feed if cell.startswith("feed_of_")]
        own = [cell for cell in feed if re.match(r"^(late_sink_\d+|plan_sink_u_tile_\d+)$", cell)]
        others = [cell for cell in feed if cell not in delays + repeaters + own]
        rows.append([sink["pin"].split("/")[0], ", ".join(f"{cell} {tree.cells[cell]['master']}" for cell in own) or "-",
                     len(delays), ", ".join(sorted({tree.cells[cell]["master"] for cell in delays})) or "-",
                     len(repeaters), len(others), sink["depth"]])
    lines += table(["tile", "own buffer", "delay buffers", "their cells", "repeaters", "other tree buffers",
                    "levels"], rows)
    lines.append("")
    axi = trees["axi_clk"]
    followers = [name for name in axi.cells if name.startswith("axi_clk_follow_buffer")]
    masters = sorted({axi.cells[name]["master"] for name in followers})
    lines.append(f"axi_clk: {len(followers)} follower buffers ({', '.join(masters) or 'none'}) between its pin and its root.")
    lines.append("")
    return lines


# power, hold cells and cells
def power_section(figures, instances, trees, holds, sources):
    report, table_file = sources["report"], sources["instances"]
    lines = ["Power", "=====", "", f"By sign-off's classes, from {report} (TT, workload activity):", ""]
    for key in [key for _, key in CLASSES] + ["leakage_power_mw", "power_mw"]:
        figure(figures, key, report)
    total = figures["power_mw"]
    rows = [[label, f"{figures[key]:.2f}", f"{100 * figures[key] / total:.1f}"] for label, key in CLASSES]
    rows.append(["total", f"{total:.2f}", "100.0"])
    rows.append(["leakage, within the above", f"{figures['leakage_power_mw']:.2f}",
                 f"{100 * figures['leakage_power_mw'] / total:.1f}"])
    lines += table(["class", "mW", "share %"], rows)
    lines.append("")

    clock_cells = set(trees["clk"].cells) | set(trees["axi_clk"].cells)
    units = {}
    registers = {"gated": [0, 0.0], "enable": [0, 0.0], "plain": [0, 0.0]}
    gated = set()
    for tree in trees.values():
        for sink in tree.sinks:
            if sink["kind"] == "register" and any(cell in tree.gates for cell in tree.chain(sink["parent"])):
                gated.add(sink["pin"].rsplit("/", 1)[0].replace("\\", ""))

    def unit_of(name, cell):
        if name in clock_cells:
            return "clock tree buffers"
        if cell.startswith("ICG"):
            return "clock gates"
        if name in holds:
            return "hold cells"
        if cell == "aeq_tile":
            return "tiles"
        if cell.startswith("fakeram"):
            return "memories"
        for label, prefix in UNITS:
            if name.startswith(prefix):
                return label
        return "other"

    for name, cell, watts in instances:
        unit = unit_of(name, cell)
        entry = units.setdefault(unit, [0, 0.0])
        if not PHYSICAL_CELL.match(cell):
            entry[0] += 1
        entry[1] += watts * 1000
        if REGISTER_CELL.match(cell):
            kind = "gated" if name.replace("\\", "") in gated else "enable" if ENABLE.search(name) else "plain"
            registers[kind][0] += 1
            registers[kind][1] += watts * 1000
    summed = sum(entry[1] for entry in units.values())
    # A table cut short still reads cleanly, so its sum is held to the report's.
    parts = sum(figure(figures, key, report) for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    if abs(summed - parts) > 0.001 * parts:
        raise SourceError(f"{table_file} sums to {summed:.2f} mW, {report} to {parts:.2f} mW")
    order = [label for label, _ in UNITS] + ["tiles", "memories", "clock tree buffers", "clock gates", "hold cells", "other"]
    lines += [f"By unit, from {table_file} (the sum of its total_w column). A cell on a clock net, a clock",
              "gate or a hold cell counts in its own row, whatever unit holds it. Fill, decap and tap cells",
              "count in no row's cells.", ""]
    rows = [[label, units.get(label, [0, 0.0])[0], f"{units.get(label, [0, 0.0])[1]:.2f}",
             f"{100 * units.get(label, [0, 0.0])[1] / summed:.1f}"] for label in order]
    rows.append(["total", sum(entry[0] for entry in units.values()), f"{summed:.2f}", "100.0"])
    lines += table(["unit", "cells", "mW", "share %"], rows)
    lines.append("")
    if units.get("tiles", [0, 0.0])[0] and units["tiles"][1] == 0.0:
        memories = units.get("memories", [0, 0.0])[1]
        count = units.get("memories", [0, 0.0])[0]
        fixed = memory_fixed_mw()
        tiles = figures["macro_power_mw"] - memories - count * fixed
        lines += [f"The tiles carry no power in {table_file}, so its sum ({summed:.2f} mW) leaves them out.",
                  f"Sign-off's macro class holds the memories' {memories:.2f} mW by their models, {fixed:.1f} mW more",
                  f"for each of the {count} memories ({LIMITS}, [power]), and the tiles' {tiles:.2f} mW",
                  f"({figures['macro_power_mw']:.2f} - {memories:.2f} - {count} x {fixed:.1f}, {report}).", ""]
    lines += [f"Registers of the top, from {table_file}: gated ones take their clock through a clock gate,",
              "enable flip-flops carry the synthesis enable suffix in their names (such as $_DFFE_ or",
              "$_SDFFE_), plain ones neither. The tiles' registers are not in this table.", ""]
    rows = [[kind, count, f"{power:.2f}", f"{1e3 * power / count:.2f}" if count else "-"]
            for kind, (count, power) in registers.items()]
    rows.append(["all", sum(entry[0] for entry in registers.values()),
                 f"{sum(entry[1] for entry in registers.values()):.2f}", ""])
    lines += table(["registers", "count", "mW", "uW each"], rows)
    lines.append("")
    lines.append(f"Sign-off counts {figure(figures, 'registers', report):.0f} registers ({report}).")
    lines.append("")
    return lines


def hold_section(holds, hold_paths, instances, sources):
    lines = ["Hold cells", "==========", "",
             "The flow's hold buffers are named holdN (the repairs), hold_endN and hold_branchN (the finish",
             f"stage's padding at data pins and on short branches), here from {sources['odb']}. Each is placed",
             f"by the worst hold path through it at FF in functional mode ({sources['hold']}). A path that ends",
             "in a tile counts for tile pins and one that ends at a memory for memories. Of the rest, a path",
             "from an input port counts for input port registers and any other as internal. Power is from",
             f"{sources['instances']}.", ""]
    power = {name: watts for name, _, watts in instances}
    classes = {}
    for name, master in holds.items():
        if name not in hold_paths:
            raise SourceError(f"no hold path through {name} in {sources['hold']}")
        start, end, _ = hold_paths[name]
        head = end.split("/")[0]
        if start == "-":
            label = "no timed path"
        elif TILE.match(head):
            label = "tile pins"
        elif MEMORY.match(head):
            label = "memories"
        elif "/" not in start:
            label = "input port registers"
        elif "/" not in end:
            label = "output ports"
        else:
            label = "internal"
        entry = classes.setdefault(label, {"count": 0, "power": 0.0, "masters": {}})
        entry["count"] += 1
        entry["power"] += power.get(name, 0.0) * 1000
        entry["masters"][master] = entry["masters"].get(master, 0) + 1
    order = ["input port registers", "tile pins", "memories", "internal", "output ports", "no timed path"]
    shown = [label for label in order if label in classes or label in order[:4]]
    empty = {"count": 0, "power": 0.0, "masters": {}}
    rows = [[label, classes.get(label, empty)["count"], f"{classes.get(label, empty)['power']:.3f}"] for label in shown]
    rows.append(["all", len(holds), f"{sum(entry['power'] for entry in classes.values()):.3f}"])
    lines += table(["ends at", "cells", "mW"], rows)
    lines.append("")
    masters = sorted({master for entry in classes.values() for master in entry["masters"]})
    rows = [[master] + [classes.get(label, empty)["masters"].get(master, 0) for label in shown] for master in masters]
    lines += table(["cell"] + shown, rows)
    lines.append("")
    return lines


def cell_section(figures, instances, sources):
    report, table_file = sources["report"], sources["instances"]
    lines = ["Cells", "=====", ""]
    for key in ("cell_area_um2", "placed_cells"):
        figure(figures, key, report)
    counts = {"SL": 0, "L": 0, "R": 0}
    for _, cell, _ in instances:
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if suffix and not PHYSICAL_CELL.match(cell):
            counts[suffix.group(1)] += 1
    standard = sum(counts.values())
    if not standard:
        raise SourceError(f"no standard cells in {table_file}")
    rows = [["cell area", f"{figures['cell_area_um2']:.1f} um2", report],
            ["placed cells", figures["placed_cells"], report],
            ["standard cells, fill, decap and taps aside", standard, table_file]]
    for suffix, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        rows.append([f"{label} share", f"{100 * counts[suffix] / standard:.1f}% ({counts[suffix]})", table_file])
    lines += table(["figure", "value", "source"], rows)
    lines.append("")
    return lines


def read_instances(path):
    rows = []
    with source(path).open() as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            raise SourceError(f"{path} lacks the columns {', '.join(sorted(missing))}")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise SourceError(f"{path}: no power for {row.get('instance')}")
            if not math.isfinite(watts):
                raise SourceError(f"{path}: power of {row['instance']} is {row['total_w']}")
            rows.append((row["instance"], row["cell"], watts))
    if not rows:
        raise SourceError(f"no instances in {path}")
    return rows


def check_origin(path, expected):
    """A layout table names its sources on its first line, and must have
    been made from this build's."""
    with source(path).open() as file:
        first = file.readline()
    named = [os.path.normpath(word) for word in first.split()[2:]]
    if not first.startswith("# source ") or os.path.normpath(expected) not in named:
        raise SourceError(f"{path} was not made from {expected}")


LIMITS = "signoff/aeq_top.limits.toml"


def memory_fixed_mw():
    with open(LIMITS, "rb") as file:
        limits = tomllib.load(file)
    values = set(limits.get("power", {}).get("macro_mw", {}).values())
    if len(values) != 1:
        raise SourceError(f"no single power.macro_mw for the memories in {LIMITS}")
    return values.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder of the finished top")
    parser.add_argument("--layout", required=True, help="folder of the layout step's tables")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.unlink(missing_ok=True)
    build = pathlib.Path(args.build)
    layout = pathlib.Path(args.layout)
    signoff = build / "signoff" / "aeq_top"
    sources = {
        "odb": str(build / "aeq_top" / "8_finish.odb"),
        "report": str(signoff / "report.json"),
        "instances": str(signoff / "power" / "instances.tsv"),
        "arrivals": [f"{signoff / 'parasitics' / corner}.spef with "
                     f"{build / 'aeq_tile' / 'abstract'}/aeq_tile_{corner}.spef" for corner in args.corners],
        "hold": str(signoff / "parasitics" / "FF.spef"),
    }
    try:
        check_origin(layout / "tree.tsv", sources["odb"])
        trees, holds = read_tree(layout / "tree.tsv")
        data = {}
        for corner in args.corners:
            check_origin(layout / f"arrivals_{corner}.tsv", f"{signoff / 'parasitics' / corner}.spef")
            arrivals, tile_registers, hold_paths = read_arrivals(layout / f"arrivals_{corner}.tsv")
            data[corner] = {"arrivals": arrivals, "clk": clk_segments(trees["clk"], arrivals, tile_registers),
                            "hold": hold_paths}
        if "FF" not in data:
            raise SourceError("the hold cells need the FF corner")
        try:
            figures = json.loads(source(sources["report"]).read_text())["figures"]
        except (json.JSONDecodeError, KeyError) as error:
            raise SourceError(f"{sources['report']} has no figures ({error})")
        instances = read_instances(sources["instances"])

        lines = [f"Clock and power report of aeq_top in {build}", ""]
        lines += latency_section(args.corners, trees, data, figures, sources)
        lines += tree_section(trees, sources)
        lines += delay_section(trees, data, args.corners, sources)
        lines += power_section(figures, instances, trees, holds, sources)
        lines += hold_section(holds, data["FF"]["hold"], instances, sources)
        lines += cell_section(figures, instances, sources)
    except (SourceError, KeyError) as error:
        detail = f"no arrival at {error}" if isinstance(error, KeyError) else str(error)
        print(f"clock report: FAIL, {detail}", file=sys.stderr)
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
