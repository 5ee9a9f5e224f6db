# FLAT ECO ON THE ROUTED CLUSTER (sta session, one corner)
# The cluster's routed netlist and extracted wires with the slice's routed netlist and SPEF under every
# slice instance, timed flat in func mode, as make flat-timing times them. The slice views are one late
# table an arc, so hold at the slice edges is only seen flat (runs/r10).
#   fast corner: every hold endpoint under FLAT_ECO_HOLD_MARGIN gets the nearest spine clock buffer above its
#                capture register that is not yet SLVT swapped to SLVT, a round at a time.
#   slow corner: the swaps of the fast corner are applied; every spine pin whose slew is within
#                FLAT_ECO_SLEW_MARGIN of its limit gets its driver swapped to SLVT; setup is reported.
#   typical corner: every spine register clock pin over the clock slew limit, less its margin, gets its driver
#                swapped to SLVT. The slices' pins, their macros' among them, are signed off with the slice.
#   setup rounds at the slow corner delay the clock of failing capture registers (role skew), and fresh
#                sessions judge the whole list (roles check_setup, check_hold, check_clock_slew).
# The flavours share one layout, so route_eco_swap.py applies the list to the routed database unchanged.
proc give_up {message} {
    puts "FLAT_ECO ERROR $message"
    exit 1
}

foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

proc read_parasitics {spef args} {
    if {![file exists $spef]} {
        give_up "missing SPEF $spef"
    }
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
}
read_parasitics $::env(FLAT_SPEF)
foreach {pattern block_spef} $::env(FLAT_BLOCKS) {
    foreach instance [get_cells $pattern] {
        read_parasitics $block_spef -path [get_full_name $instance]
    }
}

set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# SWAPS
# A spine cell is one at the top of the hierarchy; the slices are signed off and stay as they are.
proc slvt_name {master} {
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
        return ""
    }
    return $faster
}
set swaps [dict create]
proc swap {inst_name} {
    global swaps
    set inst [get_cells $inst_name]
    set master [get_full_name [get_lib_cells -of_objects $inst]]
    set master [lindex [split $master /] end]
    set faster [slvt_name $master]
    if {$faster eq ""} {
        return 0
    }
    set lib_cell [lindex [get_lib_cells */$faster] 0]
    if {$lib_cell eq ""} {
        return 0
    }
    replace_cell $inst $lib_cell
    dict set swaps $inst_name $faster
    return 1
}
if {[info exists ::env(FLAT_ECO_APPLY)] && [file exists $::env(FLAT_ECO_APPLY)]} {
    set file [open $::env(FLAT_ECO_APPLY)]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            set cell [get_cells -quiet [lindex $line 0]]
            set lib_cell [lindex [get_lib_cells -quiet */[lindex $line 1]] 0]
            if {[llength $cell] != 1 || $lib_cell eq ""} {
                give_up "cannot apply the swap $line"
            }
            replace_cell $cell $lib_cell
            dict set swaps [lindex $line 0] [lindex $line 1]
        }
    }
    close $file
    puts "FLAT_ECO applied [dict size $swaps] swaps"
}

# The first spine buffer, inverter or clock gate above a register's clock pin that is not yet SLVT.
proc clock_cell_above {clock_pin} {
    set pin $clock_pin
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set driver $candidate
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {[string first / $name] >= 0} {
            return ""
        }
        set master [lindex [split [get_full_name [get_lib_cells -of_objects $inst]] /] end]
        if {![regexp {^(BUF|INV|ICG|HB)} $master]} {
            return ""
        }
        if {[slvt_name $master] ne ""} {
            return $name
        }
        set input [get_pins -quiet $name/A]
        if {$input eq ""} {
            set input [get_pins -quiet $name/CLK]
        }
        if {$input eq ""} {
            return ""
        }
        set pin $input
    }
    return ""
}

