# Port buffers held, then the setup repair shared with the slice

source flow/tbu/port_buffers.tcl
source flow/place_repair.tcl
