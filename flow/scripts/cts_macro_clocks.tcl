# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, whose arrival lands far from the register
# tree's, so their clock pins leave the clock net here. cts_repair.tcl hangs each one on the net that feeds
# the nearest clock gate once the tree is built. The macro is then clocked ahead of its gated pin registers,
# which covers its 50 ps hold without buffers and gives the read path the same lead.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set macro_pins {}
set clock_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    }
}
if {![llength $clock_gates]} {
    utl::error FLW 960 "No clock gate on the clock net to take the SRAM clocks."
}

set ::macro_clock_feeds {}
foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 0
    foreach gate $clock_gates {
        lassign [$gate getLocation] gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $gate
            set best $distance
        }
    }
    set macro [$iterm getInst]
    lappend ::macro_clock_feeds [list [$macro getName] [[$iterm getMTerm] getName] [$nearest getName]]
    utl::info FLW 961 "[$macro getName]/[[$iterm getMTerm] getName] goes to the feed of [$nearest getName], [format %.1f [ord::dbu_to_microns $best]] um away."
    $iterm disconnect
}
