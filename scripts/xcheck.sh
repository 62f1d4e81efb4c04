#!/usr/bin/env bash
# Four-state reset check of pme_mesh with Icarus Verilog:
# scripts/xcheck.sh [--design FILE --out DIR] [--inject]
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "xcheck: error: $*" >&2
  exit 1
}

inject=0
design=design.json
out=build/xcheck
while [ $# -gt 0 ]; do
  case "$1" in
    --inject) inject=1; shift ;;
    --design) design=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: scripts/xcheck.sh [--design FILE --out DIR] [--inject]" >&2; exit 2 ;;
  esac
done
[ -f "$design" ] || fail "no design file $design"

for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done
yosys -q -p "help read_slang" > /dev/null 2>&1 || fail "yosys has no read_slang"

mkdir -p "$out"
start=$SECONDS

# Kit models

# The kit's model ORs a write into the old word, so we write the word
# instead. Its specify block goes too, because Icarus rejects the
# edge-sensitive path in it.
kit_ram=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_256x256.v
[ -f "$kit_ram" ] || fail "kit model not found: $kit_ram"
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' "$kit_ram" > "$out/fakeram7_256x256.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram7_256x256.v" || fail "write fix of fakeram7_256x256 did not apply"

cat > "$out/ICGx2_ASAP7_75t_R.v" <<'EOF'
// Behavioural clock gate, written by scripts/xcheck.sh.
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
EOF

models=("$out/fakeram7_256x256.v" "$out/ICGx2_ASAP7_75t_R.v" sim/fakeregfile_128x64.sv)

# Design sources

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ "${#sources[@]}" -gt 0 ] || fail "no files in $design"

# Broken copy: the output stage loses the reset of its valid flags, which
# must leave result_valid at X while result_ready is low.
if [ "$inject" = 1 ]; then
  copy=$out/inject
  rm -rf "$copy"
  for file in "${sources[@]}"; do
    mkdir -p "$copy/$(dirname "$file")"
    cp "$file" "$copy/$file"
  done
  stage=$(printf '%s\n' "${sources[@]}" | grep 'rtl/top/output_stage.sv$') || fail "no output_stage.sv in $design"
  sed -i 's/if (rst || flush) begin/if (flush) begin/' "$copy/$stage"
  changed=$(diff "$stage" "$copy/$stage" | grep -c '^>' || true)
  [ "$changed" = 1 ] || fail "inject edit of output_stage.sv did not apply"
  echo "xcheck: injected: output_stage valid flags without reset"
  sources=("${sources[@]/#/$copy/}")
fi

# Elaboration

# Icarus cannot parse several constructs of the RTL (unpacked array
# parameters, inside, assignment patterns), so slang elaborates it into
# plain Verilog first. No optimisation runs, and the only cells mapped are
# the bit-wise muxes of variable part-selects, which Icarus lacks.
elaborated=$out/pme_mesh_elaborated.v
blackboxes="--blackboxed-module fakeram7_256x256 --blackboxed-module fakeregfile_128x64 --blackboxed-module ICGx2_ASAP7_75t_R"
yosys -q -l "$out/yosys.log" -p "
  read_verilog -sv -lib ${models[*]}
  read_slang --threads 4 --top pme_mesh $blackboxes ${sources[*]}
  hierarchy -check -top pme_mesh
  bwmuxmap
  write_verilog -noattr $elaborated" > /dev/null || fail "elaboration failed, see $out/yosys.log"
if grep -q '^ *initial' "$elaborated"; then
  fail "the design has initial values, so it does not start at X"
fi

# Compile and run

iverilog -g2012 -o "$out/xcheck.vvp" -s pme_mesh_xcheck_tb \
  tests/xcheck/pme_mesh_xcheck_tb.sv "$elaborated" "${models[@]}" \
  > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; fail "compile failed"; }

set +e
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
set -e
cat "$out/xcheck.log"
echo "xcheck: $((SECONDS - start)) s"

[ "$status" != 124 ] || fail "simulation timed out"
[ "$status" = 0 ] || fail "vvp exited with $status"
grep -q '^xcheck: FAIL' "$out/xcheck.log" && exit 1
grep -qx 'xcheck: PASS' "$out/xcheck.log" || fail "no PASS line"
