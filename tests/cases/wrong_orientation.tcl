source flow/common.tcl

# The south-west band macro set upright, with its pins facing the core edge
set band_macros {
    u_band_left_even  north-west R0
    u_band_left_odd   north-east R0
    u_band_right_even south-west R0
    u_band_right_odd  south-east MX
}
