#!/usr/bin/env python3
"""Resistance from the driver to each sink of the nets of a SPEF whose names match a pattern.

For every matched net it prints the total capacitance, the summed resistance of the net, and the smallest
resistance from the driver to the median and to the farthest sink along the net's resistor graph. It fails on
a missing file, on a pattern that matches no net, and on a net without a driver or with a sink that the
resistors do not reach.
"""
import argparse
import collections
import heapq
import re
import sys


def read_nets(path, pattern):
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == '*NAME_MAP':
                section = 'names'
                continue
            if section == 'names' and len(fields) == 2 and re.fullmatch(r'\*\d+', head):
                names[head] = fields[1]
                continue
            if head == '*D_NET':
                name = names.get(fields[1], fields[1])
                current = name if pattern.fullmatch(name) else None
                section = None
                if current:
                    nets[current] = {'cap': float(fields[2]), 'res': [], 'conn': []}
                continue
            if current is None:
                continue
            if head in ('*CONN', '*CAP', '*RES'):
                section = head
            elif head == '*END':
                current = None
                section = None
            elif section == '*RES' and len(fields) == 4:
                nets[current]['res'].append((fields[1], fields[2], float(fields[3])))
            elif section == '*CONN' and head in ('*I', '*P'):
                nets[current]['conn'].append((fields[1], fields[2]))
    return names, nets


def resolve(names, pin):
    if ':' not in pin:
        return names.get(pin, pin)
    inst, term = pin.rsplit(':', 1)
    return names.get(inst, inst) + ':' + term


# resistance from the driver to every node of one net
def sink_distances(name, net):
    graph = collections.defaultdict(list)
    for a, b, ohm in net['res']:
        graph[a].append((b, ohm))
        graph[b].append((a, ohm))
    drivers = [pin for pin, direction in net['conn'] if direction == 'O']
    sinks = [pin for pin, direction in net['conn'] if direction == 'I']
    if len(drivers) != 1 or not sinks:
        raise ValueError(f'{name} has {len(drivers)} drivers and {len(sinks)} sinks')
    distance = {drivers[0]: 0.0}
    queue = [(0.0, drivers[0])]
    while queue:
        ohm, node = heapq.heappop(queue)
        if ohm > distance[node]:
            continue
        for other, step in graph[node]:
            if ohm + step < distance.get(other, float('inf')):
                distance[other] = ohm + step
                heapq.heappush(queue, (ohm + step, other))
    missing = [pin for pin in sinks if pin not in distance]
    if missing:
        raise ValueError(f'{name}: {len(missing)} sinks not reached, {missing[0]}')
    return sinks, distance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--nets', required=True, help='regular expression of whole net names')
    args = parser.parse_args()
    try:
        names, nets = read_nets(args.spef, re.compile(args.nets))
    except OSError as error:
        sys.exit(f'FAIL spef_leaf_resistance: {error}')
    if not nets:
        sys.exit(f'FAIL spef_leaf_resistance: no net of {args.spef} matches {args.nets}')
    rows = []
    for name, net in nets.items():
        try:
            sinks, distance = sink_distances(name, net)
        except ValueError as error:
            sys.exit(f'FAIL spef_leaf_resistance: {error}')
        reach = sorted((distance[pin], pin) for pin in sinks)
        total = sum(ohm for _, _, ohm in net['res'])
        rows.append((reach[-1][0], name, net['cap'], total, reach[len(reach) // 2][0], resolve(names, reach[-1][1]),
                     len(sinks)))
    for far, name, cap, total, median, far_pin, count in sorted(rows, reverse=True):
        print(f'RES {name} sinks {count} cap_pf {cap:.5f} total_ohm {total:.0f} median_ohm {median:.0f} '
              f'far_ohm {far:.0f} far {far_pin}')
    print(f'RES nets {len(rows)}')


if __name__ == '__main__':
    main()
