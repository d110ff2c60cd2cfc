# SUPPLY CONNECTIONS
# Port buffers and repair buffers come after the grid, so their supply pins are
# joined to the nets again by the rules that flow/pdn.tcl stored.
source [file join [file dirname [info script]] connect_supplies.tcl]

# SETUP REPAIR
# The detailed placement step loads the platform's wire model, so the project's
# is read again first.
source $::env(LAYER_PARASITICS_FILE)
# The stock placement stage sizes for slew and load only. Setup is repaired here,
# before the clock tree, so that the tree starts from a placement that meets the
# period. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
utl::info FLW 942 "Placement violations after setup repair [check_placement -verbose]."
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
