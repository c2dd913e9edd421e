#!/usr/bin/env python3
"""Writes a testbench case for the head of the longest chain, outside tests/cases/."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / 'model'))
import aeq_model as model  # noqa: E402
import make_cases as cases  # noqa: E402

MAX_NODES = 8
PHY_CYCLES = 4


def round_trip_delay(nodes, phy_cycles):
    """Cycles from a reduce_out beat of the head to its total on the head's return_in.

    The beat crosses 2 (nodes - 1) hops and passes 2 (nodes - 1) - 1 nodes
    (the middles both ways and the tail once), each within the pass-through bound.
    """
    hops = 2 * (nodes - 1)
    return cases.PASS_THROUGH_CYCLES * (hops - 1) + phy_cycles * hops


def write_case(case, lanes, delay, out):
    burst = model.Burst(lanes, case.depth, case.bundles, case.symbols)
    scenario = model.make_scenario(burst, case.nodes, case.seed)
    scenario = model.with_samples(scenario, burst, model.Tally())
    chain = model.run_chain(burst, scenario.estimates, scenario.samples)

    samples = model.sample_words(scenario.samples[case.node])
    estimates = model.estimate_words(scenario.estimates[case.node])
    links = model.node_links(chain, case.node)
    symbols = model.symbol_words(chain.iterates[-1])

    folder = out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    params = [lanes, cases.ROLES[cases.role(case)], case.depth, case.bundles, case.symbols,
              case.nodes, case.node, len(samples), len(estimates),
              len(links['reduce']), len(symbols), delay, case.seed]
    cases.write_words(folder / 'params.hex', params, 8)
    cases.write_words(folder / 'samples.hex', cases.flagged(samples, 96), 25)
    cases.write_words(folder / 'estimates.hex', estimates, 24)
    for name in ('upstream', 'reduce', 'totals'):
        cases.write_words(folder / f'{name}.hex', cases.flagged(links[name], 120), 31)
    cases.write_words(folder / 'symbols.hex', cases.flagged(symbols, 96), 25)
    print(f'{case.name}: {cases.role(case)} node {case.node} of {case.nodes}, D {case.depth}, '
          f'C {case.bundles}, {case.symbols} symbols, {len(links["reduce"])} link beats, '
          f'chain delay {delay}')


def main():
    parser = argparse.ArgumentParser(description='Write the round-trip case of the longest chain.')
    parser.add_argument('--out', type=pathlib.Path, required=True,
                        help='folder that takes the case folder (never tests/cases)')
    parser.add_argument('--name', default='head8_c2')
    parser.add_argument('--depth', type=int, default=2)
    parser.add_argument('--phy', type=int, default=PHY_CYCLES, help='PHY cycles a hop each way')
    parser.add_argument('--delay', type=int, help='chain delay in place of the computed one')
    args = parser.parse_args()

    out = args.out.resolve()
    if out == (ROOT / 'tests' / 'cases').resolve():
        raise SystemExit('the round-trip case does not go into tests/cases')

    lanes = cases.read_lanes(ROOT / 'rtl' / 'aeq_pkg.sv')
    case = cases.Case(args.name, MAX_NODES, 0, args.depth, 2, 3, 3303, False)
    delay = args.delay if args.delay is not None else round_trip_delay(MAX_NODES, args.phy)
    write_case(case, lanes, delay, out)


if __name__ == '__main__':
    main()
