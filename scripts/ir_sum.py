#!/usr/bin/env python3
"""Static IR drop of pme_mesh and grid_engine added per rail, against the chip's 2%."""

import argparse
import json
import math
import os
import re
import sys
import tempfile

RAILS = ("VDD", "VSS")
LIMIT_PCT = 2.0
LEVELS = ("grid_engine", "pme_mesh")


class ReportError(Exception):
    pass


def first_number(pattern, text):
    match = re.search(pattern, text)
    return float(match.group(1)) if match else None


def read_level(folder, level):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: cannot read ({error})")

    if report.get("top") != level:
        raise ReportError(f"{path}: top is {report.get('top')!r}, expected {level}")
    if report.get("early"):
        raise ReportError(f"{path}: an --early run has no IR drop")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise ReportError(f"{path}: no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    # An open check measured its drop too; a pending row only covers the miss
    if ir.get("status") not in ("pass", "fail", "open"):
        raise ReportError(f"{path}: ir check has status {ir.get('status')!r}, so no drop was measured")

    # One item per supply net, whose text starts with the drop in percent
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        rail = next((rail for rail in RAILS if rail in re.split(r"[/:]", name)), None)
        if rail is None:
            continue
        text = item.get("text", "")
        percent = first_number(r"(-?\d+(?:\.\d+)?(?:[eE]-?\d+)?)\s*%", text)
        if percent is None or not math.isfinite(percent) or percent < 0:
            raise ReportError(f"{path}: cannot parse the drop of {rail} from {text!r}")
        millivolts = first_number(r"(\d+(?:\.\d+)?)\s*mV", text)
        if rail in drops:
            raise ReportError(f"{path}: two ir items for {rail}")
        drops[rail] = (percent, millivolts)
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ReportError(f"{path}: no ir item for {', '.join(missing)}")

    # The check's own worst figure must be the worst rail read here.
    figures = dict(report.get("figures", {}))
    figures.update(ir.get("figures", {}))
    worst = figures.get("ir_drop_pct")
    if isinstance(worst, dict):
        worst = worst.get("value")
    if worst is None:
        raise ReportError(f"{path}: no ir_drop_pct figure")
    if abs(max(percent for percent, _ in drops.values()) - float(worst)) > 0.01:
        raise ReportError(f"{path}: worst rail {max(p for p, _ in drops.values())} % disagrees with ir_drop_pct {worst}")
    return drops


def judge(folders):
    drops = {level: read_level(folders[level], level) for level in LEVELS}
    failed = False
    print(f"{'rail':6} {'grid_engine %':>14} {'pme_mesh %':>11} {'sum %':>7} {'limit %':>8}")
    for rail in RAILS:
        total = sum(drops[level][rail][0] for level in LEVELS)
        verdict = "ok" if total <= LIMIT_PCT else "FAIL"
        failed |= total > LIMIT_PCT
        print(f"{rail:6} {drops['grid_engine'][rail][0]:14.3f} {drops['pme_mesh'][rail][0]:11.3f} "
              f"{total:7.3f} {LIMIT_PCT:8.2f} {verdict}")
        print(f"FIGURE ir_drop_sum_{rail}_pct {total:.3f}")
        volts = [drops[level][rail][1] for level in LEVELS]
        if None not in volts:
            print(f"FIGURE ir_drop_sum_{rail}_mv {sum(volts):.2f}")
    return not failed


# Self-test on made-up reports

def write_report(folder, level, items, worst, status="pass", **changes):
    os.makedirs(folder, exist_ok=True)
    report = {"name": level, "top": level, "verdict": "PASS", "early": None,
              "figures": {"ir_drop_pct": worst},
              "checks": {"ir": {"status": status, "figures": {"ir_drop_pct": {"value": worst}},
                                "items": [{"name": name, "status": "pass", "text": text}
                                          for name, text in items], "notes": []}}}
    report.update(changes)
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle)


def self_test():
    good_block = [("VDD", "0.42 % of the supply (2.9 mV), at most 0.5 %"), ("VSS", "0.38 % (2.7 mV)")]
    good_top = [("VDD", "1.31 % (9.2 mV)"), ("VSS", "1.12 % (7.8 mV)")]
    cases = [
        ("within limit", good_block, 0.42, good_top, 1.31, {}, True),
        ("VDD over 2 %", good_block, 0.42, [("VDD", "1.71 %"), ("VSS", "1.1 %")], 1.71, {}, False),
        ("VSS missing", good_block, 0.42, [("VDD", "1.31 %")], 1.31, {}, False),
        ("unparsed text", good_block, 0.42, [("VDD", "1.31 %"), ("VSS", "drop unknown")], 1.31, {}, False),
        ("figure disagrees", good_block, 0.9, good_top, 1.31, {}, False),
        ("ir not run", good_block, 0.42, good_top, 1.31, {"checks": {}}, False),
        ("top open within sum", good_block, 0.42, good_top, 1.31, {"status": "open"}, True),
        ("top open over sum", good_block, 0.42, [("VDD", "9.17 %"), ("VSS", "7.49 %")], 9.17,
         {"status": "open"}, False),
    ]
    passed = True
    with tempfile.TemporaryDirectory() as root:
        for index, (name, block, block_worst, top, top_worst, changes, expected) in enumerate(cases):
            folders = {"grid_engine": os.path.join(root, str(index), "grid_engine"),
                       "pme_mesh": os.path.join(root, str(index), "pme_mesh")}
            write_report(folders["grid_engine"], "grid_engine", block, block_worst)
            write_report(folders["pme_mesh"], "pme_mesh", top, top_worst, **changes)
            print(f"-- {name}")
            try:
                result = judge(folders)
            except ReportError as error:
                print(f"ERROR: {error}")
                result = False
            ok = result == expected
            passed &= ok
            print(f"-- {name}: {'pass' if result else 'fail'}, expected {'pass' if expected else 'fail'}"
                  f"{'' if ok else '  WRONG'}")
    print("IR SUM SELF-TEST " + ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid-engine", help="folder of the partition's whole signoff run (holds report.json)")
    parser.add_argument("--top", help="folder of pme_mesh's whole signoff run")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test() else 1
    if not args.grid_engine or not args.top:
        parser.error("give --grid-engine and --top, or --self-test")
    try:
        ok = judge({"grid_engine": args.grid_engine, "pme_mesh": args.top})
    except ReportError as error:
        print(f"ERROR: {error}")
        print("IR SUM FAIL")
        return 2
    print("IR SUM " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
