#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import copy
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Floorplan targets of each level
TARGETS = {
    "grid_engine": {
        "aspect": (1.5, 0.1),
        "placed_utilisation_pct": 54.0 / 1.042,
        "pin_sides": {"*": "south"},
        "pin_layers": {"*": "M5"},
        "clock_pin_centred": "clk",
        "macros": {"fakeregfile_128x64": {"count": 4, "orients": {"N": 2, "FN": 2}, "flush": "north"}},
        "min_row_um": 14.0,
        "halo_um": 1.0,
        "chains": {"clk": 4},
        "top_layer": "M6",
        "supply_pin_layer": "M6",
    },
    "pme_mesh": {
        "aspect": (4.0 / 3.0, 0.2),
        "placed_row_utilisation_pct": 50.0,
        "pin_sides": {"atom_in_*": "west", "result_*": "west", "grid_*": "east",
                      "apb_*": "south", "scan_*": "south", "clk": "south", "rst_n": "south"},
        "pin_layers": {"atom_in_*": "M4", "result_*": "M4", "grid_*": "M4", "*": "M5"},
        "clock_pin_centred": None,
        "macros": {"fakeram7_256x256": {"count": 2, "orients": {"FN": 1, "S": 1}, "flush": "west"},
                   "grid_engine": {"count": 4, "orients": {"N": 2, "FS": 2}, "flush": None}},
        "max_channel_um": 12.0,
        "halo_um": 1.0,
        "chains": {"clk": 3, "apb_clk": 1},
        "top_layer": "M7",
        "supply_pin_layer": None,
    },
}


