# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, whose arrival lands far from the register
# tree's, so their clock pins leave the clock net here. cts_repair.tcl hangs each one on the net that feeds
# the clock gate of the macro's own pin registers once the tree is built. The macro is then clocked ahead of
# those registers by the gate and its branch, which covers its 50 ps hold without buffers and gives the read
# path the same lead. In release 1.1 the macro took the nearest gate instead; for the descriptor table that
# was a gate behind three of the tree's delay buffers, 33 ps after its write-data registers at FF, and its
# write data took most of the slice's SRAM-pin hold buffers (runs/r16).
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

# The clock gate of the register behind a macro input, through inverters and buffers, or ""
proc pin_register_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$clock_driver ne "NULL" && [string match ICG* [[[$clock_driver getInst] getMaster] getName]]} {
                return [$clock_driver getInst]
            }
            return ""
        }
        if {![regexp {^(INV|BUF|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The inputs of a clock pin's port: a write clock takes the w* pins, a read clock the r* pins, clk all.
proc port_inputs {iterm} {
    set clock_name [[$iterm getMTerm] getName]
    set prefix [dict get {clk "" wclk w rclk r} $clock_name]
    set inputs {}
    foreach other [[$iterm getInst] getITerms] {
        if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} {
            continue
        }
        if {[string match "${prefix}*" [[$other getMTerm] getName]]} {
            lappend inputs $other
        }
    }
    return $inputs
}

set ::macro_clock_feeds {}
foreach iterm $macro_pins {
    set votes {}
    foreach input [port_inputs $iterm] {
        set gate [pin_register_gate $input]
        if {$gate ne ""} {
            dict incr votes [$gate getName]
        }
    }
    set chosen ""
    set count 0
    dict for {name number} $votes {
        if {$number > $count} {
            set chosen $name
            set count $number
        }
    }
    if {$chosen eq ""} {
        utl::error FLW 963 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: no gated register drives its port."
    }
    set gate [$block findInst $chosen]
    if {[[$gate findITerm CLK] getNet] ne $clock_net} {
        utl::error FLW 964 "$chosen, the gate of [[$iterm getInst] getName]'s pin registers, is not on the clock net."
    }
    set macro [$iterm getInst]
    lappend ::macro_clock_feeds [list [$macro getName] [[$iterm getMTerm] getName] $chosen]
    utl::info FLW 961 "[$macro getName]/[[$iterm getMTerm] getName] goes to the feed of $chosen, which clocks $count of its port's [llength [port_inputs $iterm]] inputs."
    $iterm disconnect
}
