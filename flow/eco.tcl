set ::clock_tree_built 1
set start 6_route
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports
set report_file $build_dir/reports/eco.rpt
file delete $report_file

source flow/eco_timing.tcl

proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" || [$net isSpecial] ? "" : [$net getName]}]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

time_extracted $build_dir/6_route.spef
set before [report_slack "routed"]

# sign-off's extraction read repaired paths up to 0.05 ns slower than this one, so setup is held to a margin
# of 1% of the clk period.
set routed_setup_margin 0.08
set setup_missed [expr {[dict get $before setup] < $routed_setup_margin}]
set hold_missed [expr {[dict get $before hold] < $routed_hold_margin}]
set limits_missed [expr {[dict get $before limits] > 0}]

# estimates read input nets slow, so hold at some ports is first seen on extracted wires. This round pads it
# to the routed margin, and repairs whatever else misses, on the routed database.
if {!$setup_missed && !$hold_missed && !$limits_missed} {
    puts "eco: nothing to fix, so the routed database goes on unchanged"
} else {
    remove_fillers

    # global routes as the route stage set them
    set_routing_layers -signal $route_layers
    foreach {layer share} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }

    set placed [cell_states]
    global_route -start_incremental
    if {$limits_missed} {
        repair_design
    }
    if {$setup_missed} {
        repair_timing -setup -setup_margin $routed_setup_margin
    }
    repair_timing -hold -hold_margin $routed_hold_margin

    # cells left as they were are locked, so that only new and resized ones move
    set repaired [cell_states]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
                && [lrange [dict get $placed $name] 0 2] eq [lrange [dict get $repaired $name] 0 2]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # wires of nets whose pins changed or moved
    set legal [cell_states]
    set touched {}
    set edited 0
    dict for {name state} $legal {
        if {![dict exists $placed $name]} {
            set nets [lindex $state 3]
        } else {
            set was [dict get $placed $name]
            if {$was eq $state} continue
            if {[lrange $was 0 2] ne [lrange $state 0 2]} {
                set nets [concat [lindex $was 3] [lindex $state 3]]
            } else {
                set nets {}
                foreach old [lindex $was 3] new [lindex $state 3] {
                    if {$old ne $new} {
                        lappend nets $old $new
                    }
                }
            }
        }
        foreach net $nets {
            dict set touched $net 1
        }
        incr edited
    }
    dict for {name state} $placed {
        if {[dict exists $legal $name]} continue
        foreach net [lindex $state 3] {
            dict set touched $net 1
        }
        incr edited
    }
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [expr {$name eq "" ? "NULL" : [$block findNet $name]}]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "eco: $edited cells new, removed, resized, moved or connected anew, $rerouted nets to route again"
    global_route -end_incremental

    repair_antennas $antenna_cell
    check_placement
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement
    check_antennas

    time_extracted $build_dir/7_eco.spef
    set after [report_slack "after eco"]
    if {[dict get $after setup] < 0 || [dict get $after hold] < 0 || [dict get $after limits] > 0} {
        puts "eco: misses remain after the repair, see [file tail $report_file]"
    }
}
detailed_route -check_only -output_drc $build_dir/reports/eco_check.rpt

write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
