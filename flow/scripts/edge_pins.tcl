source $::env(TFE_ROOT)/flow/scripts/m6_tracks.tcl

# Ports whose bus name is one of the prefixes, in the order given, bits in ascending order.
proc edge_ports {prefixes} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set index 0
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        dict lappend found $name [list $index [$bterm getName]]
    }
    set ports {}
    foreach prefix $prefixes {
        if {![dict exists $found $prefix]} {
            utl::error FLW 940 "No port named $prefix."
        }
        foreach bit [lsort -integer -index 0 [dict get $found $prefix]] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}

proc bus_bits {names index} {
    set ports {}
    foreach name $names {
        lappend ports "$name\[$index\]"
    }
    return $ports
}

# Spreads the ports evenly between low and high (microns), cycling through the layers, each on its nearest
# free track. M6 pins keep off the reserved tracks.
proc place_edge_pins {edge ports low high layers} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set x [expr {$edge eq "west" ? [ord::dbu_to_microns [$die xMin]] : [ord::dbu_to_microns [$die xMax]]}]
    set count [llength $ports]
    set step [expr {($high - $low) / double($count)}]
    for {set i 0} {$i < $count} {incr i} {
        set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin lines pitch
        set target [ord::microns_to_dbu [expr {$low + ($i + 0.5) * $step}]]
        set track [expr {round(double($target - $origin) / $pitch)}]
        set y [expr {$origin + $track * $pitch}]
        if {$layer_name eq "M6" && [m6_reserved $y]} {
            set y [expr {$y + ($target >= $y ? $pitch : -$pitch)}]
        }
        set width [ord::dbu_to_microns [$layer getWidth]]
        place_pin -pin_name [lindex $ports $i] -layer $layer_name \
            -location [list $x [ord::dbu_to_microns $y]] -pin_size [list 0.48 $width] -force_to_die_boundary
    }
}

proc check_edge_pins {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            utl::error FLW 941 "Port [$bterm getName] has no place on an edge."
        }
    }
}

# The bits of one slice's or bank's field in a packed bus of count equal fields.
proc bus_slice {name index count} {
    set bits [edge_ports [list $name]]
    set width [expr {[llength $bits] / $count}]
    return [lrange $bits [expr {$index * $width}] [expr {($index + 1) * $width - 1}]]
}

# As place_edge_pins, for the north and south edges on vertical layers.
proc place_top_pins {edge ports low high layers} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set y [expr {$edge eq "south" ? [ord::dbu_to_microns [$die yMin]] : [ord::dbu_to_microns [$die yMax]]}]
    set count [llength $ports]
    set step [expr {($high - $low) / double($count)}]
    for {set i 0} {$i < $count} {incr i} {
        set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin lines pitch
        set target [ord::microns_to_dbu [expr {$low + ($i + 0.5) * $step}]]
        set x [expr {$origin + round(double($target - $origin) / $pitch) * $pitch}]
        set width [ord::dbu_to_microns [$layer getWidth]]
        place_pin -pin_name [lindex $ports $i] -layer $layer_name \
            -location [list [ord::dbu_to_microns $x] $y] -pin_size [list $width 0.48] -force_to_die_boundary
    }
}