# The first spine buffer above a register's clock pin that has a slower flavour (SLVT to LVT, LVT to RVT) and
# that no other swap has touched.
proc slower_name {master} {
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} {
        return $slower
    }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
        return $slower
    }
    return ""
}
proc clock_buffer_to_slow {clock_pin} {
    global swaps
    set pin $clock_pin
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set driver $candidate
        }
        if {$driver eq ""} {
            return ""
        }
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[string first / $name] >= 0} {
            return ""
        }
        set master [lindex [split [get_full_name [get_lib_cells -of_objects [get_cells $name]]] /] end]
        if {![regexp {^(BUF|ICG)} $master]} {
            return ""
        }
        if {[regexp {^BUF} $master] && ![dict exists $swaps $name] && [slower_name $master] ne ""} {
            return $name
        }
        set input [get_pins -quiet $name/A]
        if {$input eq ""} {
            set input [get_pins -quiet $name/CLK]
        }
        if {$input eq ""} {
            return ""
        }
        set pin $input
    }
    return ""
}

set swap_file $::env(FLAT_ECO_OUT)
if {$::env(FLAT_ECO_ROLE) eq "skew"} {
    # SETUP BY CLOCK SKEW
    # Setup endpoints in the spine whose data paths are already SLVT: the nearest clock buffer above the
    # capture register that has a slower flavour is swapped to it, which delays that register's clock.
    # One round a session, since the sessions that follow judge setup and hold afresh.
    set margin $::env(FLAT_ECO_SETUP_MARGIN)
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
    set chosen {}
    foreach path $paths {
        set endpoint [get_full_name [$path pin]]
        set register [join [lrange [split $endpoint /] 0 end-1] /]
        if {[string first / $register] >= 0} {
            continue
        }
        set clock_pin [get_pins -quiet $register/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        set cell [clock_buffer_to_slow $clock_pin]
        if {$cell ne "" && $cell ni $chosen} {
            lappend chosen $cell
        }
    }
    foreach cell $chosen {
        set master [lindex [split [get_full_name [get_lib_cells -of_objects [get_cells $cell]]] /] end]
        replace_cell [get_cells $cell] [lindex [get_lib_cells */[slower_name $master]] 0]
        dict set swaps $cell [slower_name $master]
        puts "FLAT_ECO skew $cell $master to [slower_name $master]"
    }
    puts [format "FLAT_ECO skew round: %d endpoints under %.4f, %d clock buffers slower" \
        [llength $paths] $margin [llength $chosen]]
} elseif {$::env(FLAT_ECO_ROLE) eq "clock_slew"} {
    # CLOCK SLEW AT TT
    # A register clock pin over the clock slew limit, less the margin, gets the spine buffer that drives it
    # swapped to SLVT. A port-skew swap to a slower flavour can leave a long leaf net over the limit.
    set limit [expr {$::env(FLAT_ECO_CLOCK_SLEW) * (1.0 - $::env(FLAT_ECO_CLOCK_SLEW_MARGIN))}]
    set chosen {}
    set listed 0
    foreach pin [all_registers -clock_pins] {
        if {[string first / [join [lrange [split [get_full_name $pin] /] 0 end-1] /]] >= 0} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} {
            continue
        }
        incr listed
        set driver ""
        foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set driver $candidate
        }
        if {$driver eq ""} {
            continue
        }
        set inst [get_full_name [get_cells -of_objects $driver]]
        if {[string first / $inst] < 0 && $inst ni $chosen} {
            lappend chosen $inst
        }
        puts [format "FLAT_ECO clock slew %s %.4f driven by %s" [get_full_name $pin] $slew $inst]
    }
    set made 0
    foreach inst $chosen {
        incr made [swap $inst]
    }
    puts "FLAT_ECO clock slew pins over: $listed, $made drivers to SLVT"
} elseif {$::env(FLAT_ECO_ROLE) eq "check_clock_slew"} {
    set over 0
    foreach pin [all_registers -clock_pins] {
        if {[string first / [join [lrange [split [get_full_name $pin] /] 0 end-1] /]] >= 0} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $::env(FLAT_ECO_CLOCK_SLEW)} {
            incr over
            puts [format "FLAT_ECO clock slew over %s %.4f" [get_full_name $pin] $slew]
        }
    }
    puts "FLAT_ECO clock slew pins over after: $over"
} elseif {$::env(FLAT_ECO_ROLE) eq "check_hold"} {
    puts [format "FLAT_ECO hold after: %.4f" [worst_slack -min]]
    report_checks -path_delay min -group_path_count 5 -digits 4 -format full_clock_expanded > $::env(FLAT_ECO_REPORT)
} elseif {$::env(FLAT_ECO_ROLE) eq "check_setup"} {
    puts [format "FLAT_ECO setup after: %.4f" [worst_slack -max]]
    report_checks -path_delay max -group_path_count 5 -digits 4 -format full_clock_expanded > $::env(FLAT_ECO_REPORT)
} elseif {$::env(FLAT_ECO_ROLE) eq "hold"} {
    set margin $::env(FLAT_ECO_HOLD_MARGIN)
    puts [format "FLAT_ECO hold before: %.4f" [worst_slack -min]]
    for {set round 1} {$round <= 6} {incr round} {
        set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            break
        }
        set chosen {}
        foreach path $paths {
            set endpoint [get_full_name [$path pin]]
            set register [join [lrange [split $endpoint /] 0 end-1] /]
            if {[string first / $register] >= 0} {
                continue
            }
            set clock_pin [get_pins -quiet $register/CLK]
            if {$clock_pin eq ""} {
                continue
            }
            set cell [clock_cell_above $clock_pin]
            if {$cell ne "" && $cell ni $chosen} {
                lappend chosen $cell
            }
        }
        if {[llength $chosen] == 0} {
            break
        }
        foreach cell $chosen {
            swap $cell
        }
        puts [format "FLAT_ECO hold round %d: %d endpoints under %.4f, %d clock cells to SLVT, worst hold now %.4f" \
            $round [llength $paths] $margin [llength $chosen] [worst_slack -min]]
    }
    set worst [worst_slack -min]
    puts [format "FLAT_ECO hold after: %.4f" $worst]
    report_checks -path_delay min -group_path_count 5 -digits 4 -format full_clock_expanded > $::env(FLAT_ECO_REPORT)
} else {
    # SLEW
    # The limit is tightened by the margin, so that pins close to it are listed too.
    set margin $::env(FLAT_ECO_SLEW_MARGIN)
    set_max_transition [expr {0.320 * (1.0 - $margin)}] [current_design]
    for {set round 1} {$round <= 3} {incr round} {
        report_check_types -max_slew -violators -digits 4 > $::env(FLAT_ECO_REPORT).slew$round
        set chosen {}
        set listed 0
        foreach line [split [read [set f [open $::env(FLAT_ECO_REPORT).slew$round]]] "\n"] {
            if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> pin_name limit slew slack]} {
                continue
            }
            incr listed
            set pin [get_pins -quiet $pin_name]
            if {$pin eq "" || [string first / [join [lrange [split $pin_name /] 0 end-1] /]] >= 0} {
                continue
            }
            if {[get_property $pin direction] ne "output"} {
                set driver ""
                foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                    set driver $candidate
                }
                if {$driver eq ""} {
                    continue
                }
                set pin $driver
            }
            set inst [get_full_name [get_cells -of_objects $pin]]
            if {[string first / $inst] < 0 && $inst ni $chosen} {
                lappend chosen $inst
            }
            puts "FLAT_ECO slew $pin_name $slew (limit $limit with the margin) driven by $inst"
        }
        close $f
        set made 0
        foreach inst $chosen {
            incr made [swap $inst]
        }
        puts "FLAT_ECO slew round $round: $listed pins listed, $made drivers to SLVT"
        if {$made == 0} {
            break
        }
    }
    puts "FLAT_ECO slew pins left: $listed"
    puts [format "FLAT_ECO setup after: %.4f" [worst_slack -max]]
    report_checks -path_delay max -group_path_count 5 -digits 4 -format full_clock_expanded > $::env(FLAT_ECO_REPORT)
}
set out [open $swap_file w]
dict for {inst master} $swaps {
    puts $out "$inst $master"
}
close $out
puts "FLAT_ECO swaps [dict size $swaps]"
