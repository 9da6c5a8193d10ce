#!/bin/sh
# Clock insertion delay and skew at every corner and mode, one openroad session each
# Environment: CLOCK_TREE_ODB, CLOCK_TREE_SPEF, CHECK_LOGS (default build/checks)

cd "$(dirname "$0")/.." || exit 1
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
logs=${CHECK_LOGS:-build/checks}
mkdir -p "$logs" || exit 1

# Library sets of the corners, as the flow's own configuration gives them
libraries() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=build/flow "print-$1" 2>/dev/null | sed -n "s/^$1: //p"
}
slow=$(libraries SLOW_LIB_FILES)
fast=$(libraries FAST_LIB_FILES)
if [ -z "$slow" ] || [ -z "$fast" ]; then
  echo "check_clock_tree: FAIL, the flow configuration gave no slow or fast libraries"
  exit 1
fi

# The typical corner, which the flow does not load, takes the slow list's
# libraries at TT
typical=$(echo "$slow" | sed 's/_SS_/_TT_/g')

failed=0
for corner in slow typical fast; do
  case $corner in
    slow) libs=$slow ;;
    typical) libs=$typical ;;
    fast) libs=$fast ;;
  esac
  for mode in func shift; do
    log=$logs/clock_tree_${corner}_$mode.log
    CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_LIBS=$libs \
      openroad -exit -no_splash scripts/check_clock_tree.tcl >"$log" 2>&1
    status=$?
    grep -E "^(PASS|FAIL|$corner $mode)" "$log" | head -n 20
    if [ $status -ne 0 ] || ! grep -q "^PASS $corner $mode" "$log"; then
      failed=$((failed + 1))
    fi
    # A session without a verdict crashed or stopped early.
    if ! grep -q -E "^(PASS|FAIL)" "$log"; then
      echo "FAIL $corner $mode: openroad exited with $status and no verdict, log in $log"
      tail -n 5 "$log"
    fi
  done
done

if [ $failed -gt 0 ]; then
  echo "check_clock_tree: FAIL, $failed of 6 corner and mode runs"
  exit 1
fi
echo "check_clock_tree: PASS, 6 corner and mode runs"
