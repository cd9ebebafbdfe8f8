# outline, derived from the trial layout (doc/specification.rst, "Derivative sagato_rcp_t1")
set die_width 2380.0
set die_height 1580.0

# macro rows: trip 1's previous-pulse store and bank A north, bank B and the velocity store south, the velocity
# store at the east end beside the unfolder and the stream pins
set macro_spacing 40.0
set macro_rows {
    north 380.0 {u_trip[1].u_corr.u_prev u_trip[1].u_corr.u_acc_a}
    south east {u_trip[1].u_corr.u_acc_b u_unfold.u_vel[0]}
}
set row_orientation [dict create north R0 south MX]
set east_stores {}
set skid_stores_upper u_skid.u_ram_hi
set skid_stores_lower u_skid.u_ram_lo
set skid_channel 100.0

set pin_file flow/levels/sagato_rcp_t1_pins.tsv

# Target density of global placement. At 0.56 the logic around the skid buffer filled the channel between its two
# stores, where the sample pins and both stores' pins meet, and 144 gcells overflowed at the first global route.
set place_density 0.50

# rounds of padding around gcell edges over capacity after the first global route
set congestion_rounds 2
set congestion_reach 20.0
set congestion_padding 2
