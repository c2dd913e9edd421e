#!/usr/bin/env python3
"""Writes the vectors of every node of one chain for the chain testbench."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / 'model'))
import aeq_model as model  # noqa: E402
import make_cases as cases  # noqa: E402


def head_delay(nodes, phy_cycles):
    """Cycles from a reduce_out beat of the head to its total on the head's return_in."""
    if nodes < 2:
        return 0
    hops = 2 * (nodes - 1)
    return cases.PASS_THROUGH_CYCLES * (hops - 1) + phy_cycles * hops


def write_chain(nodes, depth, bundles, symbols, seed, phy_cycles, lanes, out):
    burst = model.Burst(lanes, depth, bundles, symbols)
    scenario = model.make_scenario(burst, nodes, seed)
    scenario = model.with_samples(scenario, burst, model.Tally())
    chain = model.run_chain(burst, scenario.estimates, scenario.samples)
    symbols_words = model.symbol_words(chain.iterates[-1])
    delay = head_delay(nodes, phy_cycles)

    out.mkdir(parents=True, exist_ok=True)
    for node in range(nodes):
        case = cases.Case(f'node{node}', nodes, node, depth, bundles, symbols, seed, False)
        samples = model.sample_words(scenario.samples[node])
        estimates = model.estimate_words(scenario.estimates[node])
        links = model.node_links(chain, node)

        folder = out / case.name
        folder.mkdir(exist_ok=True)
        params = [lanes, cases.ROLES[cases.role(case)], depth, bundles, symbols,
                  nodes, node, len(samples), len(estimates),
                  len(links['reduce']), len(symbols_words), delay, seed]
        cases.write_words(folder / 'params.hex', params, 8)
        cases.write_words(folder / 'samples.hex', cases.flagged(samples, 96), 25)
        cases.write_words(folder / 'estimates.hex', estimates, 24)
        for name in ('reduce', 'totals'):
            cases.write_words(folder / f'{name}.hex', cases.flagged(links[name], 120), 31)
        cases.write_words(folder / 'symbols.hex', cases.flagged(symbols_words, 96), 25)

    print(f'{out.name}: {nodes} nodes, D {depth}, C {bundles}, {symbols} symbols, '
          f'{len(links["reduce"])} link beats, {phy_cycles} PHY cycles a hop, '
          f'chain delay {delay} at the head')


def main():
    parser = argparse.ArgumentParser(description='Write the vectors of a whole chain.')
    parser.add_argument('--out', type=pathlib.Path, required=True,
                        help='folder that takes one folder a node (never tests/cases)')
    parser.add_argument('--nodes', type=int, default=2)
    parser.add_argument('--depth', type=int, default=3)
    parser.add_argument('--bundles', type=int, default=2)
    parser.add_argument('--symbols', type=int, default=3)
    parser.add_argument('--phy', type=int, default=0, help='PHY cycles a hop each way')
    parser.add_argument('--seed', type=int, default=6606)
    args = parser.parse_args()

    out = args.out.resolve()
    if (ROOT / 'tests' / 'cases').resolve() in (out, *out.parents):
        raise SystemExit('the chain vectors do not go into tests/cases')
    if not 2 <= args.nodes <= 8:
        raise SystemExit('a chain has 2 to 8 nodes')

    lanes = cases.read_lanes(ROOT / 'rtl' / 'aeq_pkg.sv')
    write_chain(args.nodes, args.depth, args.bundles, args.symbols, args.seed, args.phy, lanes, out)


if __name__ == '__main__':
    main()
