# OUTPUT PORT BUFFERS
# Every output port needs a buffer of its own between the logic and the pin. Port buffering and the scan
# stitching give most ports one, but repair can share a port's net with other loads, as it did on scan_out[49].
# A buffer is added wherever the port's net has another load or a driver that is not a buffer; the next
# detailed placement legalizes it.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && $driver ne "" && [string match BUF* [$driver getName]]} {
        continue
    }

    set name [$bterm getName]
    set index [regsub -all {[^0-9]} $name ""]
    set base [regsub {\[.*} $name ""]
    set buffer [odb::dbInst_create $block $buffer_master "${base}_port_buffer_$index"]
    set port_net [odb::dbNet_create $block "${base}_port_$index"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]

    # Start at the pin, pulled into the core; legalization finds the row.
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 980 "$name: buffer [$buffer getName] added (driver [expr {$driver eq "" ? "none" : [$driver getName]}], $loads other loads)."
    incr added
}
utl::info FLW 981 "Output ports: $added buffers added."

# INPUT PORT BUFFERS
# Each input port is driven from outside by a BUFx2, which cannot drive a long wire: an l1_gnt port whose
# buffer the placer had pulled 60 um toward its loads reached a clock gate's enable at 212 ps of slew. Each
# input's first buffer is therefore moved next to its pin, and drives the long wire itself.
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set master [$buffer getMaster]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) <= [ord::microns_to_dbu 5.0]} {
        continue
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
}
utl::info FLW 982 "Input ports: $moved first buffers moved to their pins."
