source $::env(TFE_ROOT)/flow/cluster/port_buffers.tcl

# SLICE CLOCK PINS
# The tree builder takes the slices as macro sinks and balances the spine's registers to the latest register
# in their views, which left the spine's registers 110 ps after the slices' middle at SS. The slices' clock
# pins therefore leave the clock net here, and slice_clocks.tcl gives each one a branch of its own once the
# tree is built.
source $::env(TFE_ROOT)/flow/cluster/clock_arrivals.tcl
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::slice_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::slice_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
if {[llength $::slice_clock_pins] != 4} {
    utl::error FLW 987 "[llength $::slice_clock_pins] slice clock pins on the clock net, 4 expected."
}
foreach corner {slow fast} {
    lassign [slice_insertion $corner] early late
    utl::info FLW 986 "tfe_slice $corner: registers $early to $late ps behind the clk pin."
}
