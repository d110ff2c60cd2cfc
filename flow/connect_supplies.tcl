# SUPPLY CONNECTIONS
# Port buffers and repair buffers come after the grid, so their supply pins are
# joined to the nets again by the rules that flow/pdn.tcl stored.
global_connect
