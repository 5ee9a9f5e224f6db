source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_before_split.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# SPLIT DRIVERS
# These nets read under 300 ps of slew on global-route wires and came out at 300 to 351 ps once routed
# (limit 320). Their slew is in the wire, so a larger driver gains little: each driver gets a twin on the
# same input, and the loads are shared between the two by position.
set split_drivers {place6138 place6591 place7769}

proc load_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [load_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_at {inst location} {
    lassign $location x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
}

global_route -start_incremental

foreach name $split_drivers {
    set driver [$block findInst $name]
    if {$driver eq "NULL"} {
        utl::error FLW 981 "No driver $name to split."
    }
    if {[$block findInst ${name}_twin] ne "NULL"} {
        utl::error FLW 982 "$name is split already."
    }
    set input_net [[$driver findITerm A] getNet]
    set output_net [[$driver findITerm Y] getNet]

    # Loads are cut in two halves along the longer side of their spread.
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[load_location $iterm]]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lmap load [lsort -integer -index $axis $loads] {lindex $load 0}]
    set half [expr {[llength $loads] / 2}]
    set kept [lrange $loads 0 [expr {$half - 1}]]
    set moved [lrange $loads $half end]

    set twin [odb::dbInst_create $block [$driver getMaster] ${name}_twin]
    set twin_net [odb::dbNet_create $block [$output_net getName]_twin]
    [$twin findITerm A] connect $input_net
    [$twin findITerm Y] connect $twin_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $twin_net
    }
    place_at $driver [centre $kept]
    place_at $twin [centre $moved]
    utl::info FLW 983 "$name ([[$driver getMaster] getName]): [llength $kept] loads kept, [llength $moved] on ${name}_twin."
}

detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_split.rpt

# CHECK
estimate_parasitics -global_routing
foreach name $split_drivers {
    foreach suffix {{} _twin} {
        set net [get_nets -of_objects [get_pins $name$suffix/Y]]
        set worst 0
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        utl::info FLW 984 "[get_full_name $net]: [llength [get_pins -of_objects $net -filter direction==input]] loads, slew [format %.1f $worst] ps on global-route wires."
    }
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_split.odb
