#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/det/unit
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NSTATES=${NSTATES:-8}
BURSTS=${BURSTS:-300}
SEED=${SEED:-1}
mkdir -p "$BUILD"

python3 "$ROOT/tests/unit/det/gen_vectors.py" --out "$BUILD/n$NSTATES" \
  --bursts "$BURSTS" --nstates "$NSTATES" --seed "$SEED"

verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL -GNSTATES="$NSTATES" --top-module tb_brx_det \
  -Mdir "$BUILD/obj_n$NSTATES" -o tb \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$SRAM/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$ROOT/rtl/brx_clock_gate.sv" \
  "$ROOT/rtl/brx_pkg.sv" "$ROOT/rtl/brx_sram_2p.sv" "$ROOT/rtl/brx_det_acs.sv" \
  "$ROOT/rtl/brx_det_fetch.sv" "$ROOT/rtl/brx_det_trace.sv" "$ROOT/rtl/brx_det.sv" \
  "$ROOT/tests/unit/det/tb_brx_det.sv" > "$BUILD/build_n$NSTATES.log" 2>&1

ARGS=$(cat "$BUILD/n$NSTATES/plusargs")
run() {
  "$BUILD/obj_n$NSTATES/tb" +dir="$BUILD/n$NSTATES" $ARGS +seed="$SEED" "$@" | grep -E "ERROR|RESULT|PASS|FAIL"
}
run +ready=70 +gap=30 +wait=16 +latency=4
run +ready=20 +gap=0 +wait=3 +latency=1
run +ready=100 +gap=60 +wait=16 +latency=2 +hold=20
run +throughput=1 +wait=16 +latency=4
