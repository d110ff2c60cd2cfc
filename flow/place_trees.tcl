# HIGH-FANOUT NETS AS TREES
# Sourced by the flow before placement's repair (PRE_RESIZE_TCL).
# Signal nets of more than 300 pins (scan enable, the reset net and one
# multiplexer select) are built as buffer trees first, by the resizer's own net
# repair and to the same slew, load and fanout limits as the repair that
# follows. That repair walks the drivers from the outputs back and reached
# these nets last; until then each flip-flop that it sized up made the resizer
# estimate the 14,146-pin scan-enable net again, and the repair spent about
# three quarters of its time on that (runs/2026-12-26-placement-repair-time.rst).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set block [ord::get_db_block]
foreach net [$block getNets] {
  set loads [llength [$net getITerms]]
  if {[$net getSigType] ne "SIGNAL" || $loads <= 300} continue
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK GATE}} { set clock 1; break }
  }
  if {$clock} continue
  set start [clock milliseconds]
  rsz::repair_net_cmd [sta::find_net [$net getName]] [rsz::find_max_wire_length] \
    $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
  utl::info FLW 1040 "[$net getName]: $loads pins built as a tree in\
    [expr {([clock milliseconds] - $start) / 1000.0}] s."
}
