# INPUT PORT HOLD
# An input's budget counts from the mean clock arrival with a minimum delay of 0, so with the derates and the
# hold uncertainty an input register behind a gated branch misses hold by some 15 to 25 ps at FF. In release
# 1.1 the tree's repair put one or two hold buffers in front of each of about 600 such registers, behind the
# port's own buffer (runs/r16). Here the port's buffer becomes a delay cell instead, the slowest it needs,
# so that the hold margin is met with no cell added. Setup from the port has hundreds of ps to spare; a
# swap that would take it below the setup margin is not made.
proc port_hold_swaps {margin} {
    set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    set held {scan_en test_mode}
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            lappend held [get_full_name $source]
        }
    }
    set swapped 0
    set short 0
    foreach port [all_inputs] {
        if {[get_full_name $port] in $held} {
            continue
        }
        # The port's own buffer: the one cell on the port's net
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}
        }] ""]
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            continue
        }
        set buffer [get_cells [string map {[ \\[ ] \\]} [[lindex $loads 0] getName]]]
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        if {[get_property $output slack_min] >= $margin} {
            continue
        }
        set original [get_property $buffer ref_name]
        set chosen ""
        foreach cell $delay_cells {
            replace_cell $buffer $cell
            if {[get_property $output slack_max] < $::env(SETUP_SLACK_MARGIN)} {
                break
            }
            set chosen $cell
            if {[get_property $output slack_min] >= $margin} {
                break
            }
        }
        if {$chosen eq ""} {
            replace_cell $buffer $original
            continue
        }
        replace_cell $buffer $chosen
        incr swapped
        if {[get_property $output slack_min] < $margin} {
            incr short
        }
    }
    utl::info FLW 1210 "Input ports: $swapped port buffers made delay cells, $short of them still under the hold margin."
}
