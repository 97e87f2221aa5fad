#!/usr/bin/env python3
"""Fail unless every reset copy of the synthesized netlist is its own flip-flop."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--expect", type=int, help="exact number of copies the design instantiates")
    args = parser.parse_args()

    try:
        module = json.load(open(args.netlist))["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_reset_copies: cannot read {args.top} from {args.netlist}: {error}", file=sys.stderr)
        return 1

    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell["type"], port)

    copies = {name: net["bits"] for name, net in module["netnames"].items() if "reset_copy" in net.get("attributes", {})}
    problems = []
    owner = {}
    for name, bits in sorted(copies.items()):
        if len(bits) != 1 or not isinstance(bits[0], int):
            problems.append(f"{name}: not a single driven bit ({bits})")
            continue
        driver = drivers.get(bits[0])
        if driver is None or driver[1] != "TRELLIS_FF" or driver[2] != "Q":
            problems.append(f"{name}: driven by {driver[1] + '.' + driver[2] if driver else 'nothing'}, not a flip-flop")
            continue
        if bits[0] in owner:
            problems.append(f"{name}: merged with {owner[bits[0]]} into {driver[0]}")
            continue
        owner[bits[0]] = name

    if not copies:
        problems.append("no reset copy found in the netlist")
    if args.expect is not None and len(copies) != args.expect:
        problems.append(f"{len(copies)} reset copies in the netlist, {args.expect} expected")

    for problem in problems:
        print("check_reset_copies: " + problem, file=sys.stderr)
    print(f"check_reset_copies: {len(owner)} separate copies of {len(copies)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
