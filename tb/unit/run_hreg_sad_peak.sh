#!/bin/sh
set -e
out=build/r2/sad_peak
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out

# The kit's gating cell is compiled from its own model, with its primitives
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $cells/sg13g2_stdcell.v > $out/sg13g2_slgcp_1.v
test -s $out/sg13g2_slgcp_1.v

for width in ${WIDTHS:-9 7 11 13}; do
  verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-SPECIFYIGN -Wno-fatal \
    -GW=$width --top-module hreg_sad_peak_tb -Mdir $out/obj_w$width \
    tb/unit/hreg_sad_peak_tb.sv rtl/hreg_sad_array.sv rtl/hreg_peak_fit.sv rtl/hreg_clock_gate.sv \
    $out/sg13g2_slgcp_1.v $cells/sg13g2_udp.v > $out/build_w$width.log 2>&1 || { tail -30 $out/build_w$width.log; exit 1; }
  $out/obj_w$width/Vhreg_sad_peak_tb +seed=${SEED:-1} | tee $out/run_w$width.log
  grep -qx PASS $out/run_w$width.log
done
