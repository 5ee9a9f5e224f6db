# Every third M6 track is left to the shader-core buses that cross the cluster: y = 16 nm + k * 192 nm,
# counted from the die origin. The cluster counts from its own origin and places slices on an 8.64 um grid
# (45 periods), so the same tracks stay free in R0 and MY, since MY keeps y.
proc m6_reserved {y} {
    expr {($y - 16) % 192 == 0}
}
