# M7 LANDING
# M7 straps meet the one-track M6 straps of the spine and the slices' M6 supply pins. As on M5 to M6, pdngen
# finds no room for the cut's enclosures on a one-track strap, so the V6 cuts are drawn here as block vias.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m9 [$tech findLayer M9]

set cut_rule [odb::dbViaParams]
$cut_rule setBottomLayer $m6
$cut_rule setCutLayer [$tech findLayer V6]
$cut_rule setTopLayer $m7
$cut_rule setXCutSize 32
$cut_rule setYCutSize 32
$cut_rule setXBottomEnclosure 11
$cut_rule setYBottomEnclosure 0
$cut_rule setXTopEnclosure 0
$cut_rule setYTopEnclosure 11
$cut_rule setNumCutRows 1
$cut_rule setNumCutCols 1
set cut [odb::dbVia_create $block VIA67_STRAP]
$cut setViaGenerateRule [$tech findViaGenerateRule M7_M6]
$cut setViaParams $cut_rule

proc compare_spans {a b} {
    foreach index {1 0} {
        set order [expr {[lindex $a $index] - [lindex $b $index]}]
        if {$order != 0} {
            return [expr {$order < 0 ? -1 : 1}]
        }
    }
    return 0
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]

    # M6 shapes of this rail: the spine's straps and every slice pin, placed R0 or MY
    set m6_shapes {}
    set m7_straps {}
    foreach shape [$wire getWires] {
        if {[$shape isVia]} {
            continue
        }
        if {[$shape getTechLayer] eq $m6} {
            lappend m6_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } elseif {[$shape getTechLayer] eq $m7} {
            lappend m7_straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master findMTerm $net_name] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        foreach pin [[$master findMTerm $net_name] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[$shape getTechLayer] ne $m6} {
                    continue
                }
                switch [$inst getOrient] {
                    R0 {
                        set x0 [expr {[$box xMin] + [$shape xMin]}]
                        set x1 [expr {[$box xMin] + [$shape xMax]}]
                    }
                    MY {
                        set x0 [expr {[$box xMax] - [$shape xMax]}]
                        set x1 [expr {[$box xMax] - [$shape xMin]}]
                    }
                    default {
                        utl::error FLW 970 "[$inst getName] is neither R0 nor MY."
                    }
                }
                lappend m6_shapes [list $x0 [expr {[$box yMin] + [$shape yMin]}] $x1 [expr {[$box yMin] + [$shape yMax]}]]
            }
        }
    }

    # A slice pin is drawn in segments, so abutting boxes on one track are joined first.
    set joined {}
    foreach shape [lsort -command compare_spans $m6_shapes] {
        lassign $shape x0 y0 x1 y1
        lassign [lindex $joined end] jx0 jy0 jx1 jy1
        if {[llength $joined] > 0 && $y0 == $jy0 && $y1 == $jy1 && $x0 <= $jx1} {
            lset joined end [list $jx0 $jy0 [expr {max($x1, $jx1)}] $jy1]
        } else {
            lappend joined $shape
        }
    }
    set m6_shapes $joined

    set cuts 0
    foreach strap $m7_straps {
        lassign $strap sx0 sy0 sx1 sy1
        set x [expr {($sx0 + $sx1) / 2}]
        foreach shape $m6_shapes {
            lassign $shape x0 y0 x1 y1
            set y [expr {($y0 + $y1) / 2}]
            if {$x - 27 >= $x0 && $x + 27 <= $x1 && $y - 27 >= $sy0 && $y + 27 <= $sy1} {
                odb::dbSBox_create $wire $cut $x $y STRIPE
                incr cuts
            }
        }
    }
    utl::info FLW 971 "$net_name: [llength $m7_straps] M7 straps, [llength $m6_shapes] M6 shapes, $cuts cuts."
}

# BUMP PINS
# A pad lands on every M9 strap of its rail that runs under it. Each landing is one pin of the rail, drawn
# as the strap's width over the pad's height, so no M9 shape grows beyond the strap.
set bump_file [open $::env(TFE_ROOT)/flow/cluster/bumps.txt]
set half_pad [ord::microns_to_dbu 8.0]
foreach line [split [read $bump_file] "\n"] {
    if {[lindex $line 0] ni {VDD VSS}} {
        continue
    }
    lassign $line net_name x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set bterm [$block findBTerm $net_name]
    set landings 0
    foreach shape [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m9} {
            continue
        }
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {abs($centre - $x) > $half_pad || [$shape yMin] > $y - $half_pad || [$shape yMax] < $y + $half_pad} {
            continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 [$shape xMin] [expr {$y - $half_pad}] [$shape xMax] [expr {$y + $half_pad}]
        $pin setPlacementStatus FIRM
        incr landings
    }
    if {$landings < 2} {
        utl::error FLW 972 "$net_name pad at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] lands on $landings M9 straps of its rail."
    }
}
close $bump_file
