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

# M8 and M9 carry no signals, so both are a fine mesh of straps just under the 2 um maximum width. VDD and
# VSS alternate every 2.5 um, and each bump pad lands on the three or four M9 straps of its rail that run
# under it (flow/cluster/bumps.txt).
set m9_pitch $::env(TFE_M9_PITCH)
set m9_width $::env(TFE_M9_WIDTH)
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m9_offset [expr {fmod($::env(TFE_M9_VDD_CENTRE) - $m9_width / 2 - $core_left, $m9_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
    -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
    -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
