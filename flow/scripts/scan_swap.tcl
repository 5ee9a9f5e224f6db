# SCAN FLOP SWAP
# The platform's scan_replace fails on ASAP7, so every DFFHQN becomes the SDFH of the same drive and threshold
# by hand. SDFH has no equivalent pin list, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set excluded [expr {[info exists ::env(TFE_SCAN_EXCLUDE)] ? $::env(TFE_SCAN_EXCLUDE) : {}}]

set swapped 0
set kept {}
foreach flop [$block getInsts] {
    set old_master [[$flop getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive threshold]} {
        continue
    }
    set name [$flop getName]
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend kept $name
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    set clock_net [[$flop findITerm CLK] getNet]
    set data_net [[$flop findITerm D] getNet]
    set output_net [[$flop findITerm QN] getNet]
    set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
    odb::dbInst_destroy $flop
    $scan_flop rename $name

    [$scan_flop findITerm CLK] connect $clock_net
    [$scan_flop findITerm D] connect $data_net
    [$scan_flop findITerm QN] connect $output_net
    [$scan_flop findITerm SE] connect $scan_enable
    # Each flop shifts from its own output until the chains are stitched after global placement.
    [$scan_flop findITerm SI] connect $output_net
    incr swapped
}

set stray {}
foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} {
        continue
    }
    set listed 0
    foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} {
            set listed 1
        }
    }
    if {$listed} {
        lappend kept [$inst getName]
    } else {
        lappend stray [$inst getName]
    }
}
set kept [lsort -unique $kept]
utl::info FLW 900 "Scan swap: $swapped flops to SDFH, [llength $kept] kept off the chains."
if {[llength $stray]} {
    utl::error FLW 901 "Plain flops outside the excluded set: [lrange $stray 0 4]"
}
