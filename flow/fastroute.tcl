# LAYER ADJUSTMENTS
# The banks block every routing layer, so the spine and the side strips carry all
# the vertical traffic of the macro block. Metal2 keeps more of its tracks there
# (0.3) than in the band and the channels (0.65 in all), where it is kept clear
# for pin access, which speeds detailed routing.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

package require json
set plan [json::json2dict [read [open [file join [file dirname $::env(HREG_FLOORPLAN)] floorplan.json]]]]
set band [dict get $plan band]
set block [dict get $plan macro_block]
set spine [dict get $plan spine]
set clear_regions [list $band [list [lindex $block 0] [lindex $block 1] [lindex $spine 0] [lindex $block 3]] \
  [list [lindex $spine 2] [lindex $block 1] [lindex $block 2] [lindex $block 3]]]
foreach region $clear_regions {
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.5
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
