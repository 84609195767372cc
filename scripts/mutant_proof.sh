#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}

# --break checks each miter, outputs only, against a mutation that does
# change them, and passes only when every check fails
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

# Draw 97 moves a whole flop. Its three assignments leave the reset block,
# and burst_stale gets a block of its own without rst_n, as sign-off's lost
# reset ties the flop's reset pin inactive.
unreset_burst_stale() {
  local out=$build/brx_det_fetch_mutant.sv
  sed -e "s/^module brx_det_fetch /module brx_det_fetch_mutant /" \
      -e "/burst_stale <= /d" \
      -e "/^  \/\/ BUFFER POINTERS/i\\
  always_ff @(posedge clk) begin\\
    if (clear)\\
      burst_stale <= 1'b0;\\
    else\\
      burst_stale <= stale | too_old;\\
  end\\
" rtl/brx_det_fetch.sv > "$out"
  if [ "$(diff rtl/brx_det_fetch.sv "$out" | grep -c '^[<>]')" != 12 ]; then
    echo "PROOF FAIL: the mutation of brx_det_fetch was not applied"
    exit 1
  fi
}

# MUTANTS
# trace: issue_first set instead of cleared by clear
# latency: bit 15 of cycle_count inverted while held
# queue: bit 5 of read_ptr inverted while held
# stale: burst_stale without its reset
# --break: surv_rreq set by clear, bit 15 inverted while running, the
# detector's gate without busy (NO_BUSY in the miter), bit 5 of read_ptr
# inverted while running, and burst_valid without its reset
if [ $expect_fail = 0 ]; then
  mutate brx_det_trace "end else if (clear) begin" "issue_first <= 1'b0;" "issue_first <= 1'b1;"
  mutate brx_corr_latency "else if (run)" "cycle_count <= cycle_count + 16'd1;" \
    "cycle_count <= cycle_count + 16'd1; else cycle_count <= cycle_count ^ 16'h8000;"
  mutate brx_corr_queue "// POINTERS" "end else if (run) begin" \
    "end else if (!run) begin read_ptr[5] <= ~read_ptr[5]; end else begin"
  unreset_burst_stale
else
  mutate brx_det_trace "end else if (clear) begin" "surv_rreq   <= 1'b0;" "surv_rreq   <= 1'b1;"
  mutate brx_corr_latency "else if (run)" "cycle_count <= cycle_count + 16'd1;" \
    "cycle_count <= (cycle_count + 16'd1) ^ 16'h8000;"
  mutate brx_corr_queue "// POINTERS" "read_ptr <= read_ptr + 6'd1;" \
    "read_ptr <= (read_ptr + 6'd1) ^ 6'h20; else read_ptr <= read_ptr ^ 6'h20;"
  mutate brx_det_fetch "if (!rst_n) begin" "burst_valid      <= 1'b0;" ""
fi
mutate brx_det "// FETCH" "brx_det_fetch u_fetch" "brx_det_fetch_mutant u_fetch"

# PROOFS
# Every flop starts at zero, as in sign-off's own equivalence check. Each
# miter asserts its own induction invariant, so k-induction proves it at a
# small depth. Every unit here has bank gates of its own, so each miter
# reads the gate model in tests/mutants and runs multiclock at twice the
# depth, and the detector miter also models the detector's gate.
status=0
checks=0
prove() {
  local name=$1 miter=$2 clocks=$3 depth=$4 options=$5
  shift 5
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
    echo "read_slang $defines $options $(for file in $sources; do basename "$file"; done | tr '\n' ' ')--top ${miter}_miter"
    echo "prep -top ${miter}_miter"
    echo "flatten"
    echo "memory_map"
    echo "opt_clean"
    echo "zinit -all"
    echo
    echo "[files]"
    for file in $sources; do echo "$root/$file"; done
  } > "$build/$name.sby"
  local start verdict note=""
  start=$(date +%s)
  verdict=$(cd "$build" && timeout 1800 sby -f "$name.sby" > "$name.log" 2>&1; tail -1 "$name/status" 2>/dev/null || echo ERROR)
  verdict=${verdict%% *}
  checks=$((checks + 1))
  if [ $expect_fail = 0 ] && [ "$verdict" != PASS ]; then
    status=1
  fi
  if [ $expect_fail = 1 ]; then
    if [ "$verdict" = FAIL ]; then
      note="damage rejected"
    else
      note="damage NOT rejected"
      status=1
    fi
  fi
  printf '%-8s %-6s %4d s%s\n' "$name" "$verdict" $(( $(date +%s) - start )) "${note:+  $note}"
}

gate=tests/mutants/clock_gate.sv
det_sources="rtl/brx_pkg.sv rtl/brx_det.sv rtl/brx_det_acs.sv rtl/brx_det_fetch.sv rtl/brx_det_trace.sv $gate"

prove trace trace on 8 "" rtl/brx_det_trace.sv $build/brx_det_trace_mutant.sv $gate \
  tests/mutants/trace_miter.sv
prove latency latency on 8 "" rtl/brx_corr_latency.sv $build/brx_corr_latency_mutant.sv $gate \
  tests/mutants/latency_miter.sv
prove queue queue on 8 "" rtl/brx_corr_queue.sv $build/brx_corr_queue_mutant.sv $gate \
  tests/mutants/queue_miter.sv
prove det det on 8 "" $det_sources tests/mutants/det_miter.sv
prove stale det on 8 "-D FETCH_MUTANT" $det_sources $build/brx_det_mutant.sv $build/brx_det_fetch_mutant.sv \
  tests/mutants/det_miter.sv

# A damaged-input run succeeds only when every damaged design is rejected.
if [ $expect_fail = 1 ]; then
  if [ $status = 0 ]; then
    echo "DAMAGE REJECTED: all $checks damaged designs fail their checks, as expected"
  else
    echo "DAMAGE NOT REJECTED: a damaged design passed its check"
  fi
elif [ $status = 0 ]; then
  echo "PROOF PASS"
else
  echo "PROOF FAIL"
fi
exit $status
