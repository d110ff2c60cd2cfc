# CLOCK FIGURES
# Late arrival at the slow corner of every clk flip-flop and SRAM clock pin,
# with the parasitics of the stage that sources this file.
set flop_arrivals {}
set sram_arrivals {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match *lgcp* $master] || [get_name [get_property $pin clocks]] ne "clk"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  if {[string match RM_IHPSG13_* $master]} {
    lappend sram_arrivals [list [get_full_name $pin] $arrival]
  } else {
    lappend flop_arrivals [list [get_full_name $pin] $arrival]
  }
}
if {![llength $flop_arrivals] || ![llength $sram_arrivals]} {
  utl::error FLW 1020 "No clk arrivals to report."
}
set flop_arrivals [lsort -real -index 1 $flop_arrivals]
set times [lmap entry $flop_arrivals { lindex $entry 1 }]
set flop_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set count [llength $times]
utl::info FLW 1021 [format "clk flip-flops: %d, arrival %.3f / %.3f / %.3f ns (min / mean / max), spread %.3f ns, p1 to p99 %.3f ns." \
  $count [lindex $times 0] $flop_mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] \
  [expr {[lindex $times [expr {$count * 99 / 100}]] - [lindex $times [expr {$count / 100}]]}]]
foreach entry [concat [lrange $flop_arrivals 0 2] [lrange $flop_arrivals end-2 end]] {
  utl::info FLW 1022 [format "  %s %.3f ns" {*}$entry]
}
foreach entry $sram_arrivals {
  lassign $entry name arrival
  utl::info FLW 1023 [format "SRAM clock pin %s: %.3f ns, %.3f ns ahead of the flip-flops' mean." \
    $name $arrival [expr {$flop_mean - $arrival}]]
}
