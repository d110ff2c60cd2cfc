# BEFORE GLOBAL ROUTE
# Diodes beside the SRAMs' pins and the gates that they drive
# (flow/macro_diodes.tcl), then the repair of far detours (flow/route_detours.tcl)
# on the placement that they leave.
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] macro_diodes.tcl]
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] route_detours.tcl]
