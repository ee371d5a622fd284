# xcode library settings, read by synthesis and by every layout stage

# Corners
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set sram_slow_corner slow_1p08V_125C
set sram_fast_corner fast_1p32V_m55C

# The scan twin of each flop that synthesis may use
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
