#!/usr/bin/env python3
"""One module of a netlist, less some of its outputs, with its input ports listed."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule\b", re.S | re.M)


def declaration(direction, port):
    return re.compile(r"^(\s*)" + direction + r"(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)


def part(text, module, drop):
    found = [m for m in MODULE.finditer(text) if m.group(1).lstrip("\\") == module]
    if not found:
        sys.exit(f"the netlist holds no module {module}")
    header, body = found[0].group(2), found[0].group(3)
    rest = "".join(m.group(0) + "\n" for m in MODULE.finditer(text) if m.group(1).lstrip("\\") != module)

    names = [name.strip() for name in header.split(",")]
    dropped = [port for port in drop if port in names]
    for port in dropped:
        if not declaration("output", port).search(body):
            sys.exit(f"{port} of {module} is not an output")
        # The port's nets stay as wires, so whatever drove them is still there.
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration("output", port).sub("", body)
        else:
            body = declaration("output", port).sub(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)

    kept = [name for name in names if name not in dropped]
    inputs = [name for name in kept if declaration("input", name).search(body)]
    netlist = f"module {module} (" + ",\n    ".join(kept) + ");" + body + "endmodule\n"
    return netlist, inputs, dropped, rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--rest", help="file for the netlist's other modules")
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist, inputs, dropped, rest = part(source.read(), args.module, args.drop_output)
    with open(args.output, "w") as target:
        target.write(netlist)
    if args.rest:
        with open(args.rest, "w") as target:
            target.write(rest)
    print("inputs: " + " ".join(inputs))
    print("dropped: " + " ".join(dropped))


if __name__ == "__main__":
    main()
