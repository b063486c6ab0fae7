#!/usr/bin/env bash
# The bench on the routed netlist, each of its runs from several random start states
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-${GATE_NETLIST:-build/flow/results/asap7/calypso/base/6_final.v}}
build=${GATE_BUILD:-build/gate_level}
seeds=(${GATE_SEEDS:-11 12 13 14 15 16})
jobs=${GATE_JOBS:-4}
threads=${THREADS:-4}
stripe=${STRIPE_BITS:-256}
period=${PERIOD_NS:-0.709}
limit=${GATE_RUN_SECONDS:-3600}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ ! -f "$netlist" ]; then
  echo "gate-level: no netlist at $netlist"
  exit 1
fi
mkdir -p "$build/runs"
echo "gate-level: netlist $netlist, sha256 $(sha256sum < "$netlist" | cut -c1-64)"

# Scan ports
# The bench holds scan_en at 0 from its declaration and drives scan_in like any other input.
# Both must reach ports of the netlist, and nothing in the bench may set scan_en again.
for port in "input scan_en;" "input \[11:0\] scan_in;" "output \[11:0\] scan_out;"; do
  if ! grep -q "^ *$port" "$netlist"; then
    echo "gate-level: FAIL, the netlist has no port \"${port//\\/}\""
    exit 1
  fi
done
if grep -n -E "\bscan_en\s*(<?=)" tb/*.sv tb/*.svh | grep -v -E "logic scan_en = 1'b0;"; then
  echo "gate-level: FAIL, the bench sets scan_en other than to 0 at its declaration"
  exit 1
fi

# Cell models
# The kit's flip-flops and clock gates store through UDP tables, and in Verilator a chain of
# them shifts through every stage at one clock edge. Its sequential file is therefore left out
# and the flops and gates come from rtl/models, like the SRAMs.
kit=$(ls "$cells"/asap7sc7p5t_*.v | grep -v _SEQ_)
# shellcheck disable=SC2086
if ! python3 tests/gate_models.py --netlist "$netlist" --top calypso --kit $kit --own rtl/models/*.v \
    --wrappers "$build/thresholds.v" --list "$build/models.txt"; then
  exit 1
fi

# Bench build
start=$(date +%s)
# shellcheck disable=SC2046
if ! verilator --binary --timing --assert --x-initial unique --x-assign unique --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wwarn-PINMISSING \
    --top-module tb -Itb +define+CALYPSO_STRIPE_BITS=$stripe tb/calypso_tb.sv "$netlist" \
    $(cat "$build/models.txt") --Mdir "$build/obj" -o ../bench -j "$threads" > "$build/build.log" 2>&1; then
  echo "gate-level: the bench does not build, see $build/build.log"
  exit 1
fi
echo "gate-level: bench built in $(($(date +%s) - start)) s"
if grep "PINMISSING.*calypso_tb.sv" "$build/build.log"; then
  echo "gate-level: FAIL, a port of the netlist is left open by the bench"
  exit 1
fi

# Runs
# The runs are design.json's. The start state is set here, so a run's own start seed is dropped.
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
  | sed -E 's/ *\+verilator\+[^ ]*//g' | grep -E -- "${GATE_RUNS:-.}")

# "+test=random +seed=7" is named random_7
run_name() {
  echo "$1" | sed -E 's/\+test=//; s/ \+seed=/_/; s/ .*//'
}

run_one() {
  local seed=$1 arguments=$2 name log begin status seconds last
  name=$(run_name "$arguments")
  log=$build/runs/${name}_$seed.log
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$limit" "$build/bench" $arguments +period_ns=$period +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  # the simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    printf '%-12s %4s PASS %8.1f s\n' "$name" "$seed" "$seconds" > "$log.result"
  else
    printf '%-12s %4s FAIL %8.1f s  %s\n' "$name" "$seed" "$seconds" \
      "$(grep -m1 -E '^ERROR|%Error|BENCH FAIL' "$log" || echo "exit status $status")" > "$log.result"
  fi
}

start=$(date +%s)
rm -f "$build"/runs/*.result
for seed in "${seeds[@]}"; do
  for arguments in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$seed" "$arguments" &
  done
done
wait

# Results
echo "run          seed result  seconds  first error"
passed=0
failed=0
for seed in "${seeds[@]}"; do
  for arguments in "${runs[@]}"; do
    name=$(run_name "$arguments")
    result=$build/runs/${name}_$seed.log.result
    if [ -f "$result" ] && grep -q " PASS " "$result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    cat "$result" 2>/dev/null || printf '%-12s %4s FAIL no result\n' "$name" "$seed"
  done
done
echo "gate-level: ${#runs[@]} runs from ${#seeds[@]} start states in $(($(date +%s) - start)) s with $jobs jobs"
echo "gate-level: $passed passed, $failed failed"
test $failed -eq 0
