#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE 1ps\)$")
INSTANCE = re.compile(r"^\(INSTANCE (\S+)$")
NET = re.compile(r"^\((\S+)((?: \([A-Z0-9]+ \d+\))+)\)$")
FIELD = re.compile(r"\(([A-Z0-9]+) (\d+)\)")


def fail(message):
    print(f"GATE_POWER_ACTIVITY FAIL {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_saif(path, scopes):
    """{scope: {net: (TC, T1)}} for the scopes asked for, and the duration in ps"""
    nets = {scope: {} for scope in scopes}
    stack = []
    in_net = False
    duration = None
    timescale = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if in_net:
                if text == ")":
                    in_net = False
                    continue
                match = NET.match(text)
                if not match:
                    fail(f"{path}:{number}: unparsed net line {text[:100]}")
                scope = tuple(stack)
                if scope not in nets:
                    continue
                fields = dict((key, int(value)) for key, value in FIELD.findall(match.group(2)))
                if "TC" not in fields or "T1" not in fields:
                    fail(f"{path}:{number}: no TC or T1 in {text[:100]}")
                if fields.get("TX", 0) or fields.get("TZ", 0):
                    fail(f"{path}:{number}: X or Z time in {text[:100]}")
                name = unescape(match.group(1))
                value = (fields["TC"], fields["T1"])
                # a vector seen from two declarations is listed twice, with the same counts
                if nets[scope].setdefault(name, value) != value:
                    fail(f"{path}:{number}: {name} listed twice with different counts")
                continue
            match = INSTANCE.match(text)
            if match:
                stack.append(unescape(match.group(1)))
                continue
            if text == "(NET":
                in_net = True
                continue
            if text == ")":
                if stack:
                    stack.pop()
                continue
            match = DURATION.match(text)
            if match:
                duration = int(match.group(1))
                continue
            if text.startswith("(TIMESCALE"):
                timescale = bool(TIMESCALE.match(text))
                if not timescale:
                    fail(f"{path}:{number}: timescale other than 1ps: {text}")
                continue
            if text.startswith("(SAIF") or text.startswith("(DIRECTION") or text.startswith("(PROGRAM_NAME") \
                    or text.startswith("(DIVIDER") or text.startswith("(VERSION") or text.startswith("(DESIGN") \
                    or text.startswith("(DATE") or text.startswith("(VENDOR"):
                continue
            fail(f"{path}:{number}: unparsed line {text[:100]}")
    if stack:
        fail(f"{path}: ends inside instance {'/'.join(stack)}")
    if duration is None or not timescale:
        fail(f"{path}: no DURATION or TIMESCALE")
    for scope, found in nets.items():
        if not found:
            fail(f"{path}: no nets under {'/'.join(scope)}")
    return nets, duration


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="SAIF from time 0 to the start of the window, or 'none'")
    parser.add_argument("--after", required=True, help="SAIF from time 0 to the end of the window")
    parser.add_argument("--design", required=True, help="instance path of the netlist's top in the SAIF")
    parser.add_argument("--scopes", required=True, help="'.' for the top and instance names below it")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--netlist", required=True, help="netlist simulated at the top scope")
    parser.add_argument("--scope-netlist", required=True, help="netlist simulated in the scopes below it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    digests = {}
    for path in (arguments.netlist, arguments.scope_netlist):
        try:
            with open(path, "rb") as stream:
                digests[path] = hashlib.sha256(stream.read()).hexdigest()
        except OSError as error:
            fail(f"cannot read {path}: {error}")

    design = tuple(arguments.design.strip("/").split("/"))
    labels = arguments.scopes.split()
    scopes = [design if label == "." else design + (label,) for label in labels]
    after, end = read_saif(arguments.after, scopes)
    if arguments.before == "none":
        before, start = {scope: {} for scope in scopes}, 0
    else:
        before, start = read_saif(arguments.before, scopes)
    if end <= start:
        fail(f"window from {start} to {end} ps is empty")
    window = end - start
    cycles = window / arguments.period_ps

    # the window holds two edges of the clock a cycle
    clock = after[design].get(arguments.clock)
    if clock is None:
        fail(f"no net {arguments.clock} under {arguments.design}")
    toggles = clock[0] - before[design].get(arguments.clock, (0, 0))[0]
    if abs(toggles - 2 * cycles) > 1:
        fail(f"{arguments.clock} toggled {toggles} times in {cycles:.1f} cycles")

    os.makedirs(arguments.out, exist_ok=True)
    for label, scope in zip(labels, scopes):
        if before[scope] and set(before[scope]) != set(after[scope]):
            fail(f"the two SAIF files list different nets under {'/'.join(scope)}")
        name = "top" if label == "." else label
        digest = digests[arguments.netlist if label == "." else arguments.scope_netlist]
        path = os.path.join(arguments.out, f"{name}.activity")
        with open(path, "w") as out:
            out.write(f"# window_ps {start} {end} period_ps {arguments.period_ps} cycles {cycles:.3f} "
                      f"scope {'/'.join(scope)} nets {len(after[scope])} netlist {digest}\n")
            for net in sorted(after[scope]):
                count, high = after[scope][net]
                if before[scope]:
                    count -= before[scope][net][0]
                    high -= before[scope][net][1]
                if count < 0 or high < 0 or high > window:
                    fail(f"{net}: {count} toggles and {high} ps high in a window of {window} ps")
                out.write(f"{net} {count} {high}\n")
        print(f"GATE_POWER_ACTIVITY {name} {len(after[scope])} nets, window {start} to {end} ps "
              f"({cycles:.1f} cycles), {path}")


if __name__ == "__main__":
    main()
