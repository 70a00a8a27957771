#!/usr/bin/env python3
"""Half-perimeter wire by net class of several dump_nets.tcl files side by side."""

import argparse
import collections
import sys

from wire_classes import CLASSES, Design, WireError, table
from wire_detail import root_kind, roots

ROOTS = ["clock port", "registers, u_derot_coef", "registers, other units", "logic", "tie cells", "tile and SRAM outputs",
         "input ports", "none"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+", metavar="LABEL=FILE")
    parser.add_argument("--title", default="half-perimeter wire by class, um")
    options = parser.parse_args()
    totals, counts, cells, by_root = {}, {}, {}, {}
    for given in options.dumps:
        label, path = given.split("=", 1)
        design = Design(path)
        classes, _ = design.classify()
        totals[label], counts[label] = collections.Counter(), collections.Counter()
        for kind, _, _, length in classes.values():
            totals[label][kind] += length / design.units
            counts[label][kind] += 1
        cells[label] = len(design.placed)
        by_root[label] = collections.Counter()
        for name, driver in roots(design).items():
            by_root[label][root_kind(design, driver)] += classes[name][3] / design.units
    labels = list(totals)
    rows = [[kind] + [f"{totals[label][kind]:,.0f}" for label in labels] for kind in CLASSES if any(counts[label][kind] for label in labels)]
    rows.append(["total"] + [f"{sum(totals[label].values()):,.0f}" for label in labels])
    rows.append(["placed cells"] + [f"{cells[label]:,}" for label in labels])
    table(options.title, ["class"] + labels, rows, sys.stdout)
    rows = [[kind] + [f"{by_root[label][kind]:,.0f}" for label in labels] for kind in ROOTS if any(by_root[label][kind] for label in labels)]
    rows.append(["total"] + [f"{sum(by_root[label].values()):,.0f}" for label in labels])
    table(options.title.replace("by class", "by the root behind buffers and inverters"),
          ["root"] + labels, rows, sys.stdout)


if __name__ == "__main__":
    try:
        main()
    except WireError as error:
        print(f"FAIL hpwl_classes: {error}")
        sys.exit(1)
