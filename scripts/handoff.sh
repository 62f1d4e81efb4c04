#!/bin/bash
# Hand-off views of grid_engine and pme_mesh, from their final databases and signoff runs
#
#   scripts/handoff.sh check              the signoff runs and the partition's views agree with the databases
#   scripts/handoff.sh level LEVEL        one level's views into OUT/LEVEL (make handoff-level LEVEL=...)
#   scripts/handoff.sh offlist            instances off the approved list, every stage, into OUT/offlist.txt
#
# A level's views are taken from the flow's folder (--from, default build/LEVEL)
# and from signoff's run of that level (--signoff, default build/signoff).
# --top-run names the top's signoff run and build folder where they are not
# pme_mesh's own.

set -u
cd "$(dirname "$0")/.."

LEVELS="grid_engine pme_mesh"
BLOCK=grid_engine
TOP=pme_mesh
VIEW_CORNERS="SS TT FF"

usage() {
  sed -n '2,9p' "$0" | sed 's/^# \{0,1\}//'
  echo "options: [--out DIR, default build/handoff] [--signoff DIR, default build/signoff] [--from DIR]"
  echo "         [--top-run NAME, default pme_mesh]"
  exit 2
}

fail() {
  echo "ERROR: $*"
  echo "HANDOFF FAIL"
  exit 1
}

[ $# -ge 1 ] || usage
command=$1
shift
level=""
if [ "$command" = level ]; then
  [ $# -ge 1 ] || usage
  level=$1
  shift
fi
out=build/handoff
signoff=build/signoff
from=""
top_run=$TOP
while [ $# -gt 0 ]; do
  case "$1" in
    --top-run) top_run=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --signoff) signoff=$2; shift 2 ;;
    --from) from=$2; shift 2 ;;
    -h|--help) usage ;;
    *) echo "ERROR: unknown argument $1"; usage ;;
  esac
done

# Signoff run and build folder of a level
run_of() {
  if [ "$1" = "$TOP" ]; then echo "$top_run"; else echo "$1"; fi
}

sha() {
  sha256sum "$1" | cut -c1-64
}

# Hash of a file as signoff's run of a level recorded it, or nothing
signoff_input() {
  python3 - "$signoff/$1/report.json" "$2" <<'EOF'
import json
import sys

try:
    print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))
except (OSError, ValueError, KeyError):
    print("")
EOF
}

signoff_verdict() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$signoff/$1/report.json" 2>/dev/null
}

# Signoff run of a level
#
# Its netlist and parasitics are handed off with the database, so the run
# must have judged this very database and GDS.

check_signoff() {
  local name=$1 folder=$2
  local run
  run=$(run_of "$name")
  local report=$signoff/$run/report.json
  [ -r "$report" ] || fail "no signoff run of $name in $signoff/$run: run make signoff first"
  for file in final.odb final.gds; do
    [ -r "$folder/$file" ] || fail "cannot read $folder/$file"
    local recorded current
    recorded=$(signoff_input "$run" "$folder/$file")
    [ -n "$recorded" ] || fail "$report records no $folder/$file"
    current=$(sha "$folder/$file")
    [ "$recorded" = "$current" ] || fail "signoff's run $run judged another $file than $folder/$file: run make signoff again"
  done
  for corner in $VIEW_CORNERS; do
    [ -r "$signoff/$run/parasitics/$corner.spef" ] \
      || fail "signoff's extraction of $name left no $signoff/$run/parasitics/$corner.spef: run make signoff first"
  done
  echo "$name: signoff run $signoff/$run on this database and GDS, verdict $(signoff_verdict "$run")"
}

# Abstract and timing models of a level, written from its final database

check_abstract() {
  local name=$1 folder=$2
  local hash=$folder/abstract.hash
  local view
  for view in $name.lef $(model_views $name); do
    [ -r "$folder/$view" ] || fail "no $folder/$view: run make abstract LEVEL=$name ABSTRACT_FROM=final"
    [ "$folder/$view" -nt "$hash" ] || fail "$folder/$view is older than its inputs' hash $hash"
  done
  grep -q '^ABSTRACT_FROM=final$' "$hash" || fail "the views in $folder are not written from the final database"
  grep -q "^$(sha "$folder/final.odb")  .*final.odb$" "$hash" \
    || fail "the views in $folder are written from another final.odb: run make abstract LEVEL=$name ABSTRACT_FROM=final"
}

