set ::clock_tree_built 1
set start 5_cts
source flow/setup.tcl
file mkdir $build_dir/reports

# Metal2 and Metal3 carry the pin access, so global routing leaves more of them free
set_routing_layers -signal $route_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Without -allow_congestion the router stops the run where any gcell edge is short of tracks.
global_route -congestion_report_file $build_dir/reports/congestion.rpt -guide_file $build_dir/route.guide

# port budgets again against the mean arrival on routed wires
estimate_parasitics -global_routing
read_sdc $sdc
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Wires on global routes change hold most, so hold is padded again to its margin here.
if {[worst_slack -max] < 0 || [worst_slack -min] < $hold_margin} {
    global_route -start_incremental
    if {[worst_slack -max] < 0} {
        repair_timing -setup
    }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

repair_antennas $antenna_cell
check_placement
check_antennas

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $build_dir/reports/route_check.rpt

filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def
