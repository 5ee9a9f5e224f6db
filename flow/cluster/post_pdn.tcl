set ::env(TFE_SUPPLY_PINS) M9
source $::env(TFE_ROOT)/flow/cluster/strap_trim.tcl
source $::env(TFE_ROOT)/flow/scripts/m6_straps.tcl
source $::env(TFE_ROOT)/flow/scripts/m7_landing.tcl

# The reservation is made after the grid, since pdngen drops every strap that comes near an obstruction.
source $::env(TFE_ROOT)/flow/scripts/m6_reservation.tcl
