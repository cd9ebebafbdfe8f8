# run: the level and its folders, sagato_rcp unless LEVEL names another
set design [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "sagato_rcp"}]
set level_dir [expr {$design eq "sagato_rcp" ? "build" : "build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "$level_dir/flow"}]
set netlist $level_dir/synth/$design.v
set sdc constraints/flow.sdc

# The level's instance prefix is the one set in its sign-off configuration; the constraints read it from the
# environment.
set level_config signoff/$design.toml
set channel [open $level_config]
set level_text [read $channel]
close $channel
if {![regexp -line {^prefix = "([^"]*)"$} $level_text -> hierarchy_prefix]} {
    error "$level_config sets no prefix in its \[vars\]"
}
if {[info exists ::env(HIERARCHY_PREFIX)] && $::env(HIERARCHY_PREFIX) ne $hierarchy_prefix} {
    error "HIERARCHY_PREFIX is '$::env(HIERARCHY_PREFIX)', $level_config gives '$hierarchy_prefix'"
}
set ::env(HIERARCHY_PREFIX) $hierarchy_prefix
unset channel level_text

# cells from the flow platform, as sign-off reads them. Memories come from the kit, because the platform's
# copy of the 512x64 view limits read data to 6.4e-14 pF, a value meant in farads.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set platform_rc $platform/setRC.tcl
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set corners {slow fast}
set corner_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set macro_corner_names [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set single_port_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set two_port_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_masters [list $single_port_sram $two_port_sram]
set macro_lefs [lmap macro $macro_masters { string cat $kit/sg13g2_sram/lef/$macro.lef }]
set corner_libs {}
foreach corner $corners {
    dict lappend corner_libs $corner $platform/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
    foreach macro $macro_masters {
        dict lappend corner_libs $corner $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corner_names $corner].lib
    }
}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# floorplan: outline and macro arrangement of the level
source flow/levels/$design.tcl
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_margin 40.0
set utilization_target 66
set signal_layers Metal1-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# macro keep-outs
set macro_halo_x 40.0
set macro_halo_y 10.0

# pins by edge, as the level's pin file places them
set pin_sides [dict create \
    left {rx_* afc_*} \
    right {m_axis_*} \
    bottom {s_axil_* trig_* clk aclk rst_n aresetn scan_en test_mode scan_in* scan_out*}]

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set ring_layers {Metal5 TopMetal1}
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set macro_strap_layer Metal5
set macro_strap_width 3.0
set macro_strap_pitch 15.0
set macro_strap_offset 4.0

# scan
set scan_chains 16
set scan_twins [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2]
set scan_out_buffer sg13g2_buf_2
set asynchronous_inputs {rst_n aresetn}
set scan_band_height 30.0

# spare cells: the mix of one group, its reach and the pitch of its lattice
set spare_prefix spare_
set spare_mix {inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi22 sg13g2_a22oi_1
    oai21 sg13g2_o21ai_1 xnor2 sg13g2_xnor2_1 buf sg13g2_buf_2 mux2 sg13g2_mux2_1 flop0 sg13g2_sdfrbpq_1
    flop1 sg13g2_sdfrbpq_1 gate sg13g2_slgcp_1}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_clock_port clk
set spare_scan_enable_port scan_en
set spare_reach 165.0
set spare_pitch 150.0

# clock tree
set clock_ports {clk aclk}
set clock_gate_cells {sg13g2_slgcp_1}
set macro_clock_pins {A_CLK B_CLK}
set macro_clock_buffer sg13g2_buf_4
set trunk_buffer sg13g2_buf_16
set trunk_spacing 400.0
set max_clock_pads 12
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size 8
set cluster_diameter 60.0
set hold_margin 0.1

# routing
set route_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set routed_hold_margin 0.05
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
