#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}

# --break checks each miter, outputs only, against a mutation that does
# change them, and passes only when all three checks fail
expect_fail=0
build=build/own/mutants
mode="prove"
defines=""
if [ "${1:-}" = "--break" ]; then
  expect_fail=1
  build=build/own/mutants-bad
  mode="bmc"
  defines="-D OUTPUTS_ONLY -D NO_BUSY"
fi
rm -rf "$build"
mkdir -p "$build"

# Copy a module under the name NAME_mutant with one line changed. The change
# applies to the first match of OLD after the first line matching AFTER.
mutate() {
  local name=$1 after=$2 old=$3 new=$4
  local out=$build/${name}_mutant.sv
  awk -v after="$after" -v old="$old" -v new="$new" '
    !seen && index($0, after) { seen = 1 }
    seen && !done && index($0, old) {
      at = index($0, old)
      $0 = substr($0, 1, at - 1) new substr($0, at + length(old))
      done = 1
    }
    { print }' "rtl/$name.sv" | sed "s/^module $name /module ${name}_mutant /" > "$out"
  if [ "$(diff "rtl/$name.sv" "$out" | grep -c '^[<>]')" != 4 ]; then
    echo "PROOF FAIL: the mutation of $name was not applied"
    exit 1
  fi
}

# MUTANTS
# trace: issue_first set instead of cleared by clear
# latency: bit 15 of cycle_count inverted while held
# --break: surv_rreq set by clear, bit 15 inverted while running, and the
# detector's gate without busy (NO_BUSY in the miter)
if [ $expect_fail = 0 ]; then
  mutate brx_det_trace "end else if (clear) begin" "issue_first <= 1'b0;" "issue_first <= 1'b1;"
  mutate brx_corr_latency "else if (run)" "cycle_count <= cycle_count + 16'd1;" \
    "cycle_count <= cycle_count + 16'd1; else cycle_count <= cycle_count ^ 16'h8000;"
else
  mutate brx_det_trace "end else if (clear) begin" "surv_rreq   <= 1'b0;" "surv_rreq   <= 1'b1;"
  mutate brx_corr_latency "else if (run)" "cycle_count <= cycle_count + 16'd1;" \
    "cycle_count <= (cycle_count + 16'd1) ^ 16'h8000;"
fi

# PROOFS
# Every flop starts at zero, as in sign-off's own equivalence check. Each
# miter asserts its own induction invariant, so k-induction proves it at a
# small depth. The detector miter models the clock gate's latch, so it needs
# multiclock and twice the depth.
status=0
prove() {
  local miter=$1 clocks=$2 depth=$3
  shift 3
  local sources="$*"
  {
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    echo "multiclock $clocks"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang $defines $(for file in $sources; do basename "$file"; done | tr '\n' ' ')--top ${miter}_miter"
    echo "prep -top ${miter}_miter"
    echo "flatten"
    echo "memory_map"
    echo "opt_clean"
    echo "zinit -all"
    echo
    echo "[files]"
    for file in $sources; do echo "$root/$file"; done
  } > "$build/$miter.sby"
  local start verdict
  start=$(date +%s)
  verdict=$(cd "$build" && timeout 1800 sby -f "$miter.sby" > "$miter.log" 2>&1; tail -1 "$miter/status" 2>/dev/null || echo ERROR)
  verdict=${verdict%% *}
  printf '%-8s %-6s %4d s\n' "$miter" "$verdict" $(( $(date +%s) - start ))
  if [ $expect_fail = 0 ] && [ "$verdict" != PASS ]; then
    status=1
  fi
  if [ $expect_fail = 1 ] && [ "$verdict" != FAIL ]; then
    status=1
  fi
}

prove trace off 4 rtl/brx_det_trace.sv $build/brx_det_trace_mutant.sv tests/mutants/trace_miter.sv
prove latency off 4 rtl/brx_corr_latency.sv $build/brx_corr_latency_mutant.sv tests/mutants/latency_miter.sv
prove det on 8 rtl/brx_pkg.sv rtl/brx_det.sv rtl/brx_det_acs.sv rtl/brx_det_fetch.sv rtl/brx_det_trace.sv \
  tests/mutants/det_miter.sv

if [ $status = 0 ]; then
  echo "PROOF PASS"
else
  echo "PROOF FAIL"
fi
exit $status
