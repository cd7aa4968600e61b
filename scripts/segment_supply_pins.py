#!/usr/bin/env python3
"""Split a block's horizontal supply pin shapes into segments, one for each strap pair of the level above."""

import argparse
import re
import sys


def boundaries(x_low, x_high, first, pitch, shortest):
    """Cut points inside (x_low, x_high), none leaving a piece shorter than shortest."""
    cuts = []
    k = 0
    while first + k * pitch < x_high:
        cut = first + k * pitch
        k += 1
        if cut - x_low < shortest or x_high - cut < shortest:
            continue
        cuts.append(round(cut, 3))
    return cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--layer", default="M6", help="layer of the supply pins")
    parser.add_argument("--nets", default="VDD,VSS", help="supply pins to split")
    parser.add_argument("--first", type=float, required=True, help="first cut, um from the block's origin")
    parser.add_argument("--pitch", type=float, required=True, help="distance between cuts, um")
    parser.add_argument("--shortest", type=float, default=2.0, help="shortest piece, um")
    args = parser.parse_args()

    nets = set(args.nets.split(","))
    pin = None
    layer = None
    shapes = 0
    pieces = 0
    out = []
    with open(args.lef_in) as handle:
        for line in handle:
            start = re.match(r"\s*PIN\s+(\S+)", line)
            if start:
                pin = start.group(1)
            elif re.match(r"\s*END\s+(\S+)", line) and pin and line.split()[1] == pin:
                pin = None
            layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if pin in nets and layer == args.layer and rect:
                indent = rect.group(1)
                x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
                if x1 - x0 <= y1 - y0:
                    sys.exit(f"{args.lef_in}: {pin} shape {x0} {y0} {x1} {y1} is not horizontal")
                edges = [x0] + boundaries(x0, x1, args.first, args.pitch, args.shortest) + [x1]
                for left, right in zip(edges, edges[1:]):
                    out.append(f"{indent}RECT  {left:g} {y0:g} {right:g} {y1:g} ;\n")
                shapes += 1
                pieces += len(edges) - 1
                continue
            out.append(line)
    if shapes == 0:
        sys.exit(f"{args.lef_in}: no {args.layer} shape of {args.nets}")
    with open(args.lef_out, "w") as handle:
        handle.writelines(out)
    print(f"segment_supply_pins: {shapes} shapes of {args.nets} on {args.layer} written as {pieces} segments")


if __name__ == "__main__":
    main()
