#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure:
the SLVT share of the final netlists, the clock skew across the hierarchy
and the offset of axi_clk from clk, both from flat timing. Exit 1 on a miss or on anything that cannot be read."""

import argparse
import pathlib
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def cell_counts(netlist, top):
    """Standard cells by threshold in the module `top`, and the other
    modules it instantiates with their counts."""
    text = netlist.read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"no module {top} in {netlist}")
    counts = {"SL": 0, "L": 0, "R": 0}
    others = {}
    for master, _name in INSTANCE.findall(match.group(1)):
        if master in KEYWORDS:
            continue
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if suffix:
            if not PHYSICAL.match(master):
                counts[suffix.group(1)] += 1
        else:
            others[master] = others.get(master, 0) + 1
    return counts, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--tile", required=True, help="the tile's final netlist")
    parser.add_argument("--flat", nargs="+", required=True, help="flat timing reports")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of cells")
    parser.add_argument("--skew-max", type=float, required=True, help="ps")
    parser.add_argument("--clock-offset-max", type=float, required=True, help="ps")
    args = parser.parse_args()

    failed = 0

    def verdict(ok, name, detail):
        nonlocal failed
        print(f"{'pass' if ok else 'FAIL'}  {name:<22} {detail}")
        failed += 0 if ok else 1

    # SLVT share
    try:
        top, blocks = cell_counts(pathlib.Path(args.top), "aeq_top")
        tile, _ = cell_counts(pathlib.Path(args.tile), "aeq_tile")
        tiles = blocks.get("aeq_tile", 0)
        if tiles == 0:
            raise ValueError(f"no aeq_tile instance in {args.top}")
        for name, counts in (("aeq_tile", tile), ("aeq_top", top)):
            total = sum(counts.values())
            share = 100.0 * counts["SL"] / total
            verdict(share <= args.slvt_max, f"slvt_share_{name}",
                    f"{share:.1f}% of {total} cells, at most {args.slvt_max:g}%")
        whole = {key: top[key] + tiles * tile[key] for key in top}
        total = sum(whole.values())
        share = 100.0 * whole["SL"] / total
        verdict(share <= args.slvt_max, "slvt_share_block",
                f"{share:.1f}% of {total} cells (top and {tiles} tiles), at most {args.slvt_max:g}%")
    except (OSError, ValueError) as error:
        verdict(False, "slvt_share", f"cannot be read: {error}")

    # clocks across the hierarchy
    # Skew of each clock over all its registers, the tiles' included, and
    # the mean of axi_clk's registers against the mean of the top's clk
    # registers. The tiles' means against the top's are reported alone.
    for report in args.flat:
        path = pathlib.Path(report)
        try:
            text = path.read_text()
        except OSError as error:
            verdict(False, f"clocks {path.name}", f"cannot be read: {error}")
            continue
        skews = re.findall(r"^skew\s+(\S+)\s+([-\d.]+)\s+ps\b(.*)$", text, re.M)
        means = {(clock, group): float(mean) for clock, group, mean in re.findall(
            r"^(\S+)\s+(top|u_tile_\d+)\s+\d+\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s*$", text, re.M)}
        if not any(clock == "clk" for clock, _, _ in skews) or ("clk", "top") not in means:
            verdict(False, f"clocks {path.stem}", "no skew line or register table of clk")
            continue
        for clock, value, rest in skews:
            verdict(float(value) <= args.skew_max, f"skew {clock} {path.stem}",
                    f"{float(value):.1f} ps{rest}, at most {args.skew_max:g} ps")
        top = means[("clk", "top")]
        if ("axi_clk", "top") not in means:
            verdict(False, f"axi_clk {path.stem}", "no register table of axi_clk")
        else:
            offset = means[("axi_clk", "top")] - top
            verdict(abs(offset) <= args.clock_offset_max, f"axi_clk {path.stem}",
                    f"mean {offset:+.1f} ps from the mean of clk at the top, at most "
                    f"{args.clock_offset_max:g} ps either way")
        tiles = [mean - top for (clock, group), mean in means.items()
                 if clock == "clk" and group != "top"]
        if tiles:
            print(f"info  tiles {path.stem:<16} means {min(tiles):+.1f} to {max(tiles):+.1f} ps "
                  f"from the mean of clk at the top")

    print(f"targets: {'PASS' if not failed else 'FAIL'} ({failed} missed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
