#!/usr/bin/env python3
# Broken scan netlist writer

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(SDF\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--pin", choices=["SI", "SE"], default="SI",
                        help="SI: the scan input of one flop takes its own D net; SE: its scan enable is tied low")
    parser.add_argument("--index", type=int, default=100, help="which scan flop, in netlist order")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    flops = list(INSTANCE.finditer(text))
    if len(flops) <= arguments.index:
        sys.exit(f"break_chain.py: only {len(flops)} scan flops in {arguments.netlist}")
    flop = flops[arguments.index]
    body = flop.group(3)
    data = re.search(r"\.D\(([^()]*)\)", body).group(1)

    # Reconnect one pin of the chosen flop
    if arguments.pin == "SI":
        broken = re.sub(r"\.SI\([^()]*\)", f".SI({data})", body)
    else:
        broken = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", body)
    start, end = flop.span(3)
    with open(arguments.out, "w") as target:
        target.write(text[:start] + broken + text[end:])
    print(f"break_chain.py: {arguments.pin} of {flop.group(2)} reconnected in {arguments.out}")


if __name__ == "__main__":
    main()
