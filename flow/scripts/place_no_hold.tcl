# PLACEMENT REPAIR WITHOUT HOLD
# Sourced ahead of the stock repair after placement, which repairs setup and hold together. Before the tree
# the clocks are ideal, so hold there is not the tree's: in release 1.1 this repair put 524 hold buffers on
# SRAM pins and inputs; with the SRAM clocks on their registers' gates the tree stage then needed 451
# fewer buffers than the two stages together (runs/r16). Hold is repaired from the tree stage on. The false
# path lives only in this session; the stage writes no constraints.
set_false_path -hold -from [all_clocks] -to [all_clocks]
