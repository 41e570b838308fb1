#!/usr/bin/env bash
# the project's own checks on the routed levels: scripts/own_checks.sh [eco] [flat] [clock] [ir] [power] [slvt] [hold] [scan] [reset]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT_DIR:-build/own_checks}
threads=${THREADS:-4}
checks=${*:-eco flat clock ir power slvt hold scan reset}
mkdir -p "$out"
status=0

# one check's log, with its result lines shown; no result line is a failure too
run() {
  local name=$1
  shift
  echo "INFO $name: $*"
  "$@" > "$out/$name.log" 2>&1
  local code=$?
  grep -h "^\(PASS\|FAIL\|FIGURE\)" "$out/$name.log"
  if ! grep -q "^\(PASS\|FAIL\)" "$out/$name.log"; then
    echo "FAIL $name: no result line (see $out/$name.log)"
    code=1
  fi
  [ $code -eq 0 ] || status=1
}

for check in $checks; do
  case $check in
    eco)
      for level in drf_slice drf_ctrl drf_top; do
        run eco_$level env LEVEL=$level BUILD_DIR=build/$level THREADS=$threads \
          openroad -no_init -no_splash -exit scripts/eco_headroom.tcl
      done ;;
    flat)
      for corner in slow fast; do
        run flat_$corner env CORNER=$corner OUT_DIR=$out sta -no_init -no_splash -exit scripts/flat_timing.tcl
      done ;;
    clock)
      # skew is judged at SS and at FF, where the wire-dominated top tree and the cell-dominated partition
      # trees part the most
      for corner in slow fast; do
        run clock_tree_$corner env CORNER=$corner sta -no_init -no_splash -exit scripts/clock_tree.tcl
      done ;;
    ir)
      run ir_split python3 scripts/ir_split.py ;;
    power)
      run power_split python3 scripts/power_split.py --out "$out/power" -j "$threads" ;;
    slvt)
      for level in drf_slice drf_ctrl drf_top; do
        run slvt_$level env LEVEL=$level BUILD_DIR=build/$level openroad -no_init -no_splash -exit scripts/slvt_share.tcl
      done ;;
    hold)
      for level in drf_slice drf_ctrl drf_top; do
        run hold_$level env LEVEL=$level BUILD_DIR=build/$level openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
      done ;;
    scan)
      run scan_sim env BUILD_DIR=$out/scan_sim scripts/scan_sim.sh --database drf_slice=build/drf_slice/final.odb \
        --database drf_ctrl=build/drf_ctrl/final.odb --database drf_top=build/drf_top/final.odb ;;
    reset)
      # the four-state reset simulation of the RTL, which CI also runs
      run reset_sim env BUILD_DIR=$out/reset_sim scripts/reset_sim.sh ;;
    *)
      echo "no check $check: eco, flat, clock, ir, power, slvt, hold, scan or reset"
      exit 2 ;;
  esac
done
exit $status
