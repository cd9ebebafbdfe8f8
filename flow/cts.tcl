set start 4_place
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

proc location_of {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock gates but the spares to the centre of the registers they clock
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells || [string match $spare_prefix* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [location_of [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    lappend gated_nets [$net getName]
    puts "clock gate [$inst getName]: $count registers around ([format %.0f $x], [format %.0f $y])"
}

# The macro rows leave a gap between the south row and the skid pair. Each clock's trunk climbs from its pin
# to that gap, runs east along it and climbs again to the die centre, where its tree begins.
set die [$block getDieArea]
set centre_x [expr {[ord::dbu_to_microns [expr {[$die xMin] + [$die xMax]}]] / 2}]
set centre_y [expr {[ord::dbu_to_microns [expr {[$die yMin] + [$die yMax]}]] / 2}]
set south_top 0.0
set skid_bottom $centre_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {$top < $centre_y / 2} {
        set south_top [expr {max($south_top, $top)}]
    } elseif {[[$inst getMaster] getName] eq $two_port_sram} {
        set skid_bottom [expr {min($skid_bottom, $bottom)}]
    }
}
set trunk_y [expr {($south_top + $skid_bottom) / 2}]

proc trunk_points {from_x from_y turn_y to_x to_y spacing} {
    set corners [list [list $from_x $from_y] [list $from_x $turn_y] [list $to_x $turn_y] [list $to_x $to_y]]
    set points {}
    set travelled 0.0
    set next $spacing
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        while {$next <= $travelled + $length} {
            set share [expr {($next - $travelled) / $length}]
            lappend points [list [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}]]
            set next [expr {$next + $spacing}]
        }
        set travelled [expr {$travelled + $length}]
    }
    lappend points [list $to_x $to_y]
    return $points
}

# Buffers go in from the centre backwards, each right behind the port, so the last one sits at the pin.
set tap_nets {}
set trunk_cells {}
set trunk_nets {}
foreach port $clock_ports {
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set box [$pin getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [$box yMax]]
    set points [trunk_points $pin_x $pin_y $trunk_y $centre_x $centre_y $trunk_spacing]
    set index [llength $points]
    foreach point [lreverse $points] {
        incr index -1
        set buffer [insert_buffer -net $port -buffer_cell $trunk_buffer -location $point \
            -buffer_name ${port}_trunk_$index -net_name ${port}_trunk_net_$index]
        $buffer rename ${port}_trunk_$index
        set output [[$buffer findITerm X] getNet]
        if {$index == [llength $points] - 1} {
            $output rename ${port}_tap
        } else {
            $output rename ${port}_trunk_net_$index
            lappend trunk_nets $output
        }
        lappend trunk_cells $buffer
    }
    lappend tap_nets ${port}_tap
    puts "$port trunk: [llength $points] buffers from ([format %.0f $pin_x], [format %.0f $pin_y]) to the centre"
}
foreach buffer $trunk_cells {
    set_dont_touch [$buffer getName]
}
foreach net $trunk_nets {
    set_dont_touch [$net getName]
}

# Each SRAM gets a buffer of its own at its clock pins, on the net that it was on. The tree builder takes that
# buffer for a sink among the registers around it and counts the buffer's delay, so the SRAM is clocked with
# them and not from a tree of macros.
set macro_clock_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend pins [$iterm getNet] $iterm
        }
    }
    if {![llength $pins]} continue
    set box [[lindex $pins 1] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set name [string map {. _ \\ "" [ "" ] ""} [$inst getName]]_clock
    set loads [lmap {net iterm} $pins { string cat [$inst getName] / [[$iterm getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_net]
    $buffer rename $name
    [[$buffer findITerm X] getNet] rename ${name}_net
    lappend macro_clock_cells $buffer
}

detailed_placement

# Gated trees come first. Built in a later call, the trees from the taps then count the delay of each gate and
# its tree, and balance the gated registers against the free ones.
set tree_options [list -buf_list $tree_buffers -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter]
source tools/cts_options.tcl
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets $tap_nets {*}$tree_options

foreach buffer $macro_clock_cells {
    set_dont_touch [$buffer getName]
}

# Port budgets and the arrivals below follow the built tree from here on. The SDC is read once wires are
# estimated, so that its reference register sits at the mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc

# The aclk tree is shallower than the clk tree. Buffers behind its trunk hold it back to clk's mean arrival,
# because the record FIFO, the configuration shadows and the status bits cross between them on timed paths.
set reference_clock [lindex $clock_ports 0]
foreach port [lrange $clock_ports 1 end] {
    set lag [expr {[mean_clock_arrival $reference_clock slow] - [mean_clock_arrival $port slow]}]
    set step 0.0
    set pads 0
    set root [$block findNet ${port}_tap]
    while {$lag > $step / 2 && $pads < $max_clock_pads} {
        set loads {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getName /]
            }
        }
        set buffer [insert_buffer -load_pins $loads -buffer_cell $trunk_buffer -location [list $centre_x $centre_y] \
            -buffer_name ${port}_pad_$pads -net_name ${port}_pad_net_$pads]
        $buffer rename ${port}_pad_$pads
        set root [[$buffer findITerm X] getNet]
        $root rename ${port}_pad_net_$pads
        set_dont_touch [$buffer getName]
        incr pads
        detailed_placement
        estimate_parasitics -placement
        set left [expr {[mean_clock_arrival $reference_clock slow] - [mean_clock_arrival $port slow]}]
        set step [expr {$lag - $left}]
        set lag $left
    }
    puts "$port: $pads buffers behind the trunk, [format %.3f $lag] ns behind $reference_clock's mean arrival"
}


# repair against the tree at both corners, the SRAM inputs needing the hold margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/cts_setup.rpt
report_checks -path_delay max -digits 3 >> $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/cts_hold.rpt
report_checks -path_delay min -digits 3 >> $build_dir/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_limits.rpt

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