# A level's models: a late and an early one a corner, and the one of the
# two that signoff reads for the corner
model_views() {
  local name=$1 corner
  for corner in $VIEW_CORNERS; do
    echo "${name}_$corner.lib ${name}_${corner}_late.lib ${name}_${corner}_early.lib"
  done
}

# The partition's views are the ones the top was built and signed off with:
# the flow reads the LEF and the late and early models, signoff the LEF and
# one model a corner

check_closure() {
  local folder=$1
  local view current corner
  for view in $BLOCK.lef ${BLOCK}_SS.lib ${BLOCK}_TT.lib ${BLOCK}_FF.lib; do
    current=$(sha "$folder/$view")
    [ "$(signoff_input "$top_run" "build/$BLOCK/$view")" = "$current" ] \
      || fail "the top was signed off with another $view than $folder/$view"
  done
  grep -q "^$(sha "$folder/$BLOCK.lef")  build/$BLOCK/$BLOCK.lef$" build/$TOP/floorplan.hash \
    || fail "the top was built with another $BLOCK.lef than $folder/$BLOCK.lef"
  for corner in $VIEW_CORNERS; do
    for view in ${BLOCK}_${corner}_late.lib ${BLOCK}_${corner}_early.lib; do
      grep -q "^$(sha "$folder/$view")  build/$BLOCK/$view$" build/$TOP/cts.hash \
        || fail "the top was built with another $view than $folder/$view"
    done
    cmp -s "$folder/${BLOCK}_$corner.lib" "$folder/${BLOCK}_${corner}_late.lib" \
      || cmp -s "$folder/${BLOCK}_$corner.lib" "$folder/${BLOCK}_${corner}_early.lib" \
      || fail "$folder/${BLOCK}_$corner.lib is neither the late nor the early model of $corner"
  done
  echo "$BLOCK: abstract and timing models are the ones $TOP was built and signed off with"
}

# Instances off the approved list, by level and stage

offlist() {
  mkdir -p "$out"
  python3 - "$out/offlist.txt" "$TOP" "$top_run" $LEVELS <<'EOF'
import re
import sys
from pathlib import Path

table_path = Path(sys.argv[1])
top, top_run = sys.argv[2], sys.argv[3]
levels = sys.argv[4:]
stages = [("synth", "synth.v"), ("placed", "placed.v"), ("cts", "cts.v"), ("final", "final.v"), ("final_gds", "final.gds")]
netlist_line = re.compile(r"^(\S+): (\d+) instances, (\d+) off the list$")
gds_line = re.compile(r"^(\S+): top cell \S+, (\d+) standard cells, \d+ vias, (\d+) off the list$")
offender = re.compile(r"^\S+: (\d+) x (\S+) \((.*)\)$")

rows = []
problems = []
for level in levels:
    for stage, name in stages:
        # An ECO of the top keeps the base top's placement and tree
        folder = level if level != top or stage in ("placed", "cts") else top_run
        report = Path(f"build/{folder}/reports/{stage}_cells.txt")
        layout = Path(f"build/{folder}/{name}")
        if not report.exists():
            problems.append(f"{report} is missing")
            rows.append((level, stage, str(layout), "-", "missing"))
            continue
        if layout.exists() and layout.stat().st_mtime > report.stat().st_mtime:
            problems.append(f"{report} is older than {layout}")
        pattern = gds_line if stage == "final_gds" else netlist_line
        found = None
        notes = []
        for line in report.read_text().splitlines():
            match = pattern.match(line)
            if match:
                found = match
            match = offender.match(line)
            if match and match.group(3) not in ("macro", "hierarchy, counted through"):
                notes.append(f"{match.group(1)} x {match.group(2)}")
        if not found or found.group(1) != str(layout):
            problems.append(f"{report} has no count for {layout}")
            rows.append((level, stage, str(layout), "-", "unread"))
            continue
        count, off = int(found.group(2)), int(found.group(3))
        if off:
            problems.append(f"{layout}: {off} off the list ({', '.join(notes)})")
        rows.append((level, stage, str(layout), str(count), str(off)))

lines = [
    "Instances off the approved cell list, from the flow's reports (target zero)",
    "",
    "The netlist counts are of every instance, fill and taps included after routing;",
    "the GDS count is of the standard cells placed under the top cell, through the",
    "hardened blocks.",
    "",
    f"{'level':14}{'stage':11}{'file':34}{'instances':>11}{'off list':>10}",
    "-" * 80,
]
lines += [f"{level:14}{stage:11}{path:34}{count:>11}{off:>10}" for level, stage, path, count, off in rows]
lines.append("")
lines += [f"ERROR: {problem}" for problem in problems]
lines.append("OFF-LIST FAIL" if problems else "OFF-LIST PASS")
table_path.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
EOF
}

