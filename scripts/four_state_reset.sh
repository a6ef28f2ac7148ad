#!/bin/bash
set -euo pipefail

usage="usage: scripts/four_state_reset.sh [--skip-reset] [--out DIR]"
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/four_state
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --skip-reset) plusargs+=(+skip_reset) ;;
    --out) out=$(realpath -m "$2"); shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift
done

fail() {
  echo "FOUR-STATE FAIL: $1" >&2
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
sequential_models=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
primitive_models=$kit/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
sequential_lib=$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
for file in "$sequential_models" "$primitive_models" "$sequential_lib"; do
  [ -f "$file" ] || fail "$file is missing"
done

cd "$root"
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pfe_top.json"))["files"]))')

# icarus can't elaborate the rtl's variable selects of packed arrays, so yosys elaborates it into plain verilog first
# its muxes pass an unknown select on as gates do, where an rtl if would take the else branch
cat >"$out/elaborate.ys" <<END
read_liberty -lib $sequential_lib
read_slang $rtl models/fakeram7_64x256.sv models/fakeram7_64x28.sv --top pfe_top
hierarchy -top pfe_top
proc
bwmuxmap
opt_clean
write_verilog -noattr $out/pfe_top_elaborated.v
END
TMPDIR=/tmp yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" >/dev/null ||
  { tail -n 20 "$out/elaborate.log" >&2; fail "yosys could not elaborate the rtl"; }

# the kit has verilog models of RVT cells only, so the LVT clock gate takes the RVT model under its own name
sed -n '/^module ICGx1_ASAP7_75t_R/,/^endmodule/p' "$sequential_models" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' \
  >"$out/clock_gate_lvt.v"
grep -q "^module ICGx1_ASAP7_75t_L" "$out/clock_gate_lvt.v" || fail "no ICGx1 model in $sequential_models"

# the kit's models come in as libraries, so only the ICG and the primitives that it needs are compiled
# icarus notes "sorry" on their specify blocks, which it skips
iverilog -g2012 -o "$out/four_state_reset.vvp" -s four_state_reset_tb \
  rtl/pfe_pkg.sv "$out/pfe_top_elaborated.v" scripts/four_state_reset_tb.sv \
  -l "$out/clock_gate_lvt.v" -l "$sequential_models" -l "$primitive_models" >"$out/compile.log" 2>&1 ||
  { grep -v "sorry: ifnone" "$out/compile.log" >&2; fail "the compile stopped"; }

vvp -n "$out/four_state_reset.vvp" "${plusargs[@]}" | tee "$out/run.log"
verdict=$(grep -E "^FOUR-STATE (PASS|FAIL)" "$out/run.log" | tail -n 1 || true)
[ -n "$verdict" ] || fail "the simulation ended without a verdict"
[ "${verdict%%:*}" = "FOUR-STATE PASS" ]
