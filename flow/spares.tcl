# spare cell groups, placed FIXED before global placement
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# rows by height, each with its orientation and free spans
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [ord::dbu_to_microns [$box yMin]]
    dict lappend row_spans $y [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [$row getOrient]]
}
set row_heights [lsort -real [dict keys $row_spans]]

# The group's clock gate holds its flops' clock, so that they draw no clock power until an edit takes them. It runs
# on the clock port and opens in shift like the design's gates. An edit that takes a flop ties GATE high, or to an
# enable, in the metal layers.
proc spare_pin_net {kind pin} {
    if {[string match flop* $kind] && $pin eq "CLK"} {
        return group_clock
    }
    if {$kind eq "gate" && $pin eq "CLK"} {
        return clock
    }
    if {$kind eq "gate" && $pin eq "SCE"} {
        return scan_enable
    }
    return ""
}

# cells of a group in three rows, flops at the bottom, ties beside the gates they hold
set group_rows [list {flop0 flop1} {gate mux2 xnor2 aoi22 oai21} {inv0 inv1 nand2 nor2 buf}]
set input_count 0
foreach {kind master} $spare_mix {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [spare_pin_net $kind [$mterm getName]] eq ""} {
            incr input_count
        }
    }
}
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set tie_kinds {}
for {set tie 0} {$tie < $tie_count} {incr tie} {
    lappend tie_kinds tie$tie
}
lset group_rows end [concat [lindex $group_rows end] $tie_kinds]

proc cell_width {kind} {
    global spare_mix spare_tie db
    set master [expr {[string match tie* $kind] ? $spare_tie : [dict get $spare_mix $kind]}]
    ord::dbu_to_microns [[$db findMaster $master] getWidth]
}
set row_widths [lmap cells $group_rows { tcl::mathop::+ {*}[lmap kind $cells { cell_width $kind }] }]
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {[llength $group_rows] * $row_height}]

# each row of a group centred on the site grid
proc row_offset {width} {
    global group_width site_width
    expr {round(($group_width - $width) / 2 / $site_width) * $site_width}
}

# free spans shared by the rows from index first upwards
proc shared_spans {first} {
    global row_heights row_spans group_rows row_height
    set spans {{-1e9 1e9}}
    for {set index $first} {$index < $first + [llength $group_rows]} {incr index} {
        set y [lindex $row_heights $index]
        if {$y eq "" || ($index > $first && abs($y - [lindex $row_heights [expr {$index - 1}]] - $row_height) > 1e-3)} {
            return {}
        }
        set next {}
        foreach span $spans {
            foreach row [dict get $row_spans $y] {
                set low [expr {max([lindex $span 0], [lindex $row 0])}]
                set high [expr {min([lindex $span 1], [lindex $row 1])}]
                if {$high > $low} {
                    lappend next [list $low $high]
                }
            }
        }
        set spans $next
    }
    return $spans
}

