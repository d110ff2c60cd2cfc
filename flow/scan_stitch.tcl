# SCAN STITCH
# Chains 0 to 6 take the clk flip-flops and chain 7 the reg_clk ones, each domain
# cut into chains of equal length along a serpentine through the placed cells.
# A synchronizer's first stage is always followed by its second stage, so that
# its output reaches nothing but the next stage and never a scan_out port.
set block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set chain_domains {clk 7 reg_clk 1}

source [file join [file dirname [info script]] netlist_trace.tcl]

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# A port buffer at its pin, which detailed placement then legalizes.
proc port_buffer {name input output bterm {master sg13g2_buf_2} {enable NULL}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  if {$enable ne "NULL"} {
    [$buffer findITerm B] connect $enable
  }
  set core [$block getCoreArea]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# SCAN FLOPS BY DOMAIN
set domain_of [scan_domains $scan_masters]
set flops [dict keys $domain_of]
dict for {inst port} $domain_of {
  if {![dict exists $chain_domains $port]} {
    utl::error FLW 921 "Scan flip-flop [$inst getName] is clocked from '$port', not from a chain's clock."
  }
}

# SYNCHRONIZER PAIRS
set follower [dict create]
set followed [dict create]
foreach inst $flops {
  set next [second_stage $inst $domain_of]
  if {$next ne ""} {
    dict set follower $inst $next
    dict set followed $next $inst
  }
}

# SERPENTINE ORDER
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set band [expr {int(2.0 * sqrt($core_area / max([llength $flops], 1)))}]

set units {}
foreach inst $flops {
  if {[dict exists $followed $inst]} {
    continue
  }
  set group [list $inst]
  while {[dict exists $follower [lindex $group end]]} {
    lappend group [dict get $follower [lindex $group end]]
  }
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend units [list [dict get $domain_of $inst] $row $key $group]
}
set units [lsort -integer -index 2 $units]
set units [lsort -integer -index 1 $units]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 926 "The scan_en port has no net."
}
# The output gates hang behind the port buffer, so that the port drives only it.
set port_loads [lmap iterm [$scan_enable getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}

# CHAINS
set chain_index 0
set report {}
foreach {domain count} $chain_domains {
  set members {}
  foreach unit $units {
    if {[lindex $unit 0] eq $domain} {
      lappend members [lindex $unit 3]
    }
  }
  set total 0
  foreach group $members {
    incr total [llength $group]
  }
  if {$total < $count} {
    utl::error FLW 923 "Domain $domain has $total scan flip-flops for $count chains."
  }

  set chains {}
  set current {}
  set filled 0
  foreach group $members {
    lappend current {*}$group
    incr filled [llength $group]
    if {[llength $chains] < $count - 1 && $filled >= ([llength $chains] + 1) * $total / double($count)} {
      lappend chains $current
      set current {}
    }
  }
  lappend chains $current

  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 924 "Chain $chain_index has no scan_in or scan_out port."
    }

    # The chain starts behind the input port's buffer, and one is added where
    # the port had no loads for buffer_ports to see.
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain_index"]
      $scan_in connect $previous
    }
    set buffered 0
    foreach load [$previous getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[$load isInputSignal] && [string match sg13g2_buf_* $master]} {
        set previous [[[$load getInst] findITerm X] getNet]
        set buffered 1
        break
      }
    }
    if {!$buffered} {
      set inner [odb::dbNet_create $block "scan_in_${chain_index}_buffered"]
      port_buffer "scan_in_buffer_$chain_index" $previous $inner $scan_in
      set previous $inner
    }

    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }

    # scan_out leaves its tie cell for a buffer of its own behind the last
    # flip-flop, which keeps the port's load off the functional net.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
    }
    while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set driver [driver_of $tied]
      if {$driver eq "NULL" || ![regexp {^sg13g2_(tie|buf_)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm A]
      set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $tied
      set tied $next
    }
    # scan_out is gated by scan_en, so that the port stays low in functional mode
    # as the RTL ties it, whatever the reset state of the chain's last flip-flop.
    # The gate is followed by a port buffer like every other output.
    set gated [odb::dbNet_create $block "scan_out_${chain_index}_gated"]
    port_buffer "scan_out_gate_$chain_index" $previous $gated $scan_out sg13g2_and2_1 $scan_enable
    set outer [odb::dbNet_create $block "scan_out_${chain_index}_port"]
    $scan_out connect $outer
    port_buffer "scan_out_buffer_$chain_index" $gated $outer $scan_out

    lappend report "chain $chain_index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    incr chain_index
  }
}

foreach line $report {
  utl::info FLW 925 "Scan $line"
}
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_file [join $report "\n"]
close $chain_file

estimate_parasitics -placement
