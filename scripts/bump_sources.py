#!/usr/bin/env python3
"""Bump feed points of the top's supply nets for the IR-drop run, from the DEF's M9 straps."""

# One VDD and one VSS bump every 50 um in each direction, each with a 16 um
# pad over the M9 straps of its net.

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# Bump feed points: written by scripts/bump_sources.py from the top's DEF, do not edit"
END = "# End of bump feed points"
PITCH_UM = 50.0
PAD_UM = 16.0


def straps(def_path, layer):
    """{net: [(x_um, y_low_um, y_high_um, width_um)]} of the vertical stripes on one layer."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"bump_sources: no SPECIALNETS in {def_path}")
    found = {}
    for block in re.split(r"\n\s*- ", section.group(0))[1:]:
        net = block.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                found.setdefault(net, []).append(
                    (int(x0) / units, int(y0) / units, int(y1) / units, int(width) / units))
    return found


def feed_points(stripes):
    """Bumps one every PITCH_UM along the straps that lie on the PITCH_UM grid in x.

    Each bump's pad (PAD_UM square) joins every strap of its net beneath it,
    so it feeds the points along those straps that the pad covers, one a strap
    width apart."""
    stripes = sorted(stripes)
    chosen = [stripes[0]]
    for stripe in stripes[1:]:
        if stripe[0] - chosen[-1][0] >= PITCH_UM - 1.0:
            chosen.append(stripe)
    points = []
    half = PAD_UM / 2
    for x, low, high, _ in chosen:
        y = low + PITCH_UM / 2
        while y < high:
            for strap_x, strap_low, strap_high, width in stripes:
                if abs(strap_x - x) > half:
                    continue
                offset = -half + width / 2
                while offset <= half - width / 2 + 1e-6:
                    if strap_low + width / 2 <= y + offset <= strap_high - width / 2:
                        points.append((strap_x, round(y + offset, 3)))
                    offset += width
            y += PITCH_UM
    return points


def block_text(def_path):
    found = straps(def_path, "M9")
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        if net not in found:
            raise SystemExit(f"bump_sources: no M9 straps on {net}")
        points = feed_points(found[net])
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="the top's final DEF")
    parser.add_argument("config", help="signoff configuration whose [power] table takes the points")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is not up to date")
    args = parser.parse_args()

    config = Path(args.config).read_text()
    new = block_text(args.def_path)
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(config):
        raise SystemExit(f"bump_sources: no bump block in {args.config}")
    updated = pattern.sub(lambda match: new, config)
    if args.check:
        if updated != config:
            print(f"bump_sources: {args.config} is not up to date with {args.def_path}")
            return 1
        print("bump_sources: up to date")
        return 0
    Path(args.config).write_text(updated)
    count = new.count("M9")
    print(f"bump_sources: {count} points written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
