source $::env(TFE_ROOT)/flow/cluster/port_buffers.tcl
detailed_placement
check_placement -verbose
