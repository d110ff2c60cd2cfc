#!/bin/sh
set -e
out=build/regs
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out

# Icarus cannot parse the timing blocks of some kit cells, so only the gating cell is compiled
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $cells/sg13g2_stdcell.v > $out/sg13g2_slgcp_1.v
test -s $out/sg13g2_slgcp_1.v

iverilog -g2012 -Wall -Wno-timescale -o $out/hreg_regs_tb.vvp \
  tb/unit/hreg_regs_tb.sv \
  rtl/hreg_sync.sv rtl/hreg_reset_sync.sv rtl/hreg_clock_gate.sv rtl/hreg_reg_port.sv rtl/hreg_regs.sv \
  $out/sg13g2_slgcp_1.v $cells/sg13g2_udp.v
vvp -n $out/hreg_regs_tb.vvp | tee $out/hreg_regs_tb.log
grep -qx PASS $out/hreg_regs_tb.log
