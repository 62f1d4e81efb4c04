#!/bin/bash
# Idle against full-load power of pme_mesh and of each level, from the workload run's windows
#
#   scripts/power_windows.sh --top build/pme_mesh/placed.v --block build/grid_engine/placed.v
#   scripts/power_windows.sh --top build/pme_mesh/final.v --block build/grid_engine/final.v \
#     --top-spef build/signoff/pme_mesh/parasitics/TT.spef --block-spef build/signoff/grid_engine/parasitics/TT.spef
#
# The bench runs on the RTL that the design file names (--design, design.json
# unless given; release 1.2's ECO gives its patched copy's), and the activity
# of its registers, clock gates, macro outputs and ports is carried onto the
# netlist by name.

set -u
cd "$(dirname "$0")/.."

top=""
block=""
top_spef=""
block_spef=""
out=build/sta/power
limit_pct=15
min_match_pct=95
reuse=0
reuse_power=0
inject=0
rebuild=0
jobs=4
figures=""
design=design.json

usage() {
  sed -n '2,9p' "$0" | sed 's/^# \{0,1\}//'
  echo "options: --top V --block V [--top-spef F --block-spef F] [--out DIR] [--rebuild] [--inject]"
  echo "         [--min-match PCT of registers with an RTL twin, default 95] [--reuse-activity]"
  echo "         [--reuse-power] [--jobs N for the bench build, default 4] [--figures FILE]"
  echo "         [--design FILE, default design.json]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --block) block=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --block-spef) block_spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --min-match) min_match_pct=$2; shift 2 ;;
    --rebuild) rebuild=1; shift ;;
    --reuse-activity) reuse=1; shift ;;
    --reuse-power) reuse=1; reuse_power=1; shift ;;
    --jobs) jobs=$2; shift 2 ;;
    --figures) figures=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --inject) inject=1; shift ;;
    -h|--help) usage ;;
    *) echo "ERROR: unknown argument $1"; usage ;;
  esac
done

fail() {
  echo "ERROR: $*"
  echo "POWER WINDOWS FAIL"
  exit 2
}

# Inputs

[ -n "$top" ] && [ -n "$block" ] || usage
for file in "$top" "$block" $top_spef $block_spef "$design" constraints/pme_mesh.sdc sim/fakeregfile_128x64.sv; do
  [ -r "$file" ] || fail "cannot read $file"
done
if [ -n "$top_spef$block_spef" ] && { [ -z "$top_spef" ] || [ -z "$block_spef" ]; }; then
  fail "parasitics for one level only"
fi
for tool in verilator sta python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out/models"

# The bench, its two runs and the activity table are skipped with --reuse-activity.

if [ "$reuse" = 0 ]; then

# Workload run, as signoff names it: the run called *workload*, with the core period appended last

IFS=$'\t' read -r workload period < <(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
runs = [run for run in design["bench"]["plusargs"] if "workload" in run]
print(runs[0] if runs else "", design["clocks"][0]["period_ns"], sep="\t")
EOF
)
[ -n "$workload" ] || fail "$design has no workload run"
args="$workload +period_ns=$period"
echo "workload run: $args"

# Bench build with tracing
#
# The kit ships no usable model of the clock gate, and its SRAM model ORs
# each write into the old word, so both are written here. The dump module is
# bound into the bench, which itself stays untouched.

cat > "$out/models/ICGx2_ASAP7_75t_R.v" <<'EOF'
// Clock gate: the enable is latched while CLK is low
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF

