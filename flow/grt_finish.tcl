# GLOBAL ROUTE FINISH
# Sourced by the flow after global route (POST_GLOBAL_ROUTE_TCL).
# The tree was trimmed on the placement estimate (flow/clock_trim.tcl). Global
# route lengthens some clock nets more than others: on run 5 of the trimmed
# tree the spread rose from 0.128 ns after the tree to 0.170 ns, and its latest
# group after global route had not been the latest after the tree. The trim
# therefore runs again on the global-route estimate. The resized cells are
# legalized and their nets routed again, and the guides are written again for
# the detailed router. Hold is left to the routed ECO stage, which repairs it
# on extracted parasitics: repair_timing here stopped with EST-0104
# (inconsistent parasitics state) after the trim.
set ::hreg_trim_parasitics global_routing
source [file join [file dirname [info script]] clock_trim.tcl]
global_route -start_incremental
clock_trim
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_guides $::env(RESULTS_DIR)/route.guide
source [file join [file dirname [info script]] clock_report.tcl]
