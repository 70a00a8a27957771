#!/usr/bin/env python3
import argparse
import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def break_pin(text, cell, pin, which):
    instances = list(re.finditer(rf"^\s*({cell}) ({NAME})\s*\((.*?)\);", text, re.M | re.S))
    if not instances:
        sys.exit(f"scan_fault: no {cell} instance")
    instance = instances[len(instances) // 2] if which == "middle" else instances[0]
    body = instance.group(3)
    connection = re.search(rf"\.{pin}\(([^()]*)\)", body)
    if not connection:
        sys.exit(f"scan_fault: {instance.group(2)} has no {pin} connection")
    start = instance.start(3) + connection.start(1)
    end = instance.start(3) + connection.end(1)
    print(f"scan_fault: {instance.group(2)} pin {pin} moved from {connection.group(1).strip()} to 1'b0")
    return text[:start] + "1'b0" + text[end:]


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist with one scan fault")
    parser.add_argument("fault", choices=["scan-input-tied", "gate-clock-tied"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # the tied scan input opens a chain, which tracing must see; the tied clock gate stops its flip-flops, which
    # only the simulation can see
    if args.fault == "scan-input-tied":
        text = break_pin(text, r"SDFHx\d_ASAP7_75t_(?:R|L|SL)", "SI", "middle")
    else:
        text = break_pin(text, r"ICGx\d\w*_ASAP7_75t_(?:R|L|SL)", "CLK", "first")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
