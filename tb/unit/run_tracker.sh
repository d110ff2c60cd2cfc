#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
usage="usage: run_tracker.sh BUILD_DIR [SEED] [TRACKER_SOURCE] [FIELD_STORE_SOURCE]"
build="$(mkdir -p "${1:?$usage}" && cd "$1" && pwd)"
seed="${2:-1}"
tracker="${3:-$root/rtl/hreg_tracker.sv}"
field_store="${4:-$root/rtl/hreg_field_store.sv}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

python3 "$root/tb/unit/tracker_ref.py" --seed "$seed" \
  --stimulus "$build/tracker_stimulus.txt" --expected "$build/tracker_expected.txt"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module hreg_tracker_tb --Mdir "$build/obj_tracker" -o tracker_tb \
  "$root/tb/unit/hreg_tracker_tb.sv" "$tracker" "$field_store" \
  "$root/rtl/hreg_sram_field.sv" "$root/rtl/hreg_clock_gate.sv" "$root/tb/unit/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/tracker_build.log" 2>&1 \
  || { tail -40 "$build/tracker_build.log"; exit 1; }

"$build/obj_tracker/tracker_tb" +stimulus="$build/tracker_stimulus.txt" +expected="$build/tracker_expected.txt" \
  | tee "$build/tracker_run.log"
grep -q "^1 passed, 0 failed" "$build/tracker_run.log"

# Four-state pass, so an unknown value that two-state simulation hides fails
iverilog -g2012 -gno-assertions -DFUNCTIONAL -s hreg_tracker_tb -o "$build/tracker_tb.vvp" \
  "$root/tb/unit/hreg_tracker_tb.sv" "$tracker" "$field_store" \
  "$root/rtl/hreg_sram_field.sv" "$root/rtl/hreg_clock_gate.sv" "$root/tb/unit/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/tracker_icarus_build.log" 2>&1 \
  || { tail -40 "$build/tracker_icarus_build.log"; exit 1; }
vvp -n "$build/tracker_tb.vvp" +stimulus="$build/tracker_stimulus.txt" +expected="$build/tracker_expected.txt" \
  | tee "$build/tracker_icarus_run.log"
grep -q "^1 passed, 0 failed" "$build/tracker_icarus_run.log"
