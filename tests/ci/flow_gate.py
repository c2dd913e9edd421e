#!/usr/bin/env python3
"""Hold each level's furthest flow stage to zero setup and hold slack, no
overflow, no router violations and no budget row over its share, unless
signoff/pending lists the item."""

import argparse
import pathlib
import sys

STAGES = ["8_finish", "7_eco", "6_route", "6_route_global", "5_cts", "summary"]
HOLD_FROM = {"8_finish", "7_eco", "6_route", "6_route_global", "5_cts"}


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                pass
    return figures


def read_pending(path):
    keys = {}
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(pathlib.Path(args.pending))
    passed = failed = 0
    for level in args.levels:
        reports = pathlib.Path(args.build) / level / "reports"
        stage = next((s for s in STAGES if (reports / f"{s}.txt").exists()), None)
        if stage is None:
            print(f"FAIL {level}: no stage report in {reports}")
            failed += 1
            continue
        figures = read_figures(reports / f"{stage}.txt")
        # the router's violations are counted where it last ran
        for routed in ("7_eco", "6_route"):
            if "drc" not in figures and (reports / f"{routed}.txt").exists():
                figures.setdefault("drc", read_figures(reports / f"{routed}.txt").get("drc"))
        figures = {name: value for name, value in figures.items() if value is not None}
        checks = [("setup_wns_ps", 0.0, "ge")]
        if stage in HOLD_FROM:
            checks.append(("hold_wns_ps", 0.0, "ge"))
        if "overflow" in figures or stage.startswith("6_route"):
            checks.append(("overflow", 0.0, "le"))
        if stage in {"6_route", "7_eco", "8_finish"}:
            checks.append(("drc", 0.0, "le"))
        if "rows_over" in figures:
            checks.append(("rows_over", 0.0, "le"))
        for name, bound, sense in checks:
            key = f"flow_{level}_{name}"
            if name not in figures:
                print(f"FAIL {key}: {stage} reports no {name}")
                failed += 1
                continue
            value = figures[name]
            good = value >= bound if sense == "ge" else value <= bound
            if good:
                print(f"PASS {key} = {value:g} at {stage}")
                passed += 1
            elif key in pending:
                print(f"PEND {key} = {value:g} at {stage}: {pending[key]}")
                passed += 1
            else:
                print(f"FAIL {key} = {value:g} at {stage}, not listed in {args.pending}")
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
