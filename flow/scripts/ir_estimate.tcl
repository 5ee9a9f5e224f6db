# STATIC DROP ESTIMATE
# A quick look at the cluster's grid while it is designed, fed at the bump landings. Each slice draws the
# power of its own sign-off run; spine cells draw what the Liberty gives at default activity when Liberty is
# read, else nothing. Sign-off's ir check is the measurement; this only compares grids.
read_db $::env(TFE_IR_ODB)
foreach lib [split [string trim [expr {[info exists ::env(TFE_IR_LIBS)] ? $::env(TFE_IR_LIBS) : ""}]]] {
    if {$lib ne ""} {
        read_liberty $lib
    }
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# The kit gives M8 and M9 no sheet resistance, so they take M7's.
set m7_ohms [[$tech findLayer M7] getResistance]
foreach layer {M8 M9 V8} {
    if {[[$tech findLayer $layer] getResistance] == 0} {
        [$tech findLayer $layer] setResistance [expr {$layer eq "V8" ? [[$tech findLayer V7] getResistance] : $m7_ohms}]
    }
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(TFE_IR_SLICE_MW) * 1e-3}]
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(TFE_IR_OUT)/$net.voltage.csv
}
