#!/bin/sh
set -e
out=${BUILD_DIR:-build/r4}/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
dewarp=${DEWARP_RTL:-rtl/hreg_dewarp.sv}
mkdir -p $out

verilator --lint-only -Wall --top-module hreg_dewarp $dewarp
verilator --lint-only -Wall --top-module hreg_out_stream rtl/hreg_out_stream.sv

# W = 7 is the design's width, W = 13 covers the seven-word window
for width in 7 9 13; do
  verilator --binary --timing --assert -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --top-module hreg_dewarp_tb -GW=$width --Mdir $out/obj_w$width -o hreg_dewarp_tb \
    tb/unit/hreg_dewarp_tb.sv $dewarp rtl/hreg_scan_delay.sv rtl/hreg_out_stream.sv rtl/hreg_sram_delay.sv \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > $out/build_w$width.log 2>&1 || { cat $out/build_w$width.log; exit 1; }
  $out/obj_w$width/hreg_dewarp_tb +verilator+seed+$width | tee $out/hreg_dewarp_tb_w$width.log
  grep -qx PASS $out/hreg_dewarp_tb_w$width.log
done
