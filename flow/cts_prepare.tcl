# SRAM CLOCK PINS
# The SRAM clock pins are taken off the clock net before the tree is built, so that
# the builder balances the flip-flops alone. flow/cts_repair.tcl joins them again
# from an early point of the tree, about 0.8 ns ahead of the flip-flops.
set block [ord::get_db_block]
set ::hreg_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::hreg_sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "Took [llength $::hreg_sram_clock_pins] SRAM clock pins off the tree."
