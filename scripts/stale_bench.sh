#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# OPTIONS
# --break runs a copy of the RTL in which in_burst of brx_det stays set
# after a burst's first step (sign-off's control draw 105)
expect_fail=0
build=build/own/stale
rtl=rtl
if [ "${1:-}" = "--break" ]; then
  expect_fail=1
  build=build/own/stale-bad
  rtl=$build/rtl
  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp rtl/*.sv "$rtl/"
  sed -i "s/in_burst    <= ~metric_last;/in_burst    <= 1'b1;/" "$rtl/brx_det.sv"
  if cmp -s rtl/brx_det.sv "$rtl/brx_det.sv"; then
    echo "STALE FAIL: the in_burst assignment was not found"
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
verilator --binary --timing -O3 -j 0 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -DFUNCTIONAL \
  --top-module maumee_brx_stale_tb -Mdir "$build/obj" \
  $sources \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  tests/stale/maumee_brx_stale_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "STALE FAIL: build"; exit 1; }

# RUN
log=$build/stale.log
status=0
/usr/bin/time -f "%U s user, %e s wall" -o "$build/time.txt" \
  "$build/obj/Vmaumee_brx_stale_tb" +period_ns=8.695 > "$log" 2>&1 || status=$?
grep -E '^(ERROR|reports)' "$log" || true
cat "$build/time.txt"
verdict=$(grep -v '^- ' "$log" | tail -1)

if [ $expect_fail = 0 ]; then
  if [ "$verdict" = "BENCH PASS" ] && [ $status = 0 ]; then
    echo "STALE PASS"
    exit 0
  fi
  echo "STALE FAIL: $verdict"
  exit 1
fi

# The damage counts as rejected only when the bench fails on detect_cycles.
if [ "$verdict" = "BENCH FAIL" ] && grep -q '^ERROR: .*detect_cycles is' "$log"; then
  echo "damage rejected: the bench fails on detect_cycles with in_burst held"
  echo "DAMAGE REJECTED"
  exit 0
fi
echo "DAMAGE NOT REJECTED: $verdict"
exit 1
