# M6 SUPPLY STRAPS
# pdngen only places a via where the two straps' crossing holds the cut with its enclosures, which a
# one-track M6 strap never does, so the M6 straps, their cuts onto every M5 strap and the supply pins are
# drawn here. The cut is VIA56's, which is legal on such a crossing, made a block via because the grid
# checker traces block vias only.
source $::env(TFE_ROOT)/flow/scripts/m6_tracks.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set cut_rule [odb::dbViaParams]
$cut_rule setBottomLayer $m5
$cut_rule setCutLayer [$tech findLayer V5]
$cut_rule setTopLayer $m6
$cut_rule setXCutSize 24
$cut_rule setYCutSize 32
$cut_rule setXBottomEnclosure 0
$cut_rule setYBottomEnclosure 11
$cut_rule setXTopEnclosure 11
$cut_rule setYTopEnclosure 0
$cut_rule setNumCutRows 1
$cut_rule setNumCutCols 1
set cut [odb::dbVia_create $block VIA56_STRAP]
$cut setViaGenerateRule [$tech findViaGenerateRule M6_M5]
$cut setViaParams $cut_rule
set core [$block getCoreArea]
set half_width [expr {[$m6 getWidth] / 2}]
set inset [ord::microns_to_dbu 1.0]
set make_pins [expr {![info exists ::env(TFE_SUPPLY_PINS)] || $::env(TFE_SUPPLY_PINS) eq "M6"}]

# Blocks that use M6 themselves (the slices at the cluster) cut the straps; the SRAMs stop at M4.
set blocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set uses_m6 0
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $m6} {
            set uses_m6 1
        }
    }
    if {$uses_m6} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $inset}] [$box yMin] [expr {[$box xMax] + $inset}] [$box yMax]]
    }
}

# The x spans of a strap at y that keep clear of those blocks.
proc strap_spans {y left right blocked} {
    set spans [list [list $left $right]]
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} {
            continue
        }
        set kept {}
        foreach span $spans {
            lassign $span low high
            if {$x1 <= $low || $x0 >= $high} {
                lappend kept $span
                continue
            }
            if {$x0 > $low} {
                lappend kept [list $low $x0]
            }
            if {$x1 < $high} {
                lappend kept [list $x1 $high]
            }
        }
        set spans $kept
    }
    return $spans
}

# VDD takes the first free track a micron inside the core, where the M5 straps have begun, VSS the one
# 30 tracks above, and both repeat every 60.
set tracks [[$block findTrackGrid $m6] getGridY]
set first 0
while {[lindex $tracks $first] < [$core yMin] + $inset || [m6_reserved [lindex $tracks $first]]} {
    incr first
}

foreach net_name {VDD VSS} phase {0 30} {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }

    if {$make_pins} {
        set pin [odb::dbBPin_create $bterm]
        $pin setPlacementStatus FIRM
    }
    set m5_straps {}
    foreach shape [$wire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $m5} {
            lappend m5_straps $shape
        }
    }

    set straps 0
    for {set index [expr {$first + $phase}]} {$index < [llength $tracks]} {incr index 60} {
        set y [lindex $tracks $index]
        if {$y > [$core yMax] - $inset} {
            break
        }
        if {[m6_reserved $y]} {
            utl::error FLW 950 "$net_name strap at $y lies on a reserved M6 track."
        }
        foreach span [strap_spans $y [$core xMin] [$core xMax] $blocked] {
            lassign $span low high
            odb::dbSBox_create $wire $m6 $low [expr {$y - $half_width}] $high [expr {$y + $half_width}] STRIPE
            set feeds {}
            foreach strap $m5_straps {
                set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
                if {[$strap yMin] <= $y - 27 && [$strap yMax] >= $y + 27 && $x > $low + 27 && $x < $high - 27} {
                    odb::dbSBox_create $wire $cut $x $y STRIPE
                    lappend feeds $x
                }
            }

            # The pin is drawn as one box for each M5 strap that feeds the strap, from midway to its neighbours.
            # Grid analysis at the cluster draws a pin box's current at the box's centre, and one box a strap
            # put the slice's whole share there, a one-track span away from the nearest M7 landing.
            if {$make_pins} {
                set edges [list $low]
                set feeds [lsort -integer $feeds]
                for {set feed 1} {$feed < [llength $feeds]} {incr feed} {
                    lappend edges [expr {([lindex $feeds [expr {$feed - 1}]] + [lindex $feeds $feed]) / 2}]
                }
                lappend edges $high
                for {set edge 1} {$edge < [llength $edges]} {incr edge} {
                    odb::dbBox_create $pin $m6 [lindex $edges [expr {$edge - 1}]] [expr {$y - $half_width}] [lindex $edges $edge] \
                        [expr {$y + $half_width}]
                }
            }
        }
        incr straps
    }
    utl::info FLW 951 "$net_name: $straps M6 straps, [llength $m5_straps] M5 straps below."
}
