#!/usr/bin/env python3
import argparse
import math
import re
import sys

NETS = ("VDD", "VSS")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.find("\nSPECIALNETS")
    end = text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no SPECIALNETS section")
    straps = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        wire = r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for match in re.finditer(wire, block):
            width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps[net].append((int(x1) / units, min(int(y1), int(y2)) / units,
                                max(int(y1), int(y2)) / units, int(width) / units))
    for net in NETS:
        if not straps[net]:
            sys.exit(f"{path}: no vertical M9 straps on {net}")
    return die, straps


# Each rail has its own grid, and the VDD grid is offset by half a pitch in x and y, so the rails
# interleave. The pattern is centred on the die, with a VSS bump at the centre.
def bump_sites(die, pitch):
    x0, y0, x1, y1 = die
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    sites = {}
    for net, shift in (("VSS", 0.0), ("VDD", pitch / 2)):
        first_i = math.floor((x0 - centre_x - shift) / pitch)
        first_j = math.floor((y0 - centre_y - shift) / pitch)
        sites[net] = []
        for i in range(first_i, first_i + int((x1 - x0) / pitch) + 3):
            for j in range(first_j, first_j + int((y1 - y0) / pitch) + 3):
                x = centre_x + shift + i * pitch
                y = centre_y + shift + j * pitch
                if x0 <= x <= x1 and y0 <= y <= y1:
                    sites[net].append((round(x, 3), round(y, 3)))
    return sites


# A bump feeds the M9 straps of its net that run under its pad, so the sign-off model takes points
# along those straps within the pad's footprint.
def feed_points(site, pad, straps, die, step):
    x, y = site
    left, right = max(x - pad / 2, die[0]), min(x + pad / 2, die[2])
    bottom, top = max(y - pad / 2, die[1]), min(y + pad / 2, die[3])
    points = []
    for strap_x, strap_y0, strap_y1, _ in straps:
        if not left <= strap_x <= right:
            continue
        low, high = max(bottom, strap_y0), min(top, strap_y1)
        count = int((high - low) / step)
        for k in range(count + 1):
            points.append((strap_x, round(low + (high - low) * k / max(count, 1), 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Bump model of the block from its floorplan DEF")
    parser.add_argument("def_file")
    parser.add_argument("--toml", required=True, help="sign-off [power] table to write")
    parser.add_argument("--vsrc", help="folder for the drop analysis sources, NET.vsrc")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0, help="spacing of feed points along a strap")
    parser.add_argument("--volts", type=float, default=0.70)
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    sites = bump_sites(die, args.pitch)
    lines = [f"# Written by scripts/power_sources.py from the floorplan DEF ({args.pitch:g} um bump pitch, "
             f"{args.pad:g} um pads).", "[power]"]
    for net in NETS:
        points = []
        for site in sites[net]:
            found = feed_points(site, args.pad, straps[net], die, args.step)
            if not found:
                sys.exit(f"bump at {site} has no {net} strap under its pad")
            points.extend(found)
        body = ",\n  ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n  {body},\n]")
        print(f"{net}: {len(sites[net])} bumps, {len(points)} feed points")
    with open(args.toml, "w") as out:
        out.write("\n".join(lines) + "\n")

    if args.vsrc:
        for net in NETS:
            volts = args.volts if net == "VDD" else 0.0
            with open(f"{args.vsrc}/{net}.vsrc", "w") as out:
                for x, y in sites[net]:
                    out.write(f"{x:.3f}, {y:.3f}, {args.pad:.1f}, {volts:.3f}\n")


if __name__ == "__main__":
    main()
