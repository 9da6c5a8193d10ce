#!/bin/sh
# Hand-off timing models and constraints of a final database: the two
# modes' constraints and a timing model for each mode at SS, TT and FF,
# each in an OpenROAD session of its own, side by side
# usage: scripts/write_views.sh RESULTS SPEF VIEW_DIR LOG_DIR
# RESULTS holds 6_final.odb; SPEF is the sign-off extraction of it.

cd "$(dirname "$0")/.." || exit 1
if [ $# -ne 4 ]; then
  echo "usage: scripts/write_views.sh RESULTS SPEF VIEW_DIR LOG_DIR"
  exit 1
fi
results=$1
spef=$2
view_dir=$3
log_dir=$4
for file in "$results/6_final.odb" "$spef"; do
  if [ ! -f "$file" ]; then
    echo "write_views: FAIL, $file does not exist"
    exit 1
  fi
done
mkdir -p "$view_dir" "$log_dir" || exit 1

pids=""
names=""
start() {
  name=$1
  shift
  env VIEW_RESULTS="$results" VIEW_SPEF="$spef" VIEW_DIR="$view_dir" "$@" \
    openroad -exit -no_splash scripts/write_views.tcl > "$log_dir/$name.log" 2>&1 &
  pids="$pids $!"
  names="$names $name"
}
for mode in func shift; do
  start "sdc_$mode" VIEW_STEP=sdc VIEW_MODE=$mode
  for corner in ss tt ff; do
    start "model_${mode}_$corner" VIEW_STEP=model VIEW_MODE=$mode VIEW_CORNER=$corner
  done
done

status=0
set -- $names
for pid in $pids; do
  name=$1
  shift
  if ! wait "$pid"; then
    echo "write_views: FAIL, $name stopped, see $log_dir/$name.log"
    status=1
  elif ! grep -q "^write_views: " "$log_dir/$name.log"; then
    echo "write_views: FAIL, $name wrote nothing, see $log_dir/$name.log"
    status=1
  else
    grep "^write_views: " "$log_dir/$name.log"
  fi
done
exit $status
