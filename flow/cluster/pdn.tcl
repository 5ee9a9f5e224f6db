# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 in the spine, channels and margins; M7 crosses everything and lands on the slices' M6 pins,
# M8 and M9 carry the supply from the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.992 -pitch 3.072 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# One M9 strap runs under each column of bump pads: VDD columns every 100 um, VSS columns between them.
# pdngen starts every layer with ground unless told, which put the VSS straps under the VDD pads and left
# both rails with no feed.
set bump_file [open $::env(TFE_ROOT)/flow/cluster/bumps.txt]
foreach line [split [read $bump_file] "\n"] {
    if {[lindex $line 0] eq "VDD"} {
        set first_vdd_column [lindex $line 1]
        break
    }
}
close $bump_file
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 48.4 -pitch 100.0 -offset [expr {$first_vdd_column - $core_left}] \
    -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
