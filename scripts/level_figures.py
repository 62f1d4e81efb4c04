#!/usr/bin/env python3
"""SLVT share, core utilisation and channels of a placed or routed level, from its DEF."""

import argparse
import copy
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

MAX_SLVT_PCT = 35.0
TARGET_UTILISATION_PCT = {"grid_engine": 52.0}
# Range that the routed partition must meet, around the target
ROUTED_UTILISATION_PCT = {"grid_engine": (50.0, 54.0)}
HARD = {"grid_engine": ("fakeregfile_128x64",), "pme_mesh": ("fakeram7_256x256", "grid_engine")}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ROW_HEIGHT = 0.27


def figures(level, layout, sizes, routed=None):
    """Figures of one layout, and the rules they break."""
    results, failures, notes = [], [], []
    components = layout["components"].values()
    standard = [c for c in components if re.search(r"_ASAP7_75t_(R|L|SL)$", c["master"])]
    logic = [c for c in standard if not c["master"].startswith(PHYSICAL)]
    slvt = [c for c in logic if c["master"].endswith("_SL")]
    if not logic:
        failures.append("no standard cells in the layout")
        return results, failures, notes
    share = 100.0 * len(slvt) / len(logic)
    results += [("standard_cells", len(logic)), ("slvt_cells", len(slvt)), ("slvt_share_pct", round(share, 2))]
    if share > MAX_SLVT_PCT:
        failures.append(f"SLVT share {share:.2f}% over {MAX_SLVT_PCT}%")

    # Cells, taps and macros over the core, which the rows span
    missing = sorted({c["master"] for c in components if c["master"] not in sizes})
    if missing:
        failures.append(f"no LEF size for {', '.join(missing[:5])}")
        return results, failures, notes
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components
               if not c["master"].startswith(("FILLER", "DECAP")))
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilisation = 100.0 * used / core_area
    results += [("core_area_um2", round(core_area, 1)), ("core_utilisation_pct", round(utilisation, 2))]
    target = TARGET_UTILISATION_PCT.get(level)
    if target:
        results.append(("core_utilisation_target_pct", target))
        notes.append(f"core utilisation {utilisation:.1f}% against the {target:.0f}% target after routing")

    # The range binds once the layout is routed, which is when fill is in
    if routed is None:
        routed = any(c["master"].startswith("FILLER") for c in components)
    if routed and level in ROUTED_UTILISATION_PCT:
        low, high = ROUTED_UTILISATION_PCT[level]
        if not low <= utilisation <= high:
            failures.append(f"core utilisation {utilisation:.1f}% outside {low:.0f} to {high:.0f}% after routing")

    # Channels between side-by-side hard instances of the top, and the spine between the rows
    if level == "pme_mesh":
        limit = check_floorplan.TARGETS[level]["max_channel_um"]
        boxes = [(name, check_floorplan.box_of(c, sizes[c["master"]])) for name, c in layout["components"].items()
                 if c["master"] in HARD[level] and "x" in c]
        channels = check_floorplan.gaps(boxes, "east")
        if not channels:
            failures.append("no channel found between the hard instances")
        for west, east, gap in channels:
            results.append((f"channel_um[{west}:{east}]", round(gap, 3)))
            # The limit holds between partition instances; the SRAMs' read
            # channel is sized for their pins in the floorplan.
            if not (west.startswith("u_engine") and east.startswith("u_engine")):
                continue
            if gap > limit + 0.001:
                failures.append(f"channel of {gap:.3f} um between {west} and {east}, over {limit} um")
        for south, north, gap in check_floorplan.gaps(boxes, "north"):
            results.append((f"spine_um[{south}:{north}]", round(gap, 3)))
    return results, failures, notes


def print_figures(results, failures, notes):
    for name, value in results:
        print(f"FIGURE {name} {value}")
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"FAIL, {len(failures)} failures")


def inject(level, layout, sizes):
    """SLVT raised to 40% of the logic cells, the partition's core taken 12% wider as if routed, and at the
    top one channel widened by 3 um: each must fail."""
    bad = copy.deepcopy(layout)
    logic = [c for c in bad["components"].values()
             if re.search(r"_ASAP7_75t_(R|L)$", c["master"]) and not c["master"].startswith(PHYSICAL)]
    total = sum(1 for c in bad["components"].values()
                if re.search(r"_ASAP7_75t_(R|L|SL)$", c["master"]) and not c["master"].startswith(PHYSICAL))
    slvt = total - len(logic)
    for component in logic[:max(0, int(0.40 * total) - slvt)]:
        candidate = re.sub(r"_(R|L)$", "_SL", component["master"])
        if candidate in sizes:
            component["master"] = candidate
    expected = ["SLVT share"]
    routed = None
    if level in ROUTED_UTILISATION_PCT:
        bad["rows"] = [(x, y, width * 1.12) + tuple(rest) for x, y, width, *rest in bad["rows"]]
        routed = True
        expected.append("core utilisation")
    if level == "pme_mesh":
        bad["components"]["u_engine1"]["x"] += 3.0
        bad["components"]["u_engine3"]["x"] += 3.0
        expected.append("between u_engine0 and u_engine1")
    results, failures, notes = figures(level, bad, sizes, routed)
    print_figures(results, failures, notes)
    caught = all(any(word in f for f in failures) for word in expected)
    print(f"inject: {'PASS, every injected fault failed' if caught else 'FAIL, an injected fault passed'}")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the level")
    parser.add_argument("--level", choices=sorted(HARD), help="default: the DEF's DESIGN")
    parser.add_argument("--inject", action="store_true", help="raise SLVT and widen a channel in a copy")
    args = parser.parse_args()

    path = Path(args.layout)
    if not path.is_file():
        print(f"level_figures: FAIL, {path} is missing")
        return 1
    try:
        design = re.search(r"^DESIGN\s+(\S+)\s*;", path.read_text(), re.M)
        level = args.level or (design.group(1) if design else None)
        if level not in HARD:
            print(f"level_figures: FAIL, level {level} unknown")
            return 1
        settings = check_floorplan.read_settings(level)
        layout = check_floorplan.read_def(path)
        lefs = [check_floorplan.KIT / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs += settings.get("MACRO_LEFS", "").split()
        sizes = check_floorplan.lef_sizes(lefs)
    except (OSError, AttributeError, ValueError) as error:
        print(f"level_figures: FAIL, {path} not read: {error}")
        return 1

    print(f"level_figures: {level}, {path}")
    if args.inject:
        return inject(level, layout, sizes)
    results, failures, notes = figures(level, layout, sizes)
    print_figures(results, failures, notes)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
