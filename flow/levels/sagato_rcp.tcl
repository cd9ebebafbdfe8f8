# outline, frozen with the RTL of release 1.0
set die_width 2860.0
set die_height 1910.0

# macro rows: trip 1 north, trip 2 south, stores in data-flow order
set macro_spacing 40.0
set macro_rows {
    north 380.0 {u_trip[1].u_corr.u_prev u_trip[1].u_corr.u_acc_a u_trip[1].u_corr.u_acc_b}
    south 380.0 {u_trip[2].u_corr.u_prev u_trip[2].u_corr.u_acc_a u_trip[2].u_corr.u_acc_b}
}
set row_orientation [dict create north R0 south MX]
set east_stores {u_unfold.u_vel[0]}
set skid_stores_upper u_skid.u_ram_hi
set skid_stores_lower u_skid.u_ram_lo
set skid_channel 100.0

set pin_file flow/pins.tsv

# target density of global placement
set place_density 0.56

# global route as released, with no rounds against gcell edges over capacity
set congestion_rounds 0
set congestion_reach 0.0
set congestion_padding 0
