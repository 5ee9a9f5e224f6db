source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, where the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# ORFS writes the constraints back with write_sdc, which drops the derates, so every stage reads the
# project's constraints again over the written copy.
read_sdc $::env(TFE_SDC)
