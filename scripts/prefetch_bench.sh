#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# OPTIONS
# --break runs a copy of the RTL in which brx_det_fetch raises a read
# request only every second cycle and steps an idle detector on its first
# word. PREFETCH_RTL (a folder of RTL files) and PREFETCH_BUILD run the bench
# on another copy of the design.
expect_fail=0
build=${PREFETCH_BUILD:-build/own/prefetch}
rtl=${PREFETCH_RTL:-rtl}
if [ "${1:-}" = "--break" ]; then
  expect_fail=1
  build=build/own/prefetch-bad
  rtl=$build/rtl
  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp rtl/*.sv "$rtl/"
  fetch=$rtl/brx_det_fetch.sv

  cp "$fetch" "$build/fetch.before"
  sed -i 's/& (~det_rd_req | det_rd_gnt) &/\& ~det_rd_req \&/' "$fetch"
  if cmp -s "$build/fetch.before" "$fetch"; then
    echo "PREFETCH FAIL: the request rule was not found"
    exit 1
  fi

  cp "$fetch" "$build/fetch.before"
  sed -i "s/assign consume    = advance & enough;/assign consume    = advance \& (filled != 3'd0);/" "$fetch"
  if cmp -s "$build/fetch.before" "$fetch"; then
    echo "PREFETCH FAIL: the first-step rule was not found"
    exit 1
  fi
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--break]"
  exit 1
fi
mkdir -p "$build"

# CASE
python3 tests/prefetch/gen_case.py --check || { echo "PREFETCH FAIL: case files"; exit 1; }

# SOURCES
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=$(echo "$sources" | sed "s|rtl/|$rtl/|g")
for file in $sources; do
  [ -f "$file" ] || { echo "PREFETCH FAIL: $file is missing"; exit 1; }
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# BUILD
verilator --binary --timing -O3 -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -DFUNCTIONAL \
  --top-module maumee_brx_prefetch_tb -Mdir "$build/obj" \
  $sources \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  tests/prefetch/maumee_brx_prefetch_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "PREFETCH FAIL: build"; exit 1; }

# RUN
log=$build/prefetch.log
status=0
/usr/bin/time -f "%U s user, %e s wall" -o "$build/time.txt" \
  timeout 600 "$build/obj/Vmaumee_brx_prefetch_tb" +period_ns=8.695 > "$log" 2>&1 || status=$?
grep -E '^(ERROR|detect_cycles|descriptors|first burst)' "$log" || true
cat "$build/time.txt"
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)

if [ $expect_fail = 0 ]; then
  if [ "$verdict" = "BENCH PASS" ] && [ $status = 0 ]; then
    echo "PREFETCH PASS"
    exit 0
  fi
  echo "PREFETCH FAIL: ${verdict:-no verdict}, exit status $status"
  exit 1
fi

# The damage counts as rejected only when the bench fails on detect_cycles
# and on the steps of the first burst, as the unfixed reader did.
if [ "$verdict" = "BENCH FAIL" ] && [ $status != 0 ] \
   && grep -q '^ERROR: .*detect_cycles grew by' "$log" \
   && grep -q '^ERROR: .*first burst:' "$log"; then
  echo "DAMAGE REJECTED"
  exit 0
fi
echo "DAMAGE NOT REJECTED: ${verdict:-no verdict}, exit status $status"
exit 1
