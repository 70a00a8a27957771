#!/usr/bin/env python3
"""Copy the tile netlist with a chain of buffers between an output port and the buffer that drives it."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", required=True, help="output port bit, such as res_phase[1]")
    parser.add_argument("--buffers", type=int, default=60)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    driver = re.compile(r"\.Y\(" + re.escape(args.port) + r"\)\)")
    found = driver.findall(text)
    if len(found) != 1:
        sys.exit(f"flat_fault: {len(found)} drivers of {args.port} in {args.netlist}, expected exactly one")
    if text.count("endmodule") != 1:
        sys.exit(f"flat_fault: {args.netlist} does not hold exactly one module")

    nets = [f"flat_fault_{index}" for index in range(args.buffers)]
    text = driver.sub(f".Y({nets[0]}))", text)

    lines = [f" wire {net};" for net in nets]
    for index, net in enumerate(nets):
        load = nets[index + 1] if index + 1 < len(nets) else args.port
        lines.append(f" {args.cell} flat_fault_buffer_{index} (.A({net}),")
        lines.append(f"    .Y({load}));")
    text = text.replace("endmodule", "\n".join(lines) + "\nendmodule")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"flat_fault: {args.buffers} buffers before {args.port} in {args.out}")


if __name__ == "__main__":
    main()
