#!/usr/bin/env bash
# Build the bench at each stripe width given (all three by default) and run all its runs
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tests}
threads=${THREADS:-4}
period=${PERIOD_NS:-0.709}
# The C++ of the bench is built without optimization: at the simulator's default level one
# file of it takes about 40 minutes to compile, and 2 minutes without, for runs about half as fast.
BENCH_MAKEFLAGS=${BENCH_MAKEFLAGS-OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0}
widths=("$@")
if [ ${#widths[@]} -eq 0 ]; then
  widths=(128 256 512)
fi

# the runs of the bench, as sign-off runs them at the default width
runs=(
  "+test=workload"
  "+test=registers"
  "+test=ingress"
  "+test=grants"
  "+test=envelopes"
  "+test=queues"
  "+test=reset +verilator+rand+reset+2 +verilator+seed+5"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=random +seed=7"
  "+test=random +seed=52"
  # directed runs beyond the twelve of sign-off
  "+test=limit_lowered"
  "+test=shared_queue_wait"
  "+test=shared_cell_free"
  # Seeds that failed once in the random regression over seeds 1001 to 4000. Sign-off takes
  # twelve runs at most, so they run here. 2031, 2346, 2465, 2676 and 3966 tripped the
  # link-entry check through a scan read past the end of its range.
  "+test=random +seed=1005"
  "+test=random +seed=1070"
  "+test=random +seed=1090"
  "+test=random +seed=1092"
  "+test=random +seed=1107"
  "+test=random +seed=1166"
  "+test=random +seed=2031"
  "+test=random +seed=2145"
  "+test=random +seed=2346"
  "+test=random +seed=2465"
  "+test=random +seed=2676"
  "+test=random +seed=2818"
  "+test=random +seed=2836"
  "+test=random +seed=3313"
  "+test=random +seed=3814"
  "+test=random +seed=3966"
  # first envelopes behind short bursts, back-to-back bursts, small cells and expired grants
  "+test=behind_short_burst"
  "+test=behind_short_burst_lead32"
  "+test=behind_short_burst_tick3"
  "+test=behind_short_burst_shared"
  "+test=back_to_back"
  "+test=small_cells"
  # frames of 8 bytes with the PCS ready in 3 of 7 cycles, which need the 2-cycle link walk
  "+test=small_cells_fast"
  "+test=expired_reserved"
  # bursts behind 3-word and 2-word bursts, and first envelopes of back-to-back bursts at 512 bits
  "+test=chain_after_3_words"
  "+test=chain_after_2_words"
  "+test=chain_cut_512"
  # Frames of 8 to 10 bytes with the PCS ready in 3 of 7 cycles, at every width.
  "+test=small_cells_8_10"
  # Envelopes sized with the margin floor over frames of 11 to 40 bytes. The draw of seed 1
  # cuts quanta at 512 bits, and the same input must pass at 128 and 256.
  "+test=margin_floor_512 +seed=1"
  # A shared first cell of queue 6 that must be freed while one of queue 4 still waits.
  "+test=held_cell_order"
  # frames of 17 and 18 bytes whose cells all lie in one bank group, PCS ready in 3 of 7 cycles
  "+test=one_group_cells"
  # the grant behind the head crossing its leads near the end of the burst before
  "+test=behind_lead_crossing"
  # both channels on ranges of 8-byte frames in one bank group while writes of that group wait
  "+test=one_group_both_channels"
  # both channels on ranges of frames of 8 to 10 bytes, after the free list has left its reset order
  "+test=both_channels_small"
  # The first envelope of a grant behind the head, whose fetch waits for the range ahead while
  # the other channel reads frames of 8 to 10 bytes, with 1 and 0 sync words.
  "+test=behind_fetch_busy"
  # both channels on two queues of 8-byte frames whose link entries share two macros, PCS ready in 3 of 7 cycles
  "+test=both_channels_macro_pairs"
  # both channels on frames of 8 to 10 bytes behind frames of 1985 bytes, in two settings of six rounds
  "+test=both_channels_two_macros"
  # both channels on two queues of 8-byte frames whose link entries share one macro
  "+test=both_channels_one_macro"
  # listed miss: the same macro with ingress during the bursts takes both channels' link reads and
  # the link writes of the cells that ingress takes
  "+test=both_channels_one_macro_ingress"
  # both channels on frames of 8 to 10 bytes from a full buffer while ingress takes the cells back,
  # so that the free list runs empty while chains are open
  "+test=chains_list_empty"
)

rtl=(rtl/calypso_pkg.sv)
for file in $(ls rtl/*.sv | sort); do
  [ "$file" = rtl/calypso_pkg.sv ] || rtl+=("$file")
done
rtl+=(rtl/models/*.v)

failed=0
for width in "${widths[@]}"; do
  dir=$build/stripe_$width
  mkdir -p "$dir"
  # The link-entry check is bound inside the link manager. Only these RTL builds define it,
  # because the sign-off command's bench may not reach inside the design and its netlists
  # have no link manager.
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb -Itb \
      +define+CALYPSO_STRIPE_BITS=$width +define+CALYPSO_LINK_CHECK +define+CALYPSO_DIRECTED_RUNS tb/calypso_tb.sv "${rtl[@]}" \
      --Mdir "$dir/obj" -o ../bench -j "$threads" ${BENCH_MAKEFLAGS:+-MAKEFLAGS "$BENCH_MAKEFLAGS"} \
      > "$dir/build.log" 2>&1; then
    echo "STRIPE_BITS $width: the bench does not build, see $dir/build.log"
    failed=1
    continue
  fi
  for run in "${runs[@]}"; do
    name=$(echo "${run#+}" | sed 's/ +/,/g; s/+//g')
    log=$dir/$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$dir/bench" $run +period_ns=$period > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # the simulator's own closing lines start with "- "
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      printf 'STRIPE_BITS %s %-40s PASS %6.1f s\n' "$width" "$name" "$seconds"
    else
      printf 'STRIPE_BITS %s %-40s FAIL %6.1f s  %s\n' "$width" "$name" "$seconds" \
        "$(grep -m1 -E '^ERROR|%Error|BENCH FAIL' "$log")"
      failed=1
    fi
  done
done
exit $failed
