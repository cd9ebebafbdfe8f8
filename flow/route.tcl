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

# Where a gcell is still over its derated capacity, the cells around it get padding, are legalised again and the
# nets are routed again, for at most congestion_rounds rounds. The router keeps its markers, one a gcell, in the
# database, so each route starts without the last one's.
proc congested_boxes {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category eq "NULL"} {
        return {}
    }
    set boxes {}
    foreach kind [$category getMarkerCategories] {
        foreach marker [$kind getMarkers] {
            set box [$marker getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
        }
    }
    return $boxes
}
proc clear_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}
for {set round 1} {$round <= $congestion_rounds} {incr round} {
    set boxes [congested_boxes]
    if {![llength $boxes]} break
    set crowded {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [$box xMin]]
        set y [ord::dbu_to_microns [$box yMin]]
        foreach edge $boxes {
            lassign $edge x_min y_min x_max y_max
            if {$x > $x_min - $congestion_reach && $x < $x_max + $congestion_reach
                && $y > $y_min - $congestion_reach && $y < $y_max + $congestion_reach} {
                lappend crowded $inst
                break
            }
        }
    }
    puts "congestion round $round: [llength $boxes] gcells over capacity, [llength $crowded] cells padded"
    set_placement_padding -instances $crowded -left $congestion_padding -right $congestion_padding
    detailed_placement
    set_placement_padding -instances $crowded -left 0 -right 0
    clear_markers
    file delete $build_dir/reports/congestion.rpt
    global_route -congestion_report_file $build_dir/reports/congestion.rpt -guide_file $build_dir/route.guide
    if {![file exists $build_dir/reports/congestion.rpt]} {
        close [open $build_dir/reports/congestion.rpt w]
    }
}
puts "gcells over capacity: [llength [congested_boxes]]"

# port budgets again against the mean arrival on routed wires
estimate_parasitics -global_routing
read_sdc $sdc
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Wires on global routes change hold most, so hold is padded again to its margin here.
if {[worst_slack -max] < 0 || [worst_slack -min] < $hold_margin} {
    clear_markers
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
puts "gcells over capacity after repair: [llength [congested_boxes]]"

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