cat > "$out/models/fakeram7_256x256.v" <<'EOF'
// Single-port SRAM, read before write
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);
  reg [255:0] mem [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
endmodule
EOF

cat > "$out/models/power_dump.sv" <<'EOF'
`timescale 1ns/1ps
// Dumps the design in the windows given as plusargs
module power_dump;
  string path;
  real edges [4];
  initial begin
    if ($value$plusargs("power_vcd=%s", path)) begin
      if (!$value$plusargs("load_start_ns=%f", edges[0]) || !$value$plusargs("load_end_ns=%f", edges[1])
          || !$value$plusargs("idle_start_ns=%f", edges[2]) || !$value$plusargs("idle_end_ns=%f", edges[3]))
        $fatal(1, "power_dump: a window edge is missing");
      $dumpfile(path);
      $dumpvars(0, pme_mesh_tb.dut);
      $dumpoff;
      for (int index = 0; index < 4; index++) begin
        #(edges[index] - $realtime);
        if (index % 2 == 0)
          $dumpon;
        else
          $dumpoff;
      end
    end
  end
endmodule
bind pme_mesh_tb power_dump u_power_dump ();
EOF

mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + ["sim/fakeregfile_128x64.sv"]))
print("\n".join(design["bench"]["files"]))' "$design")
stamp=$(cat "${sources[@]}" "$out"/models/* | sha256sum | cut -c1-64)
if [ "$rebuild" = 1 ] || [ ! -x "$out/obj/sim" ] || [ "$(cat "$out/obj/sources.sha256" 2>/dev/null)" != "$stamp" ]; then
  echo "building the bench with tracing"
  verilator --binary --timing --trace -j "$jobs" -Wno-fatal -O2 --top pme_mesh_tb -Mdir "$out/obj" -o sim \
    "${sources[@]:0:${#sources[@]}-2}" "$out/models/ICGx2_ASAP7_75t_R.v" "$out/models/fakeram7_256x256.v" \
    "${sources[@]: -2}" "$out/models/power_dump.sv" > "$out/build.log" 2>&1 \
    || { grep -m 20 %Error "$out/build.log"; fail "bench build failed, see $out/build.log"; }
  echo "$stamp" > "$out/obj/sources.sha256"
fi

# Windows from a first run, then the dump from a second

$out/obj/sim $args > "$out/run.log" 2>&1
grep -v '^- ' "$out/run.log" | tail -n 1 | grep -q '^BENCH PASS$' || fail "the workload run did not pass, see $out/run.log"
declare -A edge
for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
  edge[$name]=$(awk -v name=$name '$1 == "FIGURE" && $2 == name { print $3 }' "$out/run.log")
  [ -n "${edge[$name]}" ] || fail "the workload run printed no FIGURE $name"
  echo "FIGURE $name ${edge[$name]}"
done

$out/obj/sim $args +power_vcd=$out/windows.vcd +load_start_ns=${edge[load_start_ns]} +load_end_ns=${edge[load_end_ns]} \
  +idle_start_ns=${edge[idle_start_ns]} +idle_end_ns=${edge[idle_end_ns]} > "$out/dump_run.log" 2>&1
grep -v '^- ' "$out/dump_run.log" | tail -n 1 | grep -q '^BENCH PASS$' || fail "the dumping run did not pass, see $out/dump_run.log"
diff <(grep '^FIGURE' "$out/run.log") <(grep '^FIGURE' "$out/dump_run.log") > /dev/null \
  || fail "the dumping run printed other figures than the first"

# Activity of each window
#
# One row for each bit below dut that has a twin in the netlists (a register,
# a clock gate output, a macro pin or a port): its name as the netlist has it
# (hierarchy joined by dots, hardened instances by a slash), then the toggles
# and the high time in each window. X and Z keep the last known level.

engines=$(awk '$1 == "grid_engine" { print $2 }' "$top" | tr '\n' ' ')
[ -n "$engines" ] || fail "no grid_engine instance in $top"
python3 - "$out/windows.vcd" "$out/activity.tsv" "${edge[load_start_ns]}" "${edge[load_end_ns]}" \
  "${edge[idle_start_ns]}" "${edge[idle_end_ns]}" "$engines" "$top" "$block" <<'EOF' || fail "could not read the dump"
import re
import sys

vcd_path, tsv_path = sys.argv[1:3]
edges_ns = [float(value) for value in sys.argv[3:7]]
engines = sys.argv[7].split()
top_netlist, block_netlist = sys.argv[8:10]

# Names wanted from the netlists
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
wanted = set()
prefixes = set()


def scan(path, hierarchy):
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if not match:
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            for place in hierarchy:
                if re.match(r"(SDF|DFF|ASYNC)", cell):
                    wanted.add(place + re.sub(r"\$_.*$", "", name))
                elif cell.startswith("ICG"):
                    wanted.add(place + name + ".GCLK")
                elif cell.startswith("fake"):
                    prefixes.add(place + name + ".")


scan(top_netlist, [""])
scan(block_netlist, [engine + "/" for engine in engines])
if not wanted:
    raise SystemExit("no register found in the netlists")


def base_of(key):
    return re.sub(r"(\[\d+\])+$", "", key)


bases = {base_of(name) for name in wanted}


def is_wanted(key):
    if key in wanted or ("." not in key and "/" not in key) or base_of(key) in bases:
        return True
    return any(key.startswith(prefix) for prefix in prefixes)


units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
scale = None
scopes = []
codes = {}
signals = []
handle = open(vcd_path)
words = []
for line in handle:
    words += line.split()
    if not words or words[-1] != "$end":
        continue
    if words[0] == "$timescale":
        match = re.fullmatch(r"(\d+)\s*(\w+)", "".join(words[1:-1]))
        scale = int(match.group(1)) * units[match.group(2)]
    elif words[0] == "$scope":
        scopes.append(words[2])
    elif words[0] == "$upscope":
        scopes.pop()
    elif words[0] == "$var":
        kind, width, code, name = words[1], int(words[2]), words[3], words[4]
        rest = "".join(words[5:-1])
        where = [index for index in range(len(scopes) - 1) if scopes[index:index + 2] == ["pme_mesh_tb", "dut"]]
        if where and kind not in ("real", "realtime", "parameter", "string", "event"):
            inner = scopes[where[0] + 2:]
            if inner and inner[0] in engines:
                prefix = inner[0] + "/" + "".join(part + "." for part in inner[1:])
            else:
                prefix = "".join(part + "." for part in inner)
            # keys from the least significant character of a value upwards
            match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", rest)
            if match:
                left = int(match.group(1))
                right = int(match.group(2)) if match.group(2) is not None else left
                if abs(left - right) + 1 != width:
                    raise SystemExit(f"range {rest} of {name} is not {width} bits wide")
                step = 1 if left >= right else -1
                keys = [f"{prefix}{name}[{right + step * position}]" for position in range(width)]
            elif rest:
                raise SystemExit(f"unparsed range {rest!r} of {name}")
            elif width == 1:
                keys = [prefix + name]
            else:
                raise SystemExit(f"{name} has {width} bits and no range")
            mask = sum(1 << position for position, key in enumerate(keys) if is_wanted(key))
            if mask:
                codes.setdefault(code, []).append(len(signals))
                signals.append({"keys": keys, "mask": mask, "value": None})
    elif words[0] == "$enddefinitions":
        words = []
        break
    words = []
if scale is None:
    raise SystemExit("no $timescale in the dump")
if not signals:
    raise SystemExit("no signal of dut in the dump has a twin in the netlists")

windows = [(edges_ns[0], edges_ns[1]), (edges_ns[2], edges_ns[3])]
epsilon = 1e-3
toggles = {}
high = {}
since = {}


def window_of(time):
    for index, (start, end) in enumerate(windows):
        if start - epsilon <= time <= end + epsilon:
            return index
    return None


def close_high(bit, time):
    for number, (start, end) in enumerate(windows):
        overlap = min(end, time) - max(start, since[bit])
        if overlap > 0:
            high[bit][number] += overlap


def change(index, text, time):
    signal = signals[index]
    old = signal["value"]
    mask = signal["mask"]
    if "x" in text or "z" in text:
        # the unknown bits keep their last level
        if old is None:
            return
        text = text.rjust(len(signal["keys"]), text[0] if text[0] in "xz" else "0")
        known = 0
        level = 0
        for position, char in enumerate(reversed(text)):
            if char in "01":
                known |= 1 << position
                level |= (char == "1") << position
        new = (old & ~known) | level
    else:
        new = int(text, 2)
    if old is None:
        signal["value"] = new
        bits = mask
        while bits:
            low = bits & -bits
            key = (index, low.bit_length() - 1)
            toggles[key] = [0, 0]
            high[key] = [0.0, 0.0]
            since[key] = time
            bits ^= low
        return
    diff = (old ^ new) & mask
    signal["value"] = new
    if not diff:
        return
    number = window_of(time)
    counted = number is not None and time > windows[number][0] + epsilon
    while diff:
        low = diff & -diff
        key = (index, low.bit_length() - 1)
        if old & low:
            close_high(key, time)
        if counted:
            toggles[key][number] += 1
        since[key] = time
        diff ^= low


time = 0.0
for line in handle:
    head = line[0]
    if head == "#":
        time = int(line[1:]) * scale
    elif head in "01xzXZ":
        for index in codes.get(line[1:].strip(), ()):
            change(index, head.lower(), time)
    elif head in "bB":
        text, code = line[1:].split()
        for index in codes.get(code, ()):
            change(index, text.lower(), time)
    elif head in "rR$\n" or not line.strip():
        continue
    else:
        raise SystemExit(f"unparsed dump line {line!r}")

rows = {}
for (index, position), counts in toggles.items():
    signal = signals[index]
    if signal["value"] >> position & 1:
        close_high((index, position), windows[1][1])
    times = high[(index, position)]
    rows[signal["keys"][position]] = (counts[0], times[0], counts[1], times[1])

# Registers of RTL arrays
#
# Synthesis flattens an unpacked array into one vector, in an element order
# that depends on how the array is assigned. Each such register is given the
# mean activity of its bit position over the elements of its array, which
# needs no element order. Shift registers, the most common arrays here, have
# alike elements.
elements = {}
for key in rows:
    match = re.fullmatch(r"(.*?)((?:\[\d+\])+)\[(\d+)\]", key)
    if match:
        group = elements.setdefault(match.group(1), {})
        group.setdefault(match.group(2), set()).add(int(match.group(3)))
derived = 0
unmatched = []
for name in sorted(wanted):
    if name in rows or name.endswith(".GCLK"):
        continue
    group = elements.get(base_of(name))
    last = re.search(r"\[(\d+)\]$", name)
    widths = {max(positions) + 1 for positions in (group or {}).values()}
    if not group or not last or len(widths) != 1:
        unmatched.append(name)
        continue
    width = widths.pop()
    base = base_of(name)
    position = int(last.group(1)) % width
    samples = [rows[key] for key in (f"{base}{element}[{position}]" for element in group) if key in rows]
    if not samples:
        unmatched.append(name)
        continue
    rows[name] = tuple(sum(sample[column] for sample in samples) / len(samples) for column in range(4))
    derived += 1

with open(tsv_path, "w") as output:
    output.write(f"# windows_ns {windows[0][0]} {windows[0][1]} {windows[1][0]} {windows[1][1]}\n")
    for key, (load_toggles, load_high, idle_toggles, idle_high) in rows.items():
        output.write(f"{key}\t{load_toggles:g}\t{load_high:.3f}\t{idle_toggles:g}\t{idle_high:.3f}\n")
registers = len([name for name in wanted if not name.endswith(".GCLK")])
print(f"registers with an RTL twin: {registers - derived - len(unmatched)} by name, {derived} by their array's mean,"
      f" {len(unmatched)} without (of {registers})")
for name in unmatched[:10]:
    print(f"  no twin: {name}")
EOF
# The dump takes 1.5 GB and is remade in seconds.
rm -f "$out/windows.vcd"
echo "$args" > "$out/workload.txt"

else
  [ -r "$out/activity.tsv" ] || fail "no activity table $out/activity.tsv to reuse"
  echo "reusing $out/activity.tsv"
fi

# Power in each window at the typical corner

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_DIR=flow SIGNOFF_MODE=func
export POWER_TOP_NETLIST=$top POWER_BLOCK_NETLIST=$block POWER_TOP_SPEF=$top_spef POWER_BLOCK_SPEF=$block_spef
export POWER_ACTIVITY=$out/activity.tsv POWER_OUT=$out POWER_INJECT=$inject POWER_MIN_MATCH_PCT=$min_match_pct
if [ "$reuse_power" = 0 ]; then
rm -f "$out"/power_load.json "$out"/power_idle.json "$out"/power_levels_load.tsv "$out"/power_levels_idle.tsv
timeout 3600 sta -no_splash -threads 1 -exit scripts/power_windows.tcl > "$out/sta.log" 2>&1
status=$?
grep -E '^(NOTE|INJECT|annotated|FIGURE|ERROR|Error)' "$out/sta.log"
[ "$status" = 0 ] || fail "the power session stopped (exit $status), see $out/sta.log"
[ "$(grep 'Creating black box' "$out/sta.log" | grep -v -c -E 'module (TAPCELL|FILLER)')" = 0 ] || fail "a module was not linked, see $out/sta.log"
else
  echo "reusing the power session of $out"
fi

# Figures of each level
#
# Macro power comes in two parts: what the macros' own Liberty gives for the
# window's activity on their pins, and the value that signoff's limits state
# for each instance ([power] macro_mw). The stated value is not computed here
# and does not follow the window. Signoff adds it to every instance, so it is
# shown apart and counted in the level's total.

engines=$(awk '$1 == "grid_engine" { print $2 }' "$top" | tr '\n' ' ')
export POWER_LIMIT_PCT=$limit_pct POWER_ENGINES=$engines POWER_FIGURES=$figures
export POWER_TOP_CONFIG=signoff/pme_mesh.toml POWER_BLOCK_CONFIG=signoff/grid_engine.toml
python3 - <<'EOF' || exit $?
import json
import os
import re
import sys
import tomllib
from pathlib import Path

out = Path(os.environ["POWER_OUT"])
limit = float(os.environ["POWER_LIMIT_PCT"])
engines = os.environ["POWER_ENGINES"].split()
figures = os.environ["POWER_FIGURES"]


def stop(message):
    print(f"ERROR: {message}")
    print("POWER WINDOWS FAIL")
    sys.exit(2)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path} ({error})")


def stated_macro_mw(config):
    found = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        try:
            data = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            stop(f"cannot parse {path} ({error})")
        include = data.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]
        found.update(data.get("power", {}).get("macro_mw", {}))
    return found


if not engines:
    stop("no grid_engine instance in the top netlist")
stated = {"top": stated_macro_mw(os.environ["POWER_TOP_CONFIG"])}
block_stated = stated_macro_mw(os.environ["POWER_BLOCK_CONFIG"])
stated.update({engine: block_stated for engine in engines})

# Run, corner and windows

log = read_text(out / "sta.log")
match = re.search(r"^NOTE: corner (\S+)$", log, re.M)
if not match:
    stop(f"{out}/sta.log names no corner")
corner = match.group(1)
match = re.search(r"^FIGURE power_registers_matched_pct (\S+)$", log, re.M)
if not match:
    stop(f"{out}/sta.log gives no share of annotated registers")
matched_pct = match.group(1)
header = read_text(out / "activity.tsv").split("\n", 1)[0].split()
if header[:2] != ["#", "windows_ns"] or len(header) != 6:
    stop(f"the activity table has no windows line: {' '.join(header)}")
load_start, load_end, idle_start, idle_end = (float(value) for value in header[2:6])
workload_path = out / "workload.txt"
if workload_path.exists():
    workload = workload_path.read_text().strip()
elif figures:
    stop(f"{out} holds no record of the workload run that gave its activity")
else:
    workload = "not recorded"

# Level tables of the power session, in mW


def read_levels(window):
    path = out / f"power_levels_{window}.tsv"
    levels = {}
    macros = []
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            stop(f"unparsed line in {path}: {line!r}")
        if fields[1] == "all":
            levels[fields[0]] = values
        else:
            macros.append((fields[0], fields[1], values))
    missing = {"design", "top", *engines} - set(levels)
    if missing:
        stop(f"{path} has no row for {', '.join(sorted(missing))}")
    if any(level not in levels for level, _, _ in macros):
        stop(f"{path} places a macro in a level it does not list")

    # The rows must add up to report_power's groups
    try:
        groups = json.loads(read_text(out / f"power_{window}.json"))
        total, macro, pad = (groups[name]["total"] * 1e3 for name in ("Total", "Macro", "Pad"))
    except (ValueError, KeyError, TypeError):
        stop(f"cannot read the groups of {out}/power_{window}.json")
    listed = sum(values[3] for _, _, values in macros)
    if abs(levels["design"][3] - total) > max(2e-3, 1e-3 * total):
        stop(f"{window}: the levels give {levels['design'][3]:.3f} mW in all, report_power {total:.3f} mW")
    if abs(listed - macro) > max(2e-3, 1e-3 * macro):
        stop(f"{window}: the listed macros take {listed:.3f} mW, report_power's Macro group {macro:.3f} mW")
    if pad != 0:
        stop(f"{window}: report_power gives {pad:.3f} mW of pads, which the levels leave out")
    return levels, macros


def level_row(levels, macros, names):
    cells = [0.0] * 4
    liberty = 0.0
    given = 0.0
    counts = {}
    for name in names:
        cells = [left + right for left, right in zip(cells, levels[name])]
        for level, master, values in macros:
            if level != name:
                continue
            cells = [left - right for left, right in zip(cells, values)]
            liberty += values[3]
            given += stated[name].get(master, 0.0)
            counts[master] = counts.get(master, 0) + 1
    return {"cells": cells, "liberty": liberty, "stated": given, "counts": counts}


rows = [("top, own cells", ["top"])] + [(engine, [engine]) for engine in engines]
rows += [(f"{len(engines)} engines", engines), (f"block, top and {len(engines)} engines", ["top", *engines])]
table = {}
for window in ("load", "idle"):
    levels, macros = read_levels(window)
    table[window] = [(label, level_row(levels, macros, names)) for label, names in rows]

# Report

lines = [
    f"Power of pme_mesh in the workload's full-load and idle windows, at {corner}",
    "",
    f"corner         {corner}, the kit's Liberty and the macros' own views",
    f"workload run   {workload} (pme_mesh_tb on the RTL)",
    f"windows        full load {load_start:.3f} to {load_end:.3f} ns, idle {idle_start:.3f} to {idle_end:.3f} ns",
    f"top netlist    {os.environ['POWER_TOP_NETLIST']}, parasitics {os.environ['POWER_TOP_SPEF'] or 'none'}",
    f"block netlist  {os.environ['POWER_BLOCK_NETLIST']}, parasitics {os.environ['POWER_BLOCK_SPEF'] or 'none'}",
    f"annotated      {matched_pct}% of the registers from the run",
    "",
]
for label, name in (("top", "top"), ("each engine", engines[0])):
    counts = level_row(*read_levels("load"), [name])["counts"]
    placed = ", ".join(f"{count} x {master}" for master, count in sorted(counts.items())) or "none"
    given = ", ".join(f"{master} {value:g} mW" for master, value in sorted(stated[name].items())) or "none"
    lines.append(f"macros, {label + ':':12} {placed}; stated per instance: {given}")
lines += [
    "",
    "Macro power is given as the kit's Liberty computes it for the window (Liberty) and as the",
    "value stated per instance in signoff's limits (stated), which is not computed and is the",
    "same in both windows. Figures in mW.",
    "",
]
columns = (f"{'window':10}{'level':32}{'internal':>10}{'switching':>10}{'leakage':>10}{'cells':>10}"
           f"{'Liberty':>10}{'stated':>10}{'total':>10}")
lines += [f"{'':42}{'standard cells':^40}{'macros':^20}", columns, "-" * len(columns)]
for window, title in (("load", "full load"), ("idle", "idle")):
    for label, row in table[window]:
        internal, switching, leakage, cells = row["cells"]
        total = cells + row["liberty"] + row["stated"]
        lines.append(f"{title:10}{label:32}{internal:10.3f}{switching:10.3f}{leakage:10.3f}{cells:10.3f}"
                     f"{row['liberty']:10.3f}{row['stated']:10.3f}{total:10.3f}")
    lines.append("")

lines.append("Idle standard-cell power as a share of full load")
for (label, load), (_, idle) in zip(table["load"], table["idle"]):
    share = 100.0 * idle["cells"][3] / load["cells"][3] if load["cells"][3] > 0 else float("nan")
    lines.append(f"  {label:32}{share:6.2f} %")
block_load = table["load"][-1][1]["cells"][3]
block_idle = table["idle"][-1][1]["cells"][3]
share = 100.0 * block_idle / block_load if block_load > 0 else float("inf")
verdict = "within" if share <= limit else "above"
lines.append(f"block: idle standard-cell power is {share:.2f} % of full load, {verdict} the limit of {limit:g} %")

print("\n".join(lines))
for window in ("load", "idle"):
    for label, row in table[window]:
        key = re.sub(r"\W+", "_", label.split(",")[0]).strip("_")
        print(f"FIGURE power_{window}_{key}_cells_mw {row['cells'][3]:.4f}")
if figures:
    Path(figures).parent.mkdir(parents=True, exist_ok=True)
    Path(figures).write_text("\n".join(lines) + "\n")
    print(f"figures written to {figures}")
EOF

# Verdict

python3 - "$out/power_load.json" "$out/power_idle.json" "$limit_pct" <<'EOF'
import json
import sys

limit = float(sys.argv[3])
cells = {}
for name, path in (("load", sys.argv[1]), ("idle", sys.argv[2])):
    try:
        groups = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"ERROR: cannot read {path} ({error})")
        print("POWER WINDOWS FAIL")
        sys.exit(2)
    power = {group: float(values["total"]) for group, values in groups.items()}
    missing = {"Total", "Macro", "Pad", "Clock", "Sequential", "Combinational"} - set(power)
    if missing:
        print(f"ERROR: {path} has no group {', '.join(sorted(missing))}")
        print("POWER WINDOWS FAIL")
        sys.exit(2)
    cells[name] = power["Total"] - power["Macro"] - power["Pad"]
    print(f"{name:5} cells {cells[name] * 1e3:9.3f} mW  (sequential {power['Sequential'] * 1e3:.3f}, "
          f"combinational {power['Combinational'] * 1e3:.3f}, clock {power['Clock'] * 1e3:.3f}, "
          f"macros left out {power['Macro'] * 1e3:.3f})")
    print(f"FIGURE power_{name}_cells_mw {cells[name] * 1e3:.4f}")
if cells["load"] <= 0:
    print("ERROR: no full-load power")
    print("POWER WINDOWS FAIL")
    sys.exit(2)
ratio = 100.0 * cells["idle"] / cells["load"]
print(f"FIGURE power_idle_pct_of_load {ratio:.2f}")
if ratio > limit:
    print(f"idle power is {ratio:.2f} % of full load, above {limit:g} %")
    print("POWER WINDOWS FAIL")
    sys.exit(1)
print(f"idle power is {ratio:.2f} % of full load, within {limit:g} %")
print("POWER WINDOWS PASS")
EOF
