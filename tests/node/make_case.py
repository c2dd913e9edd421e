#!/usr/bin/env python3
"""Writes a testbench case of the node bench from the reference model, outside tests/cases/."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / 'model'))
import make_cases as cases  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description='Write one case for the node bench.')
    parser.add_argument('--out', type=pathlib.Path, required=True,
                        help='folder that takes the case folder (never tests/cases)')
    parser.add_argument('--name', required=True)
    parser.add_argument('--nodes', type=int, default=4)
    parser.add_argument('--node', type=int, default=0)
    parser.add_argument('--depth', type=int, default=2)
    parser.add_argument('--bundles', type=int, default=3)
    parser.add_argument('--symbols', type=int, default=1)
    parser.add_argument('--seed', type=int, default=6606)
    args = parser.parse_args()

    out = args.out.resolve()
    if out == (ROOT / 'tests' / 'cases').resolve():
        raise SystemExit('the node bench writes no case into tests/cases')

    lanes = cases.read_lanes(ROOT / 'rtl' / 'aeq_pkg.sv')
    case = cases.Case(args.name, args.nodes, args.node, args.depth, args.bundles, args.symbols,
                      args.seed, False)
    cases.write_case(case, lanes, out)


if __name__ == '__main__':
    main()
