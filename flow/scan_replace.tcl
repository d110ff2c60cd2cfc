# SCAN FLOP SWAP
# Every flip-flop becomes its scan twin with the same name and connections, its
# scan enable on scan_en. The scan data pins stay open until the chains are
# stitched after global placement. This runs before the power grid, since the
# kit's scan_replace fails once the grid is built.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan_en is not a port of [$block getName]"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] isSequential] && ![string match *lgcp* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

utl::info FLW 902 "Scan swap: $swapped flip-flops replaced by scan flip-flops."
foreach name $kept {
  utl::warn FLW 903 "Sequential cell left out of scan: $name"
}
