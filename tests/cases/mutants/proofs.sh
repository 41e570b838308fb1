#!/usr/bin/env bash
# proofs that two of the top's mutants change no output, each with a bad input on which it must fail:
# tests/cases/mutants/proofs.sh [CASE...]
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${OUT_DIR:-build/mutant_proofs}
here=tests/cases/mutants
mkdir -p "$out"
status=0

# copy the files of a proof into its folder
stage() {
  local case=$1
  shift
  rm -rf "${out:?}/$case"
  mkdir -p "$out/$case"
  cp "$@" "$out/$case/"
}

# copy an RTL file as module NAME_mutant with edits, each of which must take once
mutate() {
  local case=$1 file=$2
  shift 2
  python3 - "rtl/$file" "$out/$case/${file%.sv}_mutant.sv" "$@" <<'EOF' || { echo "FAIL $case: an edit does not take on rtl/$file"; return 1; }
import re, sys
source, target, *edits = sys.argv[1:]
module = source.split("/")[-1][:-3]
text, renamed = re.subn(rf"\bmodule {module}\b", f"module {module}_mutant", open(source).read())
if renamed != 1:
    raise SystemExit(1)
for old, new in zip(edits[0::2], edits[1::2]):
    if text.count(old) != 1:
        raise SystemExit(1)
    text = text.replace(old, new)
open(target, "w").write(text)
EOF
}

# run one task; expect is pass or fail, and anything else the solver returns is a failure
prove() {
  local case=$1 sby=$2 task=$3 expect=$4 rc want
  (cd "$out/$case" && sby -f "$sby" "$task" > "$task.log" 2>&1)
  rc=$?
  [ "$expect" = pass ] && want=0 || want=2
  local result
  result=$(grep -h "DONE (" "$out/$case/$task.log" | tail -1 | sed 's/.*DONE (\([A-Z]*\).*/\1/')
  local where
  where=$(grep -h "failed assertion\|successful proof\|reached cover\|unreached cover" "$out/$case/$task.log" | head -3 | sed 's/.*summary: *//' | tr '\n' ';')
  if [ "$rc" -eq "$want" ]; then
    echo "PASS $case $task: ${result:-no result}, as required ($where)"
  else
    echo "FAIL $case $task: ${result:-no result} (rc $rc), required $expect (see $out/$case/$task.log)"
    status=1
  fi
}

cases=${*:-wqueue wqueue_bad register_port}
for case in $cases; do
  case $case in
    wqueue)
      # the merge delay counter of entry 0 with bit 1 of its decrement inverted, as the mutant check draws it
      stage wqueue rtl/drf_pkg.sv rtl/drf_clock_gate.sv rtl/drf_ctrl_wqueue.sv tests/cases/scan/clock_gate.v \
        $here/wqueue_miter.sv $here/wqueue.sby
      mutate wqueue drf_ctrl_wqueue.sv "  import drf_pkg::*;
(" "  import drf_pkg::*;
#(parameter logic [WQ_DEPTH-1:0] MUTATED = '0)
(" "delay[q] <= delay[q] - 2'd1;" "delay[q] <= (delay[q] - 2'd1) ^ {MUTATED[q], 1'b0};" || { status=1; continue; }
      prove wqueue wqueue.sby prove pass
      prove wqueue wqueue.sby cover pass
      ;;
    wqueue_bad)
      # bit 0 instead: the counter runs 2, 0 and the merged write is requested an edge early
      stage wqueue_bad rtl/drf_pkg.sv rtl/drf_clock_gate.sv rtl/drf_ctrl_wqueue.sv tests/cases/scan/clock_gate.v \
        $here/wqueue_miter.sv $here/wqueue.sby
      mutate wqueue_bad drf_ctrl_wqueue.sv "  import drf_pkg::*;
(" "  import drf_pkg::*;
#(parameter logic [WQ_DEPTH-1:0] MUTATED = '0)
(" "delay[q] <= delay[q] - 2'd1;" "delay[q] <= (delay[q] - 2'd1) ^ {1'b0, MUTATED[q]};" || { status=1; continue; }
      prove wqueue_bad wqueue.sby prove fail
      prove wqueue_bad wqueue.sby differ fail
      ;;
    register_port)
      # '~request_sync' stuck at 0 where the dropped-answer flag is set, as the mutant check draws it
      stage register_port rtl/drf_pkg.sv rtl/drf_clock_gate.sv rtl/drf_sync.sv rtl/drf_reset_sync.sv \
        rtl/drf_ctrl_regs.sv rtl/drf_top_register_port.sv tests/cases/scan/clock_gate.v \
        $here/register_port_miter.sv $here/register_port.sby
      mutate register_port drf_top_register_port.sv "dropped <= ~issue & (dropped | (busy & ~request_sync));" \
        "dropped <= ~issue & (dropped | (busy & 1'b0));" || { status=1; continue; }
      prove register_port register_port.sby spec_prove pass
      prove register_port register_port.sby margin_prove pass
      prove register_port register_port.sby spec_cover pass
      # the bad input: the same mutant with the clock ratio left free
      prove register_port register_port.sby free_prove fail
      prove register_port register_port.sby free_differ fail
      # and with a csr_clk period of 1.5 clk periods, where clk is still the faster clock
      prove register_port register_port.sby near_differ fail
      ;;
    *)
      echo "FAIL $case: no such case"
      status=1
      ;;
  esac
done
exit $status