# One level's views
#
# The constraints are handed off as one flat SDC for each of signoff's modes.
# Our SDC files are Tcl that selects the mode from SIGNOFF_MODE and sets the
# port budgets against the mean clock arrival of this layout through a helper
# of the sign-off tool, none of which an integrator has. Each mode's files are
# therefore read on the final database with its parasitics, at every corner,
# and written back by write_sdc as plain commands with the numbers and
# reference pins resolved.
#
# In grid_engine's shift mode, with scan_en held high, such a session finds no
# rising clk edge at the registers behind the clock gate, so that mode's port
# budgets come out against the clock edge, without a reference pin.

level_views() {
  local name=$1 folder=$2
  case " $LEVELS " in *" $name "*) ;; *) fail "$name is not one of $LEVELS" ;; esac
  for variable in LEVEL THREADS FLOW_HOME FLOW_DIR MACRO_LIBS HARD_BLOCKS; do
    [ -n "${!variable+set}" ] || fail "$variable is not set: run make handoff-level LEVEL=$name"
  done
  [ "$LEVEL" = "$name" ] || fail "LEVEL is $LEVEL, not $name"

  check_signoff "$name" "$folder"
  check_abstract "$name" "$folder"
  local run
  run=$(run_of "$name")
  [ "$name" = "$BLOCK" ] && check_closure "$folder"
  local block
  for block in $HARD_BLOCKS; do
    [ -r "$out/$block/${block}_TT.lib" ] || fail "no hand-off of $block in $out/$block: make handoff-level LEVEL=$block first"
  done

  local dest=$out/$name
  local work=$out/work/$name
  rm -rf "$dest" "$work"
  mkdir -p "$dest" "$work"

  # Layout, database and models

  cp "$folder/final.gds" "$dest/$name.gds"
  cp "$folder/final.odb" "$dest/$name.odb"
  cp "$folder/$name.lef" "$dest/$name.lef"
  local corner view
  for view in $(model_views $name); do
    cp "$folder/$view" "$dest/$view"
  done
  for corner in $VIEW_CORNERS; do
    cp "$signoff/$run/parasitics/$corner.spef" "$dest/${name}_$corner.spef"
  done

  # Modes as signoff's configuration names them

  local modes
  modes=$(python3 - "signoff/$run.toml" <<'EOF'
import sys
import tomllib

config = tomllib.load(open(sys.argv[1], "rb"))
modes = config.get("mode", [])
if not modes:
    raise SystemExit(f"{sys.argv[1]} has no [[mode]]")
for mode in modes:
    if mode.get("vars"):
        raise SystemExit(f"mode {mode['name']} sets vars, which the hand-off does not pass to its SDC")
    print(mode["name"] + "\t" + " ".join(mode["sdc"]))
EOF
) || fail "cannot read the modes of signoff/$run.toml"

  cat > "$work/views.tcl" <<'EOF'
# Netlist and one mode's flat constraints, from the final database
source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
read_db $::env(HANDOFF_DB)
read_timing
foreach corner $::env(CORNERS) {
  read_spef -corner [string tolower $corner] [string map [list @ $corner] $::env(HANDOFF_SPEF)]
}
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)

