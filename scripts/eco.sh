#!/bin/sh
# ECO round on a routed run: repair with the sign-off extraction, route the
# touched nets, then the flow's final report and GDS in the eco variant
# usage: scripts/eco.sh WORK_HOME SPEF [HOLD_MARGIN_PS [SLEW_MARGIN_PERCENT]]
# Environment: NUM_CORES (the Makefile passes its own), FLOW_HOME,
# ECO_SETUP_MARGIN (ps, default 15)

cd "$(dirname "$0")/.." || exit 1
if [ $# -lt 2 ]; then
  echo "usage: scripts/eco.sh WORK_HOME SPEF [HOLD_MARGIN_PS [SLEW_MARGIN_PERCENT]]"
  exit 1
fi
work=$1
spef=$2
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
base=$work/results/asap7/bdof_satd/base
for file in "$base/6_final.odb" "$base/6_final.sdc" "$spef"; do
  if [ ! -f "$file" ]; then
    echo "eco: FAIL, $file does not exist"
    exit 1
  fi
done

orfs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk \
    WORK_HOME="$work" FLOW_VARIANT=eco NUM_CORES="${NUM_CORES:-8}" \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' "$@"
}

# The eco variant starts empty
rm -rf "$work/results/asap7/bdof_satd/eco" "$work/logs/asap7/bdof_satd/eco" \
  "$work/reports/asap7/bdof_satd/eco" "$work/objects/asap7/bdof_satd/eco"

# Hold is repaired to 10 ps: every signal net is routed again after the
# repair, which moves short paths by a few ps, and the block's hold is read
# again at the top with its neighbours' timing. Setup is repaired to 15 ps
# for the same reason: route13's routed database read +4.5 ps on the
# extraction, which a round without a setup margin leaves alone; with 15 ps
# one threshold voltage swap takes it to +21.3 ps (a copy of route13's round
# stopped after its repairs).
ECO_SOURCE=$base/6_final.odb ECO_SDC=$base/6_final.sdc ECO_SPEF=$spef \
ECO_HOLD_MARGIN=${3:-10} ECO_SLEW_MARGIN=${4:-5} ECO_SETUP_MARGIN=${ECO_SETUP_MARGIN:-15} \
  orfs run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco || exit 1
orfs do-6_report do-gds || exit 1
# The ECO adds buffers on some scan hops but keeps each chain's flops in order
cp "$base/scan_chains.txt" "$work/results/asap7/bdof_satd/eco/" || exit 1
echo "eco: done, results in $work/results/asap7/bdof_satd/eco"
