# SCAN CHAIN ORDER ALONG THE TREE
# The chains are stitched by location at placement, so a shift path often runs between registers on
# different branches of the tree, whose common path ends near the root. Hold on such a path carries the
# derates of both branches, and in r08 and the first r09 trees it took thousands of hold buffers. Once the
# tree is built, each chain keeps its flops but takes them in the order of their clock paths, so that
# neighbours on a chain share a leaf, or else the nearest branch point.
set block [ord::get_db_block]

# Clock cells from the leaf up to the root, root first
proc clock_path {flop} {
    set path {}
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set path [linsert $path 0 [$inst getName]]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

proc compare_units {a b} {
    set order [string compare [lindex $a 0] [lindex $b 0]]
    if {$order != 0} {
        return $order
    }
    foreach index {1 2} {
        set difference [expr {[lindex $a $index] - [lindex $b $index]}]
        if {$difference != 0} {
            return [expr {$difference < 0 ? -1 : 1}]
        }
    }
    return 0
}

set record_file $::env(TFE_SCAN_RECORD)
set record [open $record_file]
set lines [split [string trim [read $record]] "\n"]
close $record

set rewritten [list [lindex $lines 0]]
set moved 0
foreach line [lrange $lines 1 end] {
    # The names hold backslashes, so the line is split as text, not read as a list.
    set fields [regexp -all -inline {\S+} $line]
    set flop_names [lrange $fields 5 end]
    lassign $fields chain port length inversions clock_name
    set flops [lmap name $flop_names { $block findInst $name }]
    if {[lsearch -exact $flops NULL] >= 0} {
        utl::error FLW 940 "Chain $chain names a flop that is not in the design."
    }

    # A synchronizer's first stage stays just ahead of its second, so the two move as one unit.
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set members [list [lindex $flops $index]]
        if {[string match *first_stage* [[lindex $flops $index] getName]]} {
            incr index
            lappend members [lindex $flops $index]
        }
        set last [lindex $members end]
        lassign [$last getLocation] x y
        lappend units [list [join [clock_path $last] /] $x $y $members]
    }
    set units [lsort -command compare_units $units]

    # The chain's input is the shift input of the flop that no flop of the chain feeds, through buffers or
    # not, so the script does not depend on the record's order.
    set members {}
    foreach flop $flops {
        dict set members [$flop getName] 1
    }
    set shift_net ""
    foreach flop $flops {
        set net [[$flop findITerm SI] getNet]
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$driver ne "NULL" && [dict exists $members [[$driver getInst] getName]]} {
            continue
        }
        if {$shift_net ne ""} {
            utl::error FLW 943 "Chain $chain has more than one flop fed from outside the chain."
        }
        set shift_net [[$flop findITerm SI] getNet]
    }
    if {$shift_net eq ""} {
        utl::error FLW 943 "Chain $chain has no flop fed from outside the chain."
    }
    set port_buffer [$block findInst scan_out_buffer_$port]
    if {$port_buffer eq "NULL"} {
        utl::error FLW 941 "Chain $chain has no scan_out_buffer_$port."
    }

    set order {}
    foreach unit $units {
        lappend order {*}[lindex $unit 3]
    }
    foreach flop $order {
        set shift_input [$flop findITerm SI]
        if {[$shift_input getNet] ne $shift_net} {
            incr moved
        }
        $shift_input disconnect
        $shift_input connect $shift_net
        set shift_net [[$flop findITerm QN] getNet]
    }
    set buffer_input [$port_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $shift_net

    lappend rewritten "$chain $port $length $inversions $clock_name [join [lmap flop $order { $flop getName }] { }]"
}

# Buffers left with no load after the moves
set removed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}

set record [open $record_file w]
puts $record [join $rewritten "\n"]
close $record
utl::info FLW 942 "Scan chains in clock order: $moved shift inputs moved, $removed idle buffers removed."
