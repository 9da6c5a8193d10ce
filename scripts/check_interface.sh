#!/bin/bash
# Port timing of the hand-off timing models against flat timing, both modes at SS, TT and FF
# usage: scripts/check_interface.sh RESULTS_DIR SPEF VIEW_DIR OUT_DIR
# RESULTS_DIR holds 6_final.odb, SPEF is its sign-off extraction and VIEW_DIR
# holds the models written by scripts/write_views.sh. INTERFACE_JOBS sessions
# run side by side (default 3).

cd "$(dirname "$0")/.." || exit 1

fail() {
  echo "check_interface: FAIL ($*)"
  exit 1
}

if [ $# -ne 4 ]; then
  echo "usage: scripts/check_interface.sh RESULTS_DIR SPEF VIEW_DIR OUT_DIR"
  fail "wrong arguments"
fi
results=$(realpath -m "$1")
spef=$(realpath -m "$2")
views=$(realpath -m "$3")
out=$(realpath -m "$4")
jobs=${INTERFACE_JOBS:-3}
limit=${INTERFACE_TIMEOUT:-3600}

for tool in openroad sta tclsh timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"
for file in "$results/6_final.odb" "$spef"; do
  [ -f "$file" ] || fail "$file does not exist"
done
for mode in func shift; do
  for corner in ss tt ff; do
    model=$views/bdof_satd_${mode}_$corner.lib
    [ -f "$model" ] || fail "$model does not exist"
  done
done

# Results of an earlier run must not stand in for a session that stops.
rm -rf "$out/work" "$out/logs" "$out/check_interface.rpt"
mkdir -p "$out/work" "$out/logs" || fail "cannot write $out"
export INTERFACE_RESULTS=$results INTERFACE_SPEF=$spef INTERFACE_VIEWS=$views INTERFACE_OUT=$out
start=$(date +%s)

# Flat session, then the model session of the same mode and corner
pair() {
  local mode=$1 corner=$2
  local log=$out/logs/${mode}_$corner
  INTERFACE_STEP=flat INTERFACE_MODE=$mode INTERFACE_CORNER=$corner \
    timeout "$limit" openroad -threads 1 -exit -no_splash scripts/check_interface.tcl >"$log.flat.log" 2>&1
  if ! grep -q "^check_interface: flat $mode $corner done" "$log.flat.log"; then
    echo "$mode $corner: flat session stopped, see $log.flat.log"
    tail -n 3 "$log.flat.log"
    return 1
  fi
  grep "^$mode $corner" "$log.flat.log"
  INTERFACE_STEP=model INTERFACE_MODE=$mode INTERFACE_CORNER=$corner \
    timeout "$limit" sta -threads 1 -no_splash -exit scripts/check_interface.tcl >"$log.model.log" 2>&1
  if ! grep -q "^check_interface: model $mode $corner done" "$log.model.log"; then
    echo "$mode $corner: model session stopped, see $log.model.log"
    tail -n 3 "$log.model.log"
    return 1
  fi
}

running=0
for corner in ss tt ff; do
  for mode in func shift; do
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    pair $mode $corner &
    running=$((running + 1))
  done
done
wait

echo "check_interface: sessions took $(($(date +%s) - start)) s, report in $out/check_interface.rpt"

# The comparison reads every result and fails on a missing one.
INTERFACE_STEP=compare tclsh scripts/check_interface.tcl
