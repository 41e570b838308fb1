#!/usr/bin/env bash
# four-state reset simulation of drf_top in Icarus; arguments go to the simulation as plusargs (+reset_edges=2)
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/reset_sim}
mkdir -p "$build"

fail() {
  echo "FAIL reset_sim: $*"
  exit 1
}

files=$(python3 -c 'import glob, json
for pattern in json.load(open("design.json"))["files"]:
    found = sorted(glob.glob(pattern))
    if not found:
        raise SystemExit("no file matches " + pattern)
    print("\n".join(found))') || fail "design.json does not list the RTL"

# Icarus 13 rejects loop-variable indices into multi-dimensional packed arrays and an enum assigned
# from a conditional, so Yosys elaborates the RTL first. proc alone keeps every flop without an
# initial value, and the kit cells stay instances for the models in tests/cases/reset/cells.v.
TMPDIR=/tmp yosys -q -l "$build/elaborate.log" -p "read_verilog -lib tests/cases/reset/cells.v; \
  read_slang --top drf_top $(echo $files); hierarchy -check -top drf_top; proc; opt_clean; \
  write_verilog -noattr $build/drf_top_elaborated.v" > /dev/null 2>&1 \
  || { tail -20 "$build/elaborate.log"; fail "Yosys cannot elaborate the RTL"; }
if grep -q "^ *initial" "$build/drf_top_elaborated.v"; then
  fail "the elaborated design gives some flops an initial value"
fi

iverilog -g2012 -o "$build/reset_tb.vvp" -s reset_tb tests/cases/reset/cells.v rtl/drf_pkg.sv \
  "$build/drf_top_elaborated.v" tests/cases/reset/reset_tb.sv > "$build/compile.log" 2>&1 \
  || { head -20 "$build/compile.log"; fail "the testbench does not compile"; }
if grep -q -i "sorry\|error" "$build/compile.log"; then
  head -20 "$build/compile.log"
  fail "Icarus left a construct out"
fi

timeout 600 vvp -n "$build/reset_tb.vvp" "$@" > "$build/sim.log" 2>&1
status=$?
cat "$build/sim.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status"

# every line must be the testbench's own
unexpected=$(grep -v -E '^(INFO |PASS reset_sim|FAIL reset_sim|port |[a-z_]+ +[0-9]|[a-z_]+ +never sampled)' "$build/sim.log" \
  | grep -v -E '\$finish called at' || true)
[ -z "$unexpected" ] || fail "unexpected simulator output: $(echo "$unexpected" | head -1)"
grep -q '^FAIL reset_sim' "$build/sim.log" && exit 1
grep -q '^PASS reset_sim' "$build/sim.log" || fail "no result line"
exit 0
