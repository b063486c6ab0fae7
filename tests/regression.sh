#!/usr/bin/env bash
# Random runs of the bench over a range of seeds: tests/regression.sh WIDTH FIRST_SEED LAST_SEED
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: tests/regression.sh WIDTH FIRST_SEED LAST_SEED" >&2
  exit 2
fi
width=$1
first=$2
last=$3
build=${BENCH_BUILD:-build/tests}
jobs=${BENCH_JOBS:-4}
period=${PERIOD_NS:-0.709}
bench=$build/stripe_$width/bench
out=$build/regression/stripe_$width
results=${RESULTS:-$build/regression/stripe_${width}_${first}_${last}.txt}

# A missing or stale bench is built with its own runs, which must pass first.
if [ ! -x "$bench" ] || [ -n "$(find tb rtl tests/cases -newer "$bench" -type f | head -1)" ]; then
  BENCH_BUILD=$build tests/run_stripes.sh "$width" || exit 1
fi
mkdir -p "$out"

# one seed: its log, and one line in seed_N.result
run_seed() {
  local seed=$1
  local log=$out/seed_$seed.log
  local start status seconds last verdict first_error
  rm -f "$out/seed_$seed.result"
  start=$(date +%s.%N)
  timeout 900 "$bench" +test=random +seed="$seed" +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -1)
  first_error=""
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    first_error=$(grep -m1 -E '^ERROR|%Error|Assertion failed|BENCH FAIL' "$log")
    [ $status -eq 124 ] && first_error="stopped after 900 s"
    [ -n "$first_error" ] || first_error="exit status $status, last line: $last"
  fi
  printf '%s %s %s %.1f%s\n' "$seed" "$width" "$verdict" "$seconds" "${first_error:+ $first_error}" > "$out/seed_$seed.result"
}
export -f run_seed
export out width bench period

start=$(date +%s)
seq "$first" "$last" | xargs -P "$jobs" -I{} bash -c 'run_seed {}'

mkdir -p "$(dirname "$results")"
{
  echo "# seed width verdict seconds first-error"
  for seed in $(seq "$first" "$last"); do
    cat "$out/seed_$seed.result" 2>/dev/null || echo "$seed $width FAIL 0.0 no result"
  done
} > "$results"
passed=$(grep -c -E '^[0-9]+ [0-9]+ PASS' "$results")
failed=$(grep -c -E '^[0-9]+ [0-9]+ FAIL' "$results")
summary="regression: $passed passed, $failed failed"
echo "# $summary" >> "$results"
grep -E '^[0-9]+ [0-9]+ FAIL' "$results"
echo "STRIPE_BITS $width, seeds $first to $last, $jobs jobs, $(( $(date +%s) - start )) s, results in $results"
echo "$summary"
[ "$failed" -eq 0 ]
