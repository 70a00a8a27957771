#!/usr/bin/env python3
"""Capacitance and resistance of one net of a SPEF: the net's total capacitance, the sum of its resistors, and the
resistance from the driver to a named sink and to the farthest sink along the resistor graph. Reads the SPEF's
units and name map; fails on a unit it does not know, a missing net, driver or sink, or a sink the resistors do
not reach."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
from spef_leaf_resistance import resolve, sink_distances  # noqa: E402

RESISTANCE = {'OHM': 1.0, 'KOHM': 1e3, 'MOHM': 1e6}
CAPACITANCE = {'PF': 1e3, 'FF': 1.0, 'NF': 1e6}


class SpefError(Exception):
    pass


def unit(fields, table):
    if len(fields) != 3 or fields[2].upper() not in table:
        raise SpefError(f'unknown unit {" ".join(fields)}')
    return float(fields[1]) * table[fields[2].upper()]


def read_net(path, wanted):
    names = {}
    ohm = farad = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == '*R_UNIT':
                ohm = unit(fields, RESISTANCE)
            elif head == '*C_UNIT':
                farad = unit(fields, CAPACITANCE)
            elif head == '*NAME_MAP':
                section = 'names'
            elif section == 'names' and len(fields) == 2 and re.fullmatch(r'\*\d+', head):
                names[head] = fields[1]
            elif head == '*D_NET':
                if net is not None:
                    break
                section = None
                if names.get(fields[1], fields[1]) == wanted:
                    if ohm is None or farad is None:
                        raise SpefError('no *R_UNIT or *C_UNIT ahead of the nets')
                    net = {'cap': float(fields[2]) * farad, 'res': [], 'conn': []}
            elif net is None:
                continue
            elif head in ('*CONN', '*CAP', '*RES'):
                section = head
            elif head == '*END':
                break
            elif section == '*RES':
                if len(fields) != 4:
                    raise SpefError(f'bad resistor line: {line.strip()}')
                net['res'].append((fields[1], fields[2], float(fields[3]) * ohm))
            elif section == '*CONN' and head in ('*I', '*P'):
                net['conn'].append((fields[1], fields[2]))
    if net is None:
        raise SpefError(f'no net {wanted}')
    return names, net


def plain(name):
    return name.replace('\\', '')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--net', required=True)
    parser.add_argument('--sink', required=True, help='instance:pin, without SPEF escapes')
    parser.add_argument('--label', default='')
    args = parser.parse_args()
    try:
        names, net = read_net(args.spef, args.net)
    except (OSError, SpefError) as error:
        sys.exit(f'FAIL leaf_spef: {args.spef}: {error}')

    try:
        sinks, distance = sink_distances(args.net, net)
    except ValueError as error:
        sys.exit(f'FAIL leaf_spef: {error}')
    by_name = {plain(resolve(names, pin)): pin for pin in sinks}
    if plain(args.sink) not in by_name:
        sys.exit(f'FAIL leaf_spef: {args.sink} is not a sink of {args.net}')
    far_ohm, far_pin = max((distance[pin], pin) for pin in sinks)
    print(f'SPEF {args.label} net {args.net} sinks {len(sinks)} cap_ff {net["cap"]:.3f} '
          f'resistors {len(net["res"])} total_ohm {sum(ohm for _, _, ohm in net["res"]):.0f} '
          f'sink_ohm {distance[by_name[plain(args.sink)]]:.0f} far_ohm {far_ohm:.0f} '
          f'far {plain(resolve(names, far_pin))}')


if __name__ == '__main__':
    main()
