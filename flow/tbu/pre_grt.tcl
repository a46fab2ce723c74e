# Before global route: the repair settings, and the list of the repair's cells
source $::env(TOP_ROUTE_REPAIR_TCL)
source flow/grt_hold_cells.tcl
