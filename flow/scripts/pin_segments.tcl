# SUPPLY PIN SEGMENTS
# Redraws the M6 supply pins of a slice database as one box for each M5 strap that feeds the M6 strap, as
# m6_straps.tcl now draws them. Wires are not touched. Databases built before that change get their pins
# here; on a newer one the boxes come out the same.
read_db $::env(TFE_PINS_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]

    # M6 straps of the rail and the x of each M5 cut on them, by strap centre y
    set straps {}
    set feeds {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} {
                if {[$shape getBlockVia] ne "NULL" && [[$shape getBlockVia] getName] eq "VIA56_STRAP"} {
                    dict lappend feeds [expr {([$shape yMin] + [$shape yMax]) / 2}] \
                        [expr {([$shape xMin] + [$shape xMax]) / 2}]
                }
            } elseif {[$shape getTechLayer] eq $m6} {
                lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus FIRM
    set boxes 0
    foreach strap $straps {
        lassign $strap low y0 high y1
        set y [expr {($y0 + $y1) / 2}]
        set xs {}
        if {[dict exists $feeds $y]} {
            foreach x [dict get $feeds $y] {
                if {$x > $low && $x < $high} {
                    lappend xs $x
                }
            }
        }
        set edges [list $low]
        set xs [lsort -integer $xs]
        for {set feed 1} {$feed < [llength $xs]} {incr feed} {
            lappend edges [expr {([lindex $xs [expr {$feed - 1}]] + [lindex $xs $feed]) / 2}]
        }
        lappend edges $high
        for {set edge 1} {$edge < [llength $edges]} {incr edge} {
            odb::dbBox_create $pin $m6 [lindex $edges [expr {$edge - 1}]] $y0 [lindex $edges $edge] $y1
            incr boxes
        }
    }
    utl::info FLW 952 "$net_name: [llength $straps] M6 straps drawn as $boxes pin boxes."
}
write_db $::env(TFE_PINS_OUT)
