#!/usr/bin/env bash
# each of the stepping's own checks must fail on its bad input: tests/cases/eco/bad_inputs.sh [CASE...]
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/eco
out=${OUT_DIR:-build/eco/bad}
level=${LEVEL:-drf_ctrl}
base_odb=${BASE_ODB:-build/$level/final.odb}
openroad_run="openroad -no_init -no_splash -exit"
mkdir -p "$out"
status=0

# the check must exit non-zero with a FAIL line that matches the pattern
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the check passed (see $out/$name.log)"
    status=1
  elif grep -q -E "$pattern" "$out/$name.log"; then
    grep -h -E "$pattern" "$out/$name.log" | head -1
    echo "PASS $name: the check fails on its bad input"
  else
    echo "FAIL $name: the check failed, but not with '$pattern' (see $out/$name.log)"
    status=1
  fi
}

# a database damaged in one way, checked against the one it came from
damaged() {
  local what=$1
  if ! WHAT=$what IN_ODB=$base_odb OUT_ODB=$out/$what.odb $openroad_run $cases/damage.tcl > "$out/damage_$what.log" 2>&1; then
    echo "no damaged copy of $base_odb" >> "$out/damage_$what.log"
  fi
  LEVEL=$level BASE_ODB=$base_odb ECO_ODB=$out/$what.odb $openroad_run scripts/eco_freeze.tcl
}

for name in ${*:-targets_base share_over share_missing grid_removed macro_moved clock_rewired}; do
  case $name in
    targets_base)
      expect_fail $name "^FAIL targets/.*hold uncertainty \\[5.0\\] ps" \
        python3 scripts/eco_targets.py $cases/targets_base.toml ;;
    share_over)
      expect_fail $name "^FAIL share/.*% of 29320 base cells" \
        python3 scripts/eco_share.py $cases/share_over.json $cases/share_base.json ;;
    share_missing)
      expect_fail $name "^FAIL share/.*: no cells_added" \
        python3 scripts/eco_share.py $cases/share_missing.json $cases/share_base.json ;;
    grid_removed)
      expect_fail $name "^FAIL grid/$level" damaged grid ;;
    macro_moved)
      expect_fail $name "^FAIL macros/$level" damaged macro ;;
    clock_rewired)
      expect_fail $name "^FAIL clocks/$level" damaged clock ;;
    *)
      echo "FAIL $name: no such case"
      status=1 ;;
  esac
done
exit $status