if {$::env(HANDOFF_NETLIST) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST).v
  write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_NETLIST).pg.v
}
EOF

  local netlist=$dest/$name
  local mode_name mode_sdc
  while IFS=$'\t' read -r mode_name mode_sdc; do
    echo "$name: mode $mode_name from $mode_sdc"
    CORNERS="$VIEW_CORNERS" SIGNOFF_MODE=$mode_name OUT=$folder HANDOFF_DB=$folder/final.odb \
      HANDOFF_SPEF="$signoff/$run/parasitics/@.spef" HANDOFF_SDC="$mode_sdc" \
      HANDOFF_SDC_OUT=$dest/${name}_$mode_name.sdc HANDOFF_NETLIST=$netlist \
      timeout 3600 openroad -no_splash -threads "$THREADS" -exit "$work/views.tcl" > "$work/views_$mode_name.log" 2>&1 \
      || { tail -n 20 "$work/views_$mode_name.log"; fail "the session of mode $mode_name stopped, see $work/views_$mode_name.log"; }
    [ -s "$dest/${name}_$mode_name.sdc" ] || fail "no SDC written for mode $mode_name"
    netlist=""
  done <<< "$modes"
  [ -s "$dest/$name.v" ] || fail "no netlist written"

  # The files read back together at TT, as an integrator reads them
  #
  # Any object that the SPEF or an SDC names and the netlist lacks fails the
  # hand-off; the worst slacks are kept as a record.

  cat > "$work/readback.tcl" <<'EOF'
# Hand-off netlist, parasitics and one mode's SDC read together at TT
source $::env(FLOW_DIR)/libs.tcl

foreach lib [cell_libs TT {L R SL}] {
  read_liberty $lib
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(LEVEL)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation
read_sdc $::env(HANDOFF_SDC)
puts "FIGURE setup_slack_TT_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "FIGURE hold_slack_TT_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
EOF

  local libs="$MACRO_LIBS"
  for block in $HARD_BLOCKS; do
    libs="$libs $out/$block/${block}_TT.lib"
  done
  local record=""
  while IFS=$'\t' read -r mode_name mode_sdc; do
    local log=$work/readback_$mode_name.log
    HANDOFF_LIBS="$libs" HANDOFF_NETLIST=$dest/$name.v HANDOFF_SPEF=$dest/${name}_TT.spef \
      HANDOFF_SDC=$dest/${name}_$mode_name.sdc \
      timeout 3600 sta -no_splash -threads 1 -exit "$work/readback.tcl" > "$log" 2>&1 \
      || { tail -n 20 "$log"; fail "the hand-off files of mode $mode_name could not be read back, see $log"; }
    if grep -E -i 'not found|black box|^Error' "$log" | grep -v -E 'module (TAPCELL|FILLER)' | head -n 5 | grep .; then
      fail "the netlist lacks objects that the SPEF or the $mode_name SDC names, see $log"
    fi
    local setup hold
    setup=$(awk '$1 == "FIGURE" && $2 == "setup_slack_TT_ps" { print $3 }' "$log")
    hold=$(awk '$1 == "FIGURE" && $2 == "hold_slack_TT_ps" { print $3 }' "$log")
    [ -n "$setup" ] && [ -n "$hold" ] || fail "no slack from the read-back of mode $mode_name, see $log"
    echo "$name: mode $mode_name read back at TT, worst setup slack $setup ps, hold $hold ps"
    record+="read back at TT, mode $mode_name: worst setup slack $setup ps, hold $hold ps"$'\n'
  done <<< "$modes"

  # Manifest

  {
    echo "$name hand-off"
    echo
    echo "database  $folder/final.odb ($(sha "$folder/final.odb"))"
    echo "signoff   $signoff/$run, verdict $(signoff_verdict "$run")"
    if [ "$name" = "$BLOCK" ]; then
      echo "models    copied from $folder, the ones $TOP was built and signed off with"
    else
      echo "models    written from the final database by make abstract LEVEL=$name, one corner a session"
    fi
    echo "SPEF      signoff's extraction, one file a corner"
    echo "SDC       one flat file a mode, written from signoff/$run.toml's constraint files"
    echo
    printf '%s' "$record"
    echo
    (cd "$dest" && sha256sum -- *)
  } > "$dest/manifest.txt"
  echo "$name: hand-off in $dest"
}

case "$command" in
  check)
    for name in $LEVELS; do
      check_signoff "$name" "build/$(run_of "$name")"
    done
    check_abstract "$BLOCK" "build/$BLOCK"
    check_closure "build/$BLOCK"
    echo "HANDOFF CHECK PASS"
    ;;
  level)
    level_views "$level" "${from:-build/$(run_of "$level")}"
    ;;
  offlist)
    offlist
    ;;
  *)
    usage
    ;;
esac
