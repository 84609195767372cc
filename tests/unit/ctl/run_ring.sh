#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

# OPTIONS
# --break runs a copy of brx_ring in which ring_wait jumps from 0 to 3 on the
# first active edge after ring_rst_n, so the first send comes one edge early
expect_fail=0
build=build/own/ring-unit
rtl=rtl
seed=1
for arg in "$@"; do
  case $arg in
    --break) expect_fail=1 ;;
    --seed=*) seed=${arg#--seed=} ;;
    *) echo "RING FAIL: unknown option $arg"; exit 1 ;;
  esac
done

if [ $expect_fail = 1 ]; then
  build=build/own/ring-unit-bad
  rtl=$build/rtl
  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp rtl/*.sv "$rtl/"
  sed -i "s/ring_wait <= ring_wait + 2'd1;/ring_wait <= (ring_wait ^ 2'b10) + 2'd1;/" "$rtl/brx_ring.sv"
  if cmp -s rtl/brx_ring.sv "$rtl/brx_ring.sv"; then
    echo "RING FAIL: the ring_wait increment was not found in brx_ring.sv"
    exit 1
  fi
fi
mkdir -p "$build"

# BUILD
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -Wno-TIMESCALEMOD -Wno-REALCVT -DFUNCTIONAL \
  --top-module tb_ring -Mdir "$build/obj" \
  "$rtl/brx_clock_gate.sv" "$rtl/brx_sync.sv" "$rtl/brx_reset_sync.sv" "$rtl/brx_ring.sv" \
  tests/unit/ctl/tb_ring.sv \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "RING FAIL: build"; exit 1; }

# RUN
log=$build/tb_ring.log
status=0
/usr/bin/time -f "%U s user, %e s wall" -o "$build/time.txt" \
  timeout 600 "$build/obj/Vtb_ring" +verilator+seed+$seed > "$log" 2>&1 || status=$?
grep -E '^(ERROR|RESULT|PASS|FAIL)' "$log" || true
cat "$build/time.txt"

if [ $expect_fail = 0 ]; then
  if [ $status = 0 ] && grep -q '^PASS tb_ring$' "$log"; then
    echo "RING PASS (seed $seed)"
    exit 0
  fi
  echo "RING FAIL (seed $seed, exit status $status)"
  exit 1
fi

# The damage counts as rejected only when the bench fails on the first send.
if grep -q '^FAIL tb_ring$' "$log" && grep -Eq '^RESULT .* first_send=[1-9][0-9]*/' "$log"; then
  echo "damage rejected: the first send after ring_rst_n comes early (seed $seed)"
  echo "DAMAGE REJECTED"
  exit 0
fi
echo "DAMAGE NOT REJECTED (seed $seed, exit status $status)"
exit 1