# lower left corner, on the site grid, of the free place nearest a point that no group holds yet
proc nearest_place {x y} {
    global row_heights group_width group_height site_width core_left taken
    set best {}
    set best_distance 1e9
    for {set first 0} {$first < [llength $row_heights]} {incr first} {
        set bottom [lindex $row_heights $first]
        set dy [expr {abs($bottom + $group_height / 2 - $y)}]
        if {$dy >= $best_distance} continue
        foreach span [shared_spans $first] {
            lassign $span low high
            set left [expr {$x - $group_width / 2}]
            set left [expr {min(max($left, $low), $high - $group_width)}]
            set left [expr {$core_left + ceil(($left - $core_left) / $site_width - 1e-6) * $site_width}]
            if {$left + $group_width > $high + 1e-6} continue
            set clash 0
            foreach other $taken {
                lassign $other other_left other_bottom
                if {abs($other_left - $left) < $group_width + 2 * $site_width && abs($other_bottom - $bottom) < $group_height} {
                    set clash 1
                }
            }
            if {$clash} continue
            set distance [expr {abs($left + $group_width / 2 - $x) + $dy}]
            if {$distance < $best_distance} {
                set best [list $left $bottom]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Coverage is counted from group centres, with the reach shortened by the farthest cell of a group from its
# centre and by half a row, so that every cell kind and every point of a row is within the full reach.
set farthest 0.0
set y [expr {$row_height / 2}]
foreach cells $group_rows width $row_widths {
    set x [row_offset $width]
    foreach kind $cells {
        set cell [cell_width $kind]
        set offset [expr {abs($x + $cell / 2 - $group_width / 2) + abs($y - $group_height / 2)}]
        set farthest [expr {max($farthest, $offset)}]
        set x [expr {$x + $cell}]
    }
    set y [expr {$y + $row_height}]
}
set centre_reach [expr {$spare_reach - $farthest - $row_height / 2}]
puts "farthest cell [format %.2f $farthest] um from its group centre, centre reach [format %.2f $centre_reach] um"

proc centre {group} {
    lassign $group left bottom
    list [expr {$left + $::group_width / 2}] [expr {$bottom + $::group_height / 2}]
}

# first point of the rows between two heights that no group but those left out reaches, or {} where all are
proc uncovered_point {groups low_y high_y {left_out {}}} {
    global row_heights row_spans row_height centre_reach
    foreach y $row_heights {
        set middle [expr {$y + $row_height / 2}]
        if {$middle < $low_y || $middle > $high_y} continue
        set intervals {}
        foreach group $groups {
            if {$group in $left_out} continue
            lassign [centre $group] x group_y
            set spread [expr {$centre_reach - abs($middle - $group_y)}]
            if {$spread > 0} {
                lappend intervals [list [expr {$x - $spread}] [expr {$x + $spread}]]
            }
        }
        set intervals [lsort -real -index 0 $intervals]
        foreach row [dict get $row_spans $y] {
            lassign $row low high
            set reached $low
            foreach interval $intervals {
                if {[lindex $interval 0] > $reached} break
                set reached [expr {max($reached, [lindex $interval 1])}]
            }
            if {$reached < $high} {
                return [list $reached $middle]
            }
        }
    }
    return {}
}

# A checkerboard over the core, each point moved to the nearest free place, then a group at each row point still
# out of reach. Groups that the others make redundant go again, those moved farthest from the lattice first.
proc plan_groups {phase_x phase_y} {
    global core_left core_bottom core_right core_top spare_pitch centre_reach taken
    set taken {}
    set columns [expr {int(ceil(($core_right - $core_left) / $spare_pitch)) + 1}]
    set lines [expr {int(ceil(($core_top - $core_bottom) / $spare_pitch)) + 1}]
    for {set line -1} {$line <= $lines} {incr line} {
        for {set column [expr {($line + 2) % 2 - 2}]} {$column <= $columns} {incr column 2} {
            set x [expr {$core_left + ($column + $phase_x) * $spare_pitch}]
            set y [expr {$core_bottom + ($line + $phase_y) * $spare_pitch}]
            if {$x < $core_left || $x > $core_right || $y < $core_bottom || $y > $core_top} continue
            set place [nearest_place $x $y]
            if {$place ne ""} {
                lassign [centre $place] centre_x centre_y
                lappend taken [list {*}$place [expr {abs($centre_x - $x) + abs($centre_y - $y)}]]
            }
        }
    }
    set added 0
    while {[set point [uncovered_point $taken -1e9 1e9]] ne ""} {
        set place [nearest_place {*}$point]
        if {$place eq "" || [incr added] > 200} {
            error "no spare group can reach the row point $point"
        }
        lappend taken [list {*}$place 0.0]
    }
    foreach group [lsort -real -decreasing -index 2 $taken] {
        lassign [centre $group] x y
        set low_y [expr {$y - $centre_reach}]
        set high_y [expr {$y + $centre_reach}]
        if {[uncovered_point $taken $low_y $high_y [list $group]] eq ""} {
            set taken [lsearch -all -inline -not -exact $taken $group]
        }
    }
    return $taken
}

# the lattice's phase that needs the fewest groups, in steps of a fifth of the pitch
set best {}
foreach phase_x {0.0 0.2 0.4 0.6 0.8} {
    foreach phase_y {0.0 0.2 0.4 0.6 0.8} {
        set groups [plan_groups $phase_x $phase_y]
        puts "lattice phase $phase_x $phase_y: [llength $groups] groups"
        if {$best eq "" || [llength $groups] < [llength $best]} {
            set best $groups
            set best_phase [list $phase_x $phase_y]
        }
    }
}
set taken $best
puts "spare groups: [llength $taken], lattice phase $best_phase"

# the cells, their ties and the tie nets, each group's flops behind its gate on the clock port's net
set group_nets [dict create clock [[$block findBTerm $spare_clock_port] getNet] \
    scan_enable [[$block findBTerm $spare_scan_enable_port] getNet]]
set index 0
set held {}
foreach group [lsort -real -index 1 [lsort -real -index 0 $taken]] {
    lassign $group left bottom
    set prefix [format "%sg%03d_" $spare_prefix $index]
    set group_clock [odb::dbNet_create $block ${prefix}clock]
    $group_clock setSigType CLOCK
    dict set group_nets group_clock $group_clock
    set row_index [lsearch -exact $row_heights $bottom]
    set inputs {}
    set ties {}
    foreach cells $group_rows width $row_widths {
        set x [expr {$left + [row_offset $width]}]
        set y [lindex $row_heights $row_index]
        set orient [lindex [lindex [dict get $row_spans $y] 0] 2]
        foreach kind $cells {
            set master [expr {[string match tie* $kind] ? $spare_tie : [dict get $spare_mix $kind]}]
            set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$kind]
            $inst setOrient $orient
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus FIRM
            if {![string match flop* $kind] && $kind ne "gate"} {
                lappend held $inst
            }
            if {[string match tie* $kind]} {
                lappend ties $inst
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "gate" && $pin eq "GCLK"} {
                    $iterm connect $group_clock
                }
                if {![$iterm isInputSignal]} continue
                set net [spare_pin_net $kind $pin]
                if {$net ne ""} {
                    $iterm connect [dict get $group_nets $net]
                } else {
                    lappend inputs $iterm
                }
            }
            set x [expr {$x + [cell_width $kind]}]
        }
        incr row_index
    }
    foreach tie $ties {
        set net [odb::dbNet_create $block "${prefix}low[lsearch $ties $tie]"]
        lappend held $net
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs 0 [expr {$spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        set inputs [lrange $inputs $spare_tie_fanout end]
    }
    incr index
}
global_connect

# Ties, logic gates and tie nets are held from repair and buffering. A held flop or clock gate would stop the tree
# builder, so these rely on their fixed place and their tied inputs.
foreach object $held {
    $object setDoNotTouch 1
}
puts "spare cells: [expr {$index * ([dict size $spare_mix] + $tie_count)}] in $index groups of $group_width x $group_height um"
