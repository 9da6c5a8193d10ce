#!/bin/bash
# Scan shift simulation: check_scan_shift.sh DATABASE CHAIN_LIST [WORK_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=$(realpath "$1")
chains=$(realpath "$2")
work=$(realpath -m "${3:-$root/build/scan/shift}")
threads=${SCAN_THREADS:-4}
libs=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$odb" ] || fail "no database $odb"
[ -f "$chains" ] || fail "no chain list $chains"
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# netlist and stand-in models
SCAN_ODB=$odb SCAN_DIR=$work openroad -exit -no_init "$root/scripts/check_scan_shift.tcl" \
  > "$work/netlist.log" 2>&1 || fail "openroad could not write the netlist, see $work/netlist.log"
top=$(awk '$1 == "top" { print $2 }' "$work/netlist.log")
[ -n "$top" ] || fail "no top module in $work/netlist.log"

# cell models from the kit's Liberty, every Vt flavour
shopt -s nullglob
liberty=("$libs"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*)
[ ${#liberty[@]} -eq 15 ] || fail "expected 15 Liberty files in $libs, found ${#liberty[@]}"
for file in "${liberty[@]}"; do
  echo "read_liberty -ignore_miss_func $file"
done > "$work/cells.ys"
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || fail "yosys could not read the Liberty files"

# every scan flop of the netlist is in exactly one chain
sort "$work/scan_flops.txt" > "$work/netlist_flops.txt"
awk '!/^#/ { print $3 }' "$chains" | sort > "$work/chain_flops.txt"
[ -s "$work/netlist_flops.txt" ] || fail "the netlist has no scan flops"
if ! cmp -s "$work/netlist_flops.txt" "$work/chain_flops.txt"; then
  diff "$work/netlist_flops.txt" "$work/chain_flops.txt" | head -10 || true
  fail "the chain list and the netlist hold different scan flops"
fi

# chain lengths
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -v c=$chain '!/^#/ && $1 == c' "$chains" | wc -l)
  [ "$length" -gt 0 ] || fail "chain $chain is empty in $chains"
  lengths+=("+length$chain=$length")
done

# build and run
verilator --binary -j "$threads" --top-module scan_shift_tb -DSCAN_DUT="$top" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -CFLAGS -O1 \
  --Mdir "$work/obj" -o scan_shift \
  "$work/cells.v" "$work/standin.v" "$work/netlist.v" \
  "$root/tb/scan/scan_icg.sv" "$root/tb/scan/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1 || fail "verilator could not build the bench, see $work/build.log"
built=$(date +%s)

set +e
"$work/obj/scan_shift" "${lengths[@]}" > "$work/run.log" 2>&1
status=$?
set -e
cat "$work/run.log"
end=$(date +%s)
echo "build $((built - start)) s, run $((end - built)) s"
[ $status -eq 0 ] && grep -q '^SCAN PASS' "$work/run.log" || fail "exit status $status"
