#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}

# --break checks each miter, outputs only, against a mutation that does
# change them, and passes only when both checks fail
expect_fail=0
build=build/own/mutants
mode="prove"
defines=""
if [ "${1:-}" = "--break" ]; then
  expect_fail=1
  build=build/own/mutants-bad
  mode="bmc"
  defines="-D OUTPUTS_ONLY"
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
# --break: surv_rreq set by clear, and bit 15 inverted while running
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
# small depth.
status=0
for proof in trace:brx_det_trace latency:brx_corr_latency; do
  miter=${proof%%:*}
  module=${proof#*:}
  cat > "$build/$miter.sby" <<SBY
[options]
mode $mode
depth 4

[engines]
smtbmc yices

[script]
read_slang $defines $module.sv ${module}_mutant.sv ${miter}_miter.sv --top ${miter}_miter
prep -top ${miter}_miter
flatten
zinit -all

[files]
$root/rtl/$module.sv
$root/$build/${module}_mutant.sv
$root/tests/mutants/${miter}_miter.sv
SBY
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
done

if [ $status = 0 ]; then
  echo "PROOF PASS"
else
  echo "PROOF FAIL"
fi
exit $status
