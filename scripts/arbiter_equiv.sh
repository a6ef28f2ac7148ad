#!/bin/bash
# bounded check that each port arbiter answers, counts and keeps credits exactly as the arbiter of release 1.0,
# given the same requests, throttles, credits and wait time in every cycle after a reset
#   scripts/arbiter_equiv.sh [--cycles N] [--port P] [--reference] [--three-cycle-reference]
# --reference writes tests/arbiter/arbiter_reference.sv again from the release; --three-cycle-reference checks
# against the release's own wait of three cycles for flit 0, which must fail
set -euo pipefail
cd "$(dirname "$0")/.."

cycles=10
port=2
release=4cbe4b6
flit0_delay=4
out=build/arbiter_equiv
while [ $# -gt 0 ]; do
  case $1 in
    --cycles) cycles=$2; shift 2 ;;
    --port) port=$2; shift 2 ;;
    --reference) regenerate=1; shift ;;
    --three-cycle-reference) flit0_delay=3; out=build/arbiter_equiv_three; shift ;;
    *) echo "arbiter_equiv: unknown option $1"; exit 2 ;;
  esac
done

reference=tests/arbiter/arbiter_reference.sv
if [ -n "${regenerate:-}" ]; then
  {
    echo "// the port arbiter of release 1.0, before its requests were registered, with the wait for flit 0 of the band"
    echo "// register (four cycles), generated from the release by scripts/arbiter_equiv.sh --reference"
    git show $release:rtl/pfe_port_arbiter.sv | sed -e 's/^module pfe_port_arbiter/module arbiter_reference/' \
      -e 's/localparam int FLIT0_DELAY = 3;/localparam int FLIT0_DELAY = 4;/'
  } > $reference
fi

mkdir -p $out
sed "s/localparam int FLIT0_DELAY = 4;/localparam int FLIT0_DELAY = $flit0_delay;/" $reference > $out/arbiter_reference.sv
# the reset is held for two cycles, after which every input is free in every cycle but the arbiter's port number
cat > $out/check.ys <<SCRIPT
read_slang -D SYNTHESIS rtl/pfe_pkg.sv tests/arbiter/clock_gate_model.sv $out/arbiter_reference.sv rtl/pfe_port_arbiter.sv tests/arbiter/arbiter_pair.sv --top arbiter_pair
hierarchy -check -top arbiter_pair
proc; flatten; opt_clean
dffunmap
opt -fast
sat -verify -prove differ 0 -seq $cycles -prove-skip 2 -set-at 1 rst_n 0 -set-at 2 rst_n 0 -set port $port -set-init-undef -set-def-inputs arbiter_pair
SCRIPT
if yosys -q -l $out/check.log $out/check.ys > /dev/null 2>&1 && grep -q "SAT proof finished - no model found: SUCCESS" $out/check.log; then
  echo "arbiter_equiv: PASS, no difference within $cycles cycles at port $port"
else
  echo "arbiter_equiv: FAIL, see $out/check.log"
  exit 1
fi
