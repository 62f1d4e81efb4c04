#!/usr/bin/env python3
"""Table of the ECO's clock figures, from eco/report.tcl before and after at each corner."""

import argparse
import sys
from pathlib import Path


def read(path):
    leaves, flops = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        fields = dict(zip(words[2::2], words[3::2]))
        if words[0] == "leaf":
            leaves[words[1]] = fields
        elif words[0] == "flop":
            flops[words[1]] = fields
        else:
            raise SystemExit(f"clock_figures: unparsed line in {path}: {line}")
    return leaves, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder with clock_{before,after}_{SS,FF}.txt")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()
    folder = Path(args.folder)
    lines = []
    worst_shift = 0.0
    for corner in args.corners:
        before, _ = read(folder / f"clock_before_{corner}.txt")
        after, flops = read(folder / f"clock_after_{corner}.txt")
        lines.append(f"corner {corner}: touched leaves, arrival at their existing flops (ps)")
        lines.append(f"  {'leaf':34} {'sinks':>5} {'mean before':>11} {'mean after':>10} {'shift':>6} "
                     f"{'max after':>9} {'reach um':>8}")
        for leaf in sorted(after):
            if leaf not in before:
                raise SystemExit(f"clock_figures: leaf {leaf} missing before the ECO")
            shift = float(after[leaf]["mean"]) - float(before[leaf]["mean"])
            worst_shift = max(worst_shift, abs(shift))
            lines.append(f"  {leaf:34} {after[leaf]['sinks']:>5} {float(before[leaf]['mean']):11.1f} "
                         f"{float(after[leaf]['mean']):10.1f} {shift:6.1f} {float(after[leaf]['max']):9.1f} "
                         f"{float(after[leaf]['reach_um']):8.1f}")
        lines.append(f"corner {corner}: new flops, wire from the leaf's driver against the leaf's own reach")
        longest = 0.0
        for name in sorted(flops):
            fields = flops[name]
            reach = float(after[fields["leaf"]]["reach_um"])
            wire = float(fields["wire_um"])
            longest = max(longest, wire - reach)
            lines.append(f"  {name:50} {fields['leaf']:34} wire {wire:5.1f} reach {reach:5.1f} "
                         f"arrival {float(fields['arrival']):6.1f}")
        lines.append(f"corner {corner}: longest new wire beyond its leaf's reach: {longest:.1f} um")
    lines.append(f"largest shift of a touched leaf's mean arrival: {worst_shift:.1f} ps")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
