#!/usr/bin/env bash
set -euo pipefail

width=${1:-9}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/r1}/front_w$width
mkdir -p "$(dirname "$build")"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
store=${STORE_RTL:-$root/rtl/hreg_window_store.sv}

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module hreg_front_tb -GW=$width -Mdir "$build" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$root/tb/unit/hreg_front_icg.sv" \
  "$root/tb/unit/sg13g2_mux4_1.sv" \
  "$root/rtl/hreg_clock_gate.sv" \
  "$root/rtl/hreg_sram_bank.sv" \
  "$root/rtl/hreg_cam_in.sv" \
  "$root/rtl/hreg_ref_fill.sv" \
  "$root/rtl/hreg_window_fetch.sv" \
  "$root/rtl/hreg_bank_array.sv" \
  "$store" \
  "$root/tb/unit/hreg_front_tb.sv" > "$build.log" 2>&1 || { tail -40 "$build.log"; exit 1; }

"$build/Vhreg_front_tb"
