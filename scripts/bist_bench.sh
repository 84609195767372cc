#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# OPTIONS
# --break runs a copy of the RTL in which bist_start_q is cleared by the
# synchronized reset again, so a level that is high when the reset releases
# looks like a rise at edge 3
expect_fail=0
build=build/own/bist
rtl=rtl
if [ "${1:-}" = "--break" ]; then
  expect_fail=1
  build=build/own/bist-bad
  rtl=$build/rtl
  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp rtl/*.sv "$rtl/"
  sed -i "s/^\( *bist_start_q <= bist_start\);/\1 \& rst_sync_n;/" "$rtl/maumee_brx.sv"
  if cmp -s rtl/maumee_brx.sv "$rtl/maumee_brx.sv"; then
    echo "BIST FAIL: the bist_start_q assignment was not found"
    exit 1
  fi
fi
mkdir -p "$build"

# SOURCES
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=$(echo "$sources" | sed "s|rtl/|$rtl/|g")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# BUILD
verilator --binary --timing -O3 -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -DFUNCTIONAL \
  --top-module maumee_brx_bist_tb -Mdir "$build/obj" \
  $sources \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  tests/bist/maumee_brx_bist_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "BIST FAIL: build"; exit 1; }

# RUN
# A failing bench ends in $fatal, which the simulator follows with its own
# lines, so the verdict is the last line that the bench printed.
log=$build/bist.log
status=0
timeout 300 /usr/bin/time -f "%U s user, %e s wall" -o "$build/time.txt" \
  "$build/obj/Vmaumee_brx_bist_tb" +period_ns=8.695 > "$log" 2>&1 || status=$?
grep -E '^(ERROR|case)' "$log" || true
cat "$build/time.txt"
verdict=$(grep -v -E '^(- |\[[0-9]+\] %|%|Aborting)' "$log" | tail -1)

if [ $expect_fail = 0 ]; then
  if [ "$verdict" = "BENCH PASS" ] && [ $status = 0 ]; then
    echo "BIST PASS"
    exit 0
  fi
  echo "BIST FAIL: $verdict (exit status $status)"
  exit 1
fi

# The damage counts as rejected only when the held case starts a test.
if [ "$verdict" = "BENCH FAIL" ] && [ $status != 0 ] \
   && grep -q '^case 1, .*bist_done edge [0-9]* (expected none).*FAIL$' "$log"; then
  echo "damage rejected: a bist_start held through rst_n starts a memory test"
  echo "DAMAGE REJECTED"
  exit 0
fi
echo "DAMAGE NOT REJECTED: $verdict (exit status $status)"
exit 1
