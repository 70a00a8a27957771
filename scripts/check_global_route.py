#!/usr/bin/env python3
"""Holds a globally routed stage to the bar for starting detailed routing, from the flow's metrics file."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("metrics", help="the global route stage's JSON metrics")
    parser.add_argument("--setup-floor", type=float, required=True, help="least worst setup slack in ps")
    parser.add_argument("--hold-floor", type=float, required=True, help="least worst hold slack in ps")
    options = parser.parse_args()

    try:
        with open(options.metrics) as stream:
            metrics = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"FAIL check_global_route: {error}")
        return 1

    failures = []
    bars = (("globalroute__timing__setup__ws", options.setup_floor, "setup"),
            ("globalroute__timing__hold__ws", options.hold_floor, "hold"))
    for key, floor, name in bars:
        if key not in metrics:
            print(f"FAIL check_global_route: {options.metrics} has no {key}")
            return 1
        if float(metrics[key]) < floor:
            failures.append(f"{name} worst slack {float(metrics[key]):.1f} ps, at least {floor:g} ps")
    for key in ("globalroute__design__violations", "globalroute__flow__errors__count"):
        if int(metrics.get(key, 1)) != 0:
            failures.append(f"{key} is {metrics.get(key, 'missing')}")

    for failure in failures:
        print(f"FAIL global route: {failure}")
    if failures:
        return 1
    print(f"check_global_route: setup {float(metrics[bars[0][0]]):.1f} ps, hold {float(metrics[bars[1][0]]):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
