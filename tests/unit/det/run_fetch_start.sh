#!/usr/bin/env bash
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)

# OPTIONS
# --break runs the bench on a copy of brx_det_fetch.sv in which an idle
# detector takes its first step on one word. FETCH_RTL (a copy of
# brx_det_fetch.sv) and FETCH_BUILD run the bench on another version.
EXPECT_FAIL=0
BUILD=${FETCH_BUILD:-$ROOT/build/own/det-start}
RTL=${FETCH_RTL:-$ROOT/rtl/brx_det_fetch.sv}
if [ "${1:-}" = "--break" ]; then
  EXPECT_FAIL=1
  BUILD=$ROOT/build/own/det-start-bad
  RTL=$BUILD/brx_det_fetch.sv
  mkdir -p "$BUILD"
  cp "$ROOT/rtl/brx_det_fetch.sv" "$RTL"
  sed -i "s/^\(  assign enough     = (in_burst | follows) ? (filled != 3'd0) : \)(filled >= 3'd2);/\1(filled != 3'd0);/" "$RTL"
  if cmp -s "$ROOT/rtl/brx_det_fetch.sv" "$RTL"; then
    echo "FETCH START FAIL: the first-step rule was not found in rtl/brx_det_fetch.sv"
    exit 1
  fi
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--break]"
  exit 1
fi
mkdir -p "$BUILD"
[ -f "$RTL" ] || { echo "FETCH START FAIL: $RTL is missing"; exit 1; }

# BUILD
# Life optimization is off because with it Verilator 5.046 printed a total of
# zero errors for a run of this bench that had 320.
rm -rf "$BUILD/obj"
verilator --binary --timing -O2 -fno-life -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_det_fetch_start -Mdir "$BUILD/obj" -o tb \
  "$RTL" "$ROOT/tests/unit/det/tb_det_fetch_start.sv" > "$BUILD/build.log" 2>&1 \
  || { tail -40 "$BUILD/build.log"; echo "FETCH START FAIL: build"; exit 1; }

# RUN
LOG=$BUILD/run.log
STATUS=0
timeout 300 "$BUILD/obj/tb" > "$LOG" 2>&1 || STATUS=$?
grep -E '^(ERROR|RESULT)' "$LOG" || true
VERDICT=$(grep -E '^(PASS|FAIL) tb_det_fetch_start$' "$LOG" | tail -1 || true)
echo "${VERDICT:-no verdict, exit status $STATUS}"

if [ $EXPECT_FAIL = 0 ]; then
  if [ "$VERDICT" = "PASS tb_det_fetch_start" ] && [ $STATUS = 0 ]; then
    exit 0
  fi
  exit 1
fi

# The damage counts as rejected only when samples of a burst are found apart.
if [ "$VERDICT" = "FAIL tb_det_fetch_start" ] && [ $STATUS = 0 ] && grep -q '^ERROR gap: ' "$LOG"; then
  echo "DAMAGE REJECTED"
  exit 0
fi
echo "DAMAGE NOT REJECTED"
exit 1
