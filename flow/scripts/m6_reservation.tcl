# M6 RESERVATION
# Each reserved track gets a routing obstruction one wire wide across the whole die, found from the M6 track grid.
source $::env(TFE_ROOT)/flow/scripts/m6_tracks.tcl
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
set die [$block getDieArea]

set reserved 0
foreach y [[$block findTrackGrid $m6] getGridY] {
    if {[m6_reserved $y]} {
        odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
        incr reserved
    }
}
if {$reserved == 0} {
    utl::error FLW 930 "No M6 track matches the reservation pattern."
}
utl::info FLW 931 "M6 reservation: $reserved tracks obstructed."
