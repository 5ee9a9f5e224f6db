source $::env(TFE_ROOT)/flow/scripts/m6_straps.tcl

# The reservation is made after the grid, since pdngen drops every strap that comes near an obstruction.
source $::env(TFE_ROOT)/flow/scripts/m6_reservation.tcl
