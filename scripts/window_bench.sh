#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# OPTIONS
# --break runs a copy of the RTL whose sync window ends at d = 5,333 again,
# one instant before a sync ending at bit 64 peaks
expect_fail=0
build=build/own/window
rtl=rtl
if [ "${1:-}" = "--break" ]; then
  expect_fail=1
  build=build/own/window-bad
  rtl=$build/rtl
  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp rtl/*.sv "$rtl/"
  sed -i "s/(inst_distance <= 16'd5354)/(inst_distance <= 16'd5333)/" "$rtl/brx_corr.sv"
  if cmp -s rtl/brx_corr.sv "$rtl/brx_corr.sv"; then
    echo "WINDOW FAIL: the window end 16'd5354 was not found in brx_corr.sv"
    exit 1
  fi
fi
mkdir -p "$build"

# CASE
if ! python3 tests/window/gen_case.py --check > "$build/case.log" 2>&1; then
  cat "$build/case.log"
  echo "WINDOW FAIL: tests/cases/window does not match the model"
  exit 1
fi

# SOURCES
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=$(echo "$sources" | sed "s|rtl/|$rtl/|g")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# BUILD
verilator --binary --timing -O3 -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -DFUNCTIONAL \
  --top-module maumee_brx_window_tb -Mdir "$build/obj" \
  $sources \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  tests/window/maumee_brx_window_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "WINDOW FAIL: build"; exit 1; }

# RUN
log=$build/window.log
status=0
/usr/bin/time -f "%U s user, %e s wall" -o "$build/time.txt" \
  timeout 1800 "$build/obj/Vmaumee_brx_window_tb" +period_ns=8.695 > "$log" 2>&1 || status=$?
grep -E '^(ERROR|case|reports)' "$log" || true
cat "$build/time.txt"
# The simulator's own lines follow the verdict when the bench stops with $fatal.
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)

if [ $expect_fail = 0 ]; then
  if [ "$verdict" = "BENCH PASS" ] && [ $status = 0 ]; then
    echo "WINDOW PASS"
    exit 0
  fi
  echo "WINDOW FAIL: $verdict"
  exit 1
fi

# The damage counts as rejected only when the bench fails on a stamp.
if [ "$verdict" = "BENCH FAIL" ] && grep -q '^ERROR: .* channel [0-9]*: stamp [0-9]*, model' "$log"; then
  echo "damage rejected: the bench fails on the stamps with the window ending at d = 5,333"
  echo "DAMAGE REJECTED"
  exit 0
fi
echo "DAMAGE NOT REJECTED: $verdict"
exit 1