def read_settings(level):
    """KEY := value lines of the level's make settings."""
    settings = {}
    for line in Path(f"flow/{level}.mk").read_text().splitlines():
        match = re.match(r"^([A-Z_]+)\s*:=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).replace("$(KIT)", str(KIT)).strip()
    return settings


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    layout = {"components": {}, "pins": {}, "rows": [], "nets": {}}
    layout["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = layout["units"]
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, _, step, _ = match.groups()
        layout["rows"].append((float(x) / scale, float(y) / scale, int(count) * float(step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"][name.replace("\\", "")] = {
                "master": master, "status": status, "x": float(x) / scale, "y": float(y) / scale, "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                layout["components"][match.group(1).replace("\\", "")] = {"master": match.group(2), "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        layer = re.search(r"LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        layout["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(1)) / scale if placed else None,
            "y": float(placed.group(2)) / scale if placed else None,
            "use": use.group(1) if use else "SIGNAL"}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        body = entry.split("+ ROUTED")[0]
        layout["nets"][match.group(1).replace("\\", "")] = [
            (a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return layout


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def rule_for(name, table):
    for pattern, value in table.items():
        if pattern != "*" and re.fullmatch(pattern.replace("*", ".*"), name):
            return value
    return table.get("*")


OUTPUT = "scan output"


def trace_chains(layout):
    """Each chain from scan_in to scan_out, through buffers, as a list of flops."""
    components = layout["components"]
    pin_net = {}
    members = {}
    for net, pins in layout["nets"].items():
        members[net] = pins
        for inst, pin in pins:
            pin_net[pin if inst == "PIN" else (inst, pin)] = net

    def next_stage(net, index):
        """The next flop's SI, or the scan output, behind net and any buffers on it."""
        queue, seen = [net], set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            pins = members.get(current, [])
            for inst, pin in pins:
                if pin == "SI" and components.get(inst, {}).get("master", "").startswith("SDFH"):
                    return inst
            if ("PIN", f"scan_out{index}") in pins:
                return OUTPUT
            for inst, pin in pins:
                if pin == "A" and components.get(inst, {}).get("master", "").startswith(("BUF", "HB")):
                    following = pin_net.get((inst, "Y"))
                    if following:
                        queue.append(following)
        return None

    chains = {}
    open_ends = []
    for port, net in pin_net.items():
        if not (isinstance(port, str) and port.startswith("scan_in")):
            continue
        index = port[port.index("["):] if "[" in port else ""
        flops = []
        seen = set()
        flop = next_stage(net, index)
        while flop and flop != OUTPUT and flop not in seen:
            seen.add(flop)
            flops.append(flop)
            flop = next_stage(pin_net.get((flop, "QN")), index)
        chains[port] = flops
        if flops and flop != OUTPUT:
            open_ends.append(port)
    return chains, open_ends


def box_of(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gaps(boxes, direction):
    """Each hard instance, the nearest one facing it to the east or north, and the gap in um."""
    found = []
    lower, upper = (0, 2) if direction == "east" else (1, 3)
    across = (1, 3) if direction == "east" else (0, 2)
    for name, box in boxes:
        nearest = None
        for other, facing in boxes:
            overlap = min(box[across[1]], facing[across[1]]) - max(box[across[0]], facing[across[0]])
            if other == name or overlap <= 0.01 or facing[lower] < box[upper] - 0.01:
                continue
            gap = facing[lower] - box[upper]
            if nearest is None or gap < nearest[2]:
                nearest = (name, other, gap)
        if nearest:
            found.append(nearest)
    return found


def check(level, layout, settings, targets):
    failures = []
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0

    # Outline
    aspect, tolerance = targets["aspect"]
    if abs(width / height - aspect) > tolerance:
        failures.append(f"aspect {width / height:.2f}, target {aspect:.2f}")

    # Utilisation of cells, taps and macros over the core rows
    lefs = [KIT / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += settings.get("MACRO_LEFS", "").split()
    lefs += [f"build/{block}/{block}.lef" for block in settings.get("HARD_BLOCKS", "").split()]
    sizes = lef_sizes(lefs)
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout["components"].values()
               if c["master"] in sizes and not c["master"].startswith(("FILLER", "DECAP")))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout["components"].values()
                     if c["master"] in targets["macros"])
    row_area = sum(row[2] for row in layout["rows"]) * 0.27
    utilisation = 100.0 * used / (row_area + macro_area)
    row_utilisation = 100.0 * (used - macro_area) / row_area
    if utilisation > targets.get("placed_utilisation_pct", 100.0):
        failures.append(f"utilisation {utilisation:.1f}% over {targets['placed_utilisation_pct']:.1f}%")
    if row_utilisation > targets.get("placed_row_utilisation_pct", 100.0):
        failures.append(f"row utilisation {row_utilisation:.1f}% over {targets['placed_row_utilisation_pct']:.1f}%")

    # Pins: sides and layers
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if targets["supply_pin_layer"] and pin["layer"] != targets["supply_pin_layer"]:
                failures.append(f"supply pin {name} on {pin['layer']}")
            continue
        if pin["x"] is None:
            failures.append(f"pin {name} unplaced")
            continue
        side = rule_for(name, targets["pin_sides"])
        if side and edge_of(pin, layout["die"]) != side:
            failures.append(f"pin {name} on the {edge_of(pin, layout['die'])} edge, not {side}")
        layer = rule_for(name, targets["pin_layers"])
        if layer and pin["layer"] != layer:
            failures.append(f"pin {name} on {pin['layer']}, not {layer}")
    clock = targets["clock_pin_centred"]
    if clock and abs(layout["pins"][clock]["x"] - (x0 + x1) / 2) > 1.0:
        failures.append(f"clock pin {clock} {layout['pins'][clock]['x'] - (x0 + x1) / 2:.2f} um off the middle")

    # Macros: count, orientation, fixed, edge, keep-out
    boxes = []
    for master, rule in targets["macros"].items():
        found = {n: c for n, c in layout["components"].items() if c["master"] == master}
        if len(found) != rule["count"]:
            failures.append(f"{len(found)} {master}, expected {rule['count']}")
        orients = {}
        for name, component in found.items():
            orients[component.get("orient")] = orients.get(component.get("orient"), 0) + 1
            if component["status"] not in ("FIXED", "FIRM", "COVER"):
                failures.append(f"macro {name} is {component['status']}")
                continue
            if component["orient"] in ("E", "W", "FE", "FW"):
                failures.append(f"macro {name} turned ({component['orient']})")
            box = box_of(component, sizes[master])
            boxes.append((name, box))
            core_top = max(row[1] for row in layout["rows"]) + 0.27
            core_left = min(row[0] for row in layout["rows"])
            if rule["flush"] == "north" and core_top - box[3] > 0.05:
                failures.append(f"macro {name} {core_top - box[3]:.3f} um below the north core edge")
            if rule["flush"] == "west" and box[0] - core_left > 0.05:
                failures.append(f"macro {name} {box[0] - core_left:.3f} um off the west core edge")
        if orients != rule["orients"]:
            failures.append(f"{master} orientations {orients}, expected {rule['orients']}")

    halo = targets["halo_um"]
    for name, box in boxes:
        for row_x, row_y, row_width in layout["rows"]:
            if row_x < box[2] + halo - 0.01 and box[0] - halo + 0.01 < row_x + row_width \
                    and row_y < box[3] + halo - 0.01 and box[1] - halo + 0.01 < row_y + 0.27:
                failures.append(f"row at ({row_x:.2f}, {row_y:.2f}) inside the keep-out of {name}")
                break
    if "min_row_um" in targets:
        short = [row for row in layout["rows"] if row[2] < targets["min_row_um"]]
        if short:
            failures.append(f"{len(short)} rows under {targets['min_row_um']} um beside a macro")
    taps = {}
    for component in layout["components"].values():
        if component["master"].startswith("TAPCELL") and "y" in component:
            taps.setdefault(round(component["y"], 3), []).append(component["x"])
    untapped = [row for row in layout["rows"]
                if not any(row[0] - 0.01 <= x < row[0] + row[2] for x in taps.get(round(row[1], 3), []))]
    if untapped:
        failures.append(f"{len(untapped)} rows without a tap, the first at ({untapped[0][0]:.2f}, {untapped[0][1]:.2f})")

    # Channels between side-by-side partition instances. The SRAMs' read
    # channel to the engines is sized for their pins in the floorplan and only
    # reported; the gaps to the north cross the spine.
    if "max_channel_um" in targets:
        for west, east, gap in gaps(boxes, "east"):
            if not (west.startswith("u_engine") and east.startswith("u_engine")):
                print(f"note: {gap:.3f} um between {west} and {east}, not a partition channel")
            elif gap > targets["max_channel_um"] + 0.01:
                failures.append(f"channel of {gap:.3f} um between {west} and {east}")

    # Scan chains: count, balance, every scan flop once
    chains, open_ends = trace_chains(layout)
    for port in open_ends:
        failures.append(f"chain from {port} does not reach its scan output")
    scan_flops = {n for n, c in layout["components"].items() if c["master"].startswith("SDFH")}
    chained = [flop for flops in chains.values() for flop in flops]
    expected = sum(targets["chains"].values())
    lengths = {port: len(flops) for port, flops in chains.items() if flops}
    if len(lengths) != expected:
        failures.append(f"{len(lengths)} stitched chains, expected {expected}")
    if set(chained) != scan_flops or len(chained) != len(set(chained)):
        failures.append(f"{len(scan_flops)} scan flops, {len(set(chained))} on chains, {len(chained) - len(set(chained))} repeated")
    settings_chains = dict(re.findall(r"(\w+)\s*\{([\d\s]*)\}", settings.get("SCAN_CHAINS", "")))
    for clock, count in targets["chains"].items():
        ports = [f"scan_in[{index}]" for index in settings_chains.get(clock, "").split()]
        if len(ports) != count:
            failures.append(f"settings give {len(ports)} chains on {clock}, expected {count}")
        group = [lengths.get(port, 0) for port in ports]
        if group and max(group) - min(group) > 1:
            failures.append(f"{clock} chains unbalanced: {group}")

    # Routing layers of the flow
    if settings.get("TOP_ROUTING_LAYER") != targets["top_layer"]:
        failures.append(f"top routing layer {settings.get('TOP_ROUTING_LAYER')}, expected {targets['top_layer']}")

    summary = (f"{level}: die {width:.2f} x {height:.2f} um, utilisation {utilisation:.1f}% "
               f"({row_utilisation:.1f}% of the rows), "
               f"{len(layout['pins'])} pins, {len(boxes)} macros, chains {sorted(lengths.values())}")
    return failures, summary


def self_test(level, layout, settings, targets):
    """A pin on the wrong edge, a turned macro and, at the top, a widened channel each fail."""
    clean, _ = check(level, layout, settings, targets)
    for failure in clean:
        print(f"self-test, layout as given: {failure}")
    bad = copy.deepcopy(layout)
    name = next(n for n, p in bad["pins"].items() if p["use"] == "SIGNAL" and p["x"] is not None)
    bad["pins"][name]["y"] = bad["die"][3]
    macro = next(n for n, c in bad["components"].items() if c["master"] in targets["macros"])
    bad["components"][macro]["orient"] = "E"
    failures, _ = check(level, bad, settings, targets)
    new = [f for f in failures if f not in clean]
    caught = any(name in f for f in new) and any(macro in f and "turned" in f for f in new)
    if "max_channel_um" in targets:
        # Move the east engine of the north row 3 um further east.
        wide = copy.deepcopy(layout)
        wide["components"]["u_engine1"]["x"] += 3.0
        widened, _ = check(level, wide, settings, targets)
        new += [f for f in widened if f not in clean]
        caught = caught and any("channel" in f and "u_engine1" in f for f in widened if f not in clean)
    for failure in new:
        print(f"self-test, bad layout: {failure}")
    if caught:
        print(f"self-test passed: bad pin, turned macro{' and wide channel' if 'max_channel_um' in targets else ''} "
              f"rejected ({len(clean)} failures in the layout as given)")
        return 0
    print("self-test FAILED")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    settings = read_settings(args.level)
    layout = read_def(args.layout)
    targets = TARGETS[args.level]
    if args.self_test:
        return self_test(args.level, layout, settings, targets)
    failures, summary = check(args.level, layout, settings, targets)
    print(summary)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
