set start 3_pdn
source flow/setup.tcl
file mkdir $build_dir/reports

source flow/spares.tcl

# congestion judged with the router's layer shares
set_routing_layers -signal $route_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
# Cells swell where routes fill 85% of a gcell, which leaves room for the repair and hold buffers to come.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.85 -density $place_density

source flow/chains.tcl

# one buffer at every port, so the block's edge sees a single known cell
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/place_setup.rpt
report_checks -path_delay max -digits 3 >> $build_dir/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_limits.rpt

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
