#!/bin/bash
set -euo pipefail

usage="usage: scripts/scan_shift.sh [--level pfe_channel|pfe_top|MODULE] [--netlist FILE]... [--break CHAIN] [--sim icarus|verilator] [--out DIR]"
root=$(cd "$(dirname "$0")/.." && pwd)
level=pfe_channel
netlists=()
break_chain=
simulator=
out=
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift ;;
    --netlist) netlists+=("$(realpath -ms "$2")"); shift ;;
    --break) break_chain=$2; shift ;;
    --sim) simulator=$2; shift ;;
    --out) out=$(realpath -ms "$2"); shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift
done

fail() {
  echo "SCAN-SHIFT FAIL: $1" >&2
  exit 1
}

if [ ${#netlists[@]} -eq 0 ]; then
  case $level in
    pfe_channel) netlists=("$root/build/pfe_channel/6_final.v") ;;
    pfe_top) netlists=("$root/build/pfe_top/6_final.v" "$root/build/pfe_channel/6_final.v") ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
fi
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "netlist $netlist is missing, so the chains cannot be checked"
done
[[ -z $break_chain || $break_chain =~ ^[0-9]+$ ]] || fail "--break takes a chain number"

# icarus keeps x and contention visible, verilator is the one fast enough for the top
if [ -z "$simulator" ]; then
  simulator=icarus
  [ "$level" = pfe_top ] && simulator=verilator
fi
case $simulator in
  icarus) tools="python3 iverilog vvp" ;;
  verilator) tools="python3 verilator" ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
for tool in $tools; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)
macros=("$root"/models/fakeram7_64x256.sv "$root"/models/fakeram7_64x28.sv)
for file in "${kit_models[@]}" "${macros[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

if [ -z "$out" ]; then
  out=$root/build/scan_shift/$level
  [ -n "$break_chain" ] && out=${out}_break_$break_chain
fi
mkdir -p "$out"
rm -rf "$out/obj"
rm -f "$out"/{trace.log,trace.json,netlists.txt,cells.v,dut.svh,scan_shift.vlt,scan_shift.vvp,compile.log,sim.log,report.txt}
rm -f "$out"/broken_*.v

# trace, cell models, testbench include and the broken copy
netlist_options=()
for netlist in "${netlists[@]}"; do
  netlist_options+=(--netlist "$netlist")
done
python3 "$root/scripts/scan_shift.py" prepare --level "$level" "${netlist_options[@]}" \
  --kit-models "${kit_models[@]}" --hand-models "$root/scripts/scan_shift_cells.v" --macros "${macros[@]}" \
  --out "$out" ${break_chain:+--break-chain "$break_chain"} >"$out/trace.log" ||
  { cat "$out/trace.log"; fail "the netlist could not be traced or broken"; }
cat "$out/trace.log"
mapfile -t sources <"$out/netlists.txt"
sources=("$root/scripts/scan_shift_tb.sv" "$out/cells.v" "${macros[@]}" "${sources[@]}")

start=$(date +%s)
if [ "$simulator" = icarus ]; then
  iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" "${sources[@]}" >"$out/compile.log" 2>&1 ||
    { tail -n 20 "$out/compile.log" >&2; fail "the compile stopped"; }
  vvp -n "$out/scan_shift.vvp" >"$out/sim.log" 2>&1 || true
else
  # the partition is compiled once for its eight instances
  printf '`verilator_config\n' >"$out/scan_shift.vlt"
  [ "$level" = pfe_top ] && printf 'no_inline -module "pfe_channel"\n' >>"$out/scan_shift.vlt"
  verilator --binary --timing -j 2 --top-module scan_shift_tb -Mdir "$out/obj" -I"$out" -Wno-fatal -Wno-lint \
    -Wno-style "$out/scan_shift.vlt" "${sources[@]}" >"$out/compile.log" 2>&1 ||
    { tail -n 20 "$out/compile.log" >&2; fail "the compile stopped"; }
  "$out/obj/Vscan_shift_tb" >"$out/sim.log" 2>&1 || true
  rm -rf "$out/obj"
fi
echo "scan shift: $simulator took $(( $(date +%s) - start )) s" | tee -a "$out/trace.log"

python3 "$root/scripts/scan_shift.py" report --out "$out" --log "$out/sim.log"
