# STRAPS AT THE CORE EDGE
# pdngen placed the last M8 strap of the mesh across the core's north edge (351.36 to 352.80 um against a
# core top of 352.35 um in r09), and every M7 strap of its rail ran up to it. The router then could not reach
# the north pins on M7 beside those strap ends (147 of the 151 violations left after r09's detailed route).
# M8 straps that leave the core go with their vias, and M7 straps end at the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set m7 [[ord::get_db_tech] findLayer M7]
set m8 [[ord::get_db_tech] findLayer M8]

set removed_straps 0
set removed_vias 0
set trimmed 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        set outside {}
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m8
                && ([$shape yMax] > [$core yMax] || [$shape yMin] < [$core yMin])} {
                lappend outside [list [$shape yMin] [$shape yMax]]
                odb::dbSBox_destroy $shape
                incr removed_straps
            }
        }

        # Vias onto or from a removed strap lie within its height and have M8 as one of their layers.
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
            if {[$via getBottomLayer] ne $m8 && [$via getTopLayer] ne $m8} {
                continue
            }
            foreach span $outside {
                lassign $span low high
                if {[$shape yMin] >= $low && [$shape yMax] <= $high} {
                    odb::dbSBox_destroy $shape
                    incr removed_vias
                    break
                }
            }
        }

        foreach shape [$wire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
                continue
            }
            set low [expr {max([$shape yMin], [$core yMin])}]
            set high [expr {min([$shape yMax], [$core yMax])}]
            if {$low == [$shape yMin] && $high == [$shape yMax]} {
                continue
            }
            set box [list [$shape xMin] $low [$shape xMax] $high]
            set type [$shape getWireShapeType]
            odb::dbSBox_destroy $shape
            odb::dbSBox_create $wire $m7 {*}$box $type
            incr trimmed
        }
    }
}
utl::info FLW 973 "Core edge: $removed_straps M8 straps and $removed_vias vias removed, $trimmed M7 straps trimmed."
