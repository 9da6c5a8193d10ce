#!/bin/bash
# Survivor search: [SURVIVORS_SEEDS=N] run.sh [--work DIR] [CHANGE ...]
#
# For each change (default: the five mutant survivors 2 4 13 24 31, then
# 'bad'), build the top-level testbench with a changed copy of the design
# beside it and run the bench's runs; the copy takes the same inputs, and
# every output and every enabled SRAM access is compared after the first
# reset of 8 cycles. A survivor passes when no run shows a difference
# (SEARCH SAME); 'bad' passes only when some run shows one (SEARCH DIFF),
# which shows that the search can see a change.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "SURVIVORS FAIL: $*"
  exit 1
}

work=$root/build/survivors
changes=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work)
      work=$(realpath -m "${2:?--work needs a folder}")
      shift 2
      ;;
    -*)
      fail "unknown option $1"
      ;;
    *)
      changes+=("$1")
      shift
      ;;
  esac
done
[ ${#changes[@]} -gt 0 ] || changes=(2 4 13 24 31 bad)
case "$work/" in
  "$(realpath -m "$root/build")"/?*) ;;
  *) fail "the work folder $work is not inside build/" ;;
esac
command -v verilator >/dev/null || fail "verilator is not installed"
build_limit=${SURVIVORS_BUILD_LIMIT:-900}
run_limit=${SURVIVORS_RUN_LIMIT:-300}

cd "$root"
mapfile -t rtl_files < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["files"]))
')
mapfile -t bench_files < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["files"]))
')
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL"
[ ${#bench_files[@]} -gt 0 ] || fail "design.json lists no bench"

# The bench's runs, with more seeds of the random and reset runs
runs=(
  "+test=edges +seed=1"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=11"
  "+test=random +seed=12"
  "+test=backpressure +seed=3"
  "+test=backpressure +seed=13"
  "+test=registers +seed=4"
  "+test=resets +seed=5"
  "+test=resets +seed=15"
  "+test=access_resets +seed=6"
  "+test=workload +seed=7"
  "+test=vectors"
)
# SURVIVORS_SEEDS=N adds N more seeds of each of the random, backpressure
# and reset runs (seeds 100 on), for a longer search than make ci's
extra=${SURVIVORS_SEEDS:-0}
[[ "$extra" =~ ^[0-9]+$ ]] || fail "SURVIVORS_SEEDS must be a count, not '$extra'"
for ((seed = 100; seed < 100 + extra; seed++)); do
  runs+=("+test=random +seed=$seed" "+test=backpressure +seed=$seed" "+test=resets +seed=$seed")
done

rm -rf "$work"
mkdir -p "$work"

# One change: its copy, its build and its runs. The summary goes to
# DIR/summary.txt and the verdict, 0 or 1, to DIR/status.
search() {
  local change=$1
  local dir=$work/$change
  local status=0
  local seen_diff=0
  local code run name
  mkdir -p "$dir"
  exec > "$dir/summary.txt" 2>&1
  echo 1 > "$dir/status"
  if ! python3 tests/survivors/make_copy.py "$change" "$dir/rtl" > "$dir/copy.log" 2>&1; then
    echo "SURVIVORS FAIL copy $change: $(tail -n 1 "$dir/copy.log")"
    return
  fi
  mapfile -t copy_files < "$dir/rtl/files.txt"
  set +e
  timeout "$build_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    -j "${SURVIVORS_JOBS:-2}" --Mdir "$dir/obj" -o survivor_tb --top-module survivor_tb \
    "$root/tb/scan/scan_icg.sv" "$root/tb/gates/icg_model.sv" "${rtl_files[@]}" rtl/fakeram7_64x256_model.sv \
    "${copy_files[@]}" "${bench_files[@]}" tests/survivors/survivor_tb.sv > "$dir/build.log" 2>&1
  code=$?
  set -e
  if [ $code -ne 0 ]; then
    echo "SURVIVORS FAIL copy $change: verilator could not build the search (status $code), see $dir/build.log"
    return
  fi

  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    set +e
    # shellcheck disable=SC2086
    timeout "$run_limit" "$dir/obj/survivor_tb" $run +period_ns=1 > "$dir/$name.log" 2>&1
    code=$?
    set -e
    if [ $code -ne 0 ]; then
      echo "SURVIVORS FAIL copy $change, $run: exit status $code, see $dir/$name.log"
      status=1
    elif ! grep -q '^BENCH PASS' "$dir/$name.log"; then
      echo "SURVIVORS FAIL copy $change, $run: the testbench did not pass, see $dir/$name.log"
      status=1
    elif grep -q '^SEARCH SAME' "$dir/$name.log"; then
      echo "copy $change, $run: $(grep '^SEARCH SAME' "$dir/$name.log")"
    elif grep -q '^SEARCH DIFF [0-9]' "$dir/$name.log"; then
      seen_diff=1
      echo "copy $change, $run: $(grep '^SEARCH DIFF [0-9]' "$dir/$name.log")"
      grep -m1 '^SEARCH DIFF at' "$dir/$name.log" | sed 's/^/    /'
    else
      echo "SURVIVORS FAIL copy $change, $run: $(grep -m1 '^SEARCH FAIL' "$dir/$name.log" || echo 'no verdict')"
      status=1
    fi
  done

  if [ "$change" = bad ]; then
    if [ $seen_diff -eq 1 ]; then
      echo "copy bad: the search shows the change, as it must"
    else
      echo "SURVIVORS FAIL copy bad: no run showed the change"
      status=1
    fi
  elif [ $seen_diff -eq 1 ]; then
    echo "SURVIVORS FAIL copy $change: a run shows the change at a port or an SRAM pin"
    status=1
  fi
  echo $status > "$dir/status"
}

# The changes side by side, each in its own folder
pids=()
for change in "${changes[@]}"; do
  search "$change" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

status=0
for change in "${changes[@]}"; do
  cat "$work/$change/summary.txt" 2>/dev/null || echo "SURVIVORS FAIL copy $change: no summary"
  [ "$(cat "$work/$change/status" 2>/dev/null)" = 0 ] || status=1
done
[ $status -eq 0 ] && echo "SURVIVORS PASS: ${changes[*]}"
exit $status
