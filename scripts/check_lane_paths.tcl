# Run as the Makefile's check-lane-paths does, with LEVEL, HIERARCHY_PREFIX and the LANE_CHECK_ variables below in
# the environment. The patterns are given below the level's instance prefix.
if {![info exists ::env(HIERARCHY_PREFIX)]} {
    error "check_lane_paths: HIERARCHY_PREFIX is not set (the level's instance prefix, empty for sagato_rcp)"
}
source flow/settings.tcl
set_thread_count $threads

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "check_lane_paths: $name is not set"
    }
    return $default
}
set def_file [setting LANE_CHECK_DEF]
set mode_sdc [setting LANE_CHECK_SDC]
set report_file [setting LANE_CHECK_REPORT]
set spef_file [setting LANE_CHECK_SPEF]
set extra_sdc [setting LANE_CHECK_EXTRA_SDC none]
proc literal {text} {
    string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $text
}
set lane_given [setting LANE_CHECK_LANES u_trip*.u_lane]
set lane_pattern [literal $hierarchy_prefix]$lane_given
set word_given [setting LANE_CHECK_WORDS {u_fit.staged_theta* u_fit.staged_freq* u_ctrl.freq*}]
set word_patterns [lmap pattern $word_given { string cat [literal $hierarchy_prefix] $pattern }]
set below [expr {$hierarchy_prefix eq "" ? "" : " (prefix $hierarchy_prefix)"}]
set nco_patterns [setting LANE_CHECK_NCO {phase_acc* nco_phase0* nco_phase1*}]
set phase_patterns [setting LANE_CHECK_PHASE {phase_acc*}]
foreach file [list $def_file $mode_sdc] {
    if {![file exists $file]} {
        error "check_lane_paths: $file is missing"
    }
}

set failures {}
set lines {}
proc note {text} {
    global lines
    lappend lines $text
    puts $text
}
proc fail {text} {
    global failures
    lappend failures $text
    note "FAIL $text"
}
proc finish {} {
    global failures lines report_file
    set handle [open $report_file w]
    puts $handle [join $lines \n]
    if {[llength $failures]} {
        puts $handle "FAILED: [llength $failures] faults"
    } else {
        puts $handle "PASSED"
    }
    close $handle
    if {[llength $failures]} {
        puts "check_lane_paths: [llength $failures] faults, see $report_file"
        exit 1
    }
    puts "check_lane_paths: passed, see $report_file"
    exit 0
}
proc ns {seconds} {
    format %+.3f [expr {$seconds * 1e9}]
}

# views and corners
read_lef $tech_lef
read_lef $cell_lef
foreach view $macro_lefs {
    read_lef $view
}
define_corners {*}$corners
foreach corner $corners {
    foreach view [dict get $corner_libs $corner] {
        read_liberty -corner $corner $view
    }
}
read_def $def_file

# extracted wires, shared with the clock tree check
if {[file exists $spef_file] && [file mtime $spef_file] >= [file mtime $def_file]} {
    read_spef $spef_file
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
}

# Path exceptions of the SDC, kept as they are read, so that each one can be held against the lane paths below.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
    rename $command ::sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND $args]
        set call [linsert $args 0 ::sdc_COMMAND]
        uplevel 1 $call
    }]
}

set ::clock_tree_built 1
read_sdc $mode_sdc
if {$extra_sdc ne "none"} {
    read_sdc $extra_sdc
}
report_worst_slack -max

# lane registers and the registers that start paths into them
set block [ord::get_db_block]
set lanes {}
set lane_regs {}
set lane_depth [llength [split $lane_pattern .]]
foreach reg [all_registers] {
    set name [get_full_name $reg]
    if {![string match $lane_pattern.* $name]} continue
    dict lappend lanes [join [lrange [split $name .] 0 $lane_depth-1] .] $reg
    lappend lane_regs $reg
}
if {![dict size $lanes]} {
    fail "lane pattern $lane_given matches no register$below"
    finish
}

proc data_pin {reg} {
    set pin [get_pins -quiet -of_objects $reg -filter "lib_pin_name==D"]
    if {$pin eq ""} {
        error "check_lane_paths: [get_full_name $reg] has no D pin"
    }
    return $pin
}
set sources {}
set reach {}
foreach reg $lane_regs {
    set starts {}
    foreach pin [get_fanin -to [data_pin $reg] -flat -startpoints_only -trace_arcs all] {
        if {[get_property $pin is_port]} continue
        set start [get_full_name [get_cells -of_objects $pin]]
        dict set starts $start 1
        dict incr reach $start
    }
    dict set sources [get_full_name $reg] [dict keys $starts]
}

# The advance is decided outside the lanes by registers that reach most lane registers. Synthesis merges
# the decision into the enable muxes, so no single net or register carries it after layout.
set deciders {}
dict for {start count} $reach {
    if {![string match $lane_pattern.* $start] && $count > [llength $lane_regs] / 2} {
        lappend deciders $start
    }
}
note "lanes: [join [dict keys $lanes] {, }], [llength $lane_regs] registers"
note "advance decided by [llength $deciders] registers: [join [lsort $deciders] {, }]"

proc matching {names patterns} {
    lmap name $names {
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {!$hit} continue
        set name
    }
}
# path groups as start and end register names
set groups {}
proc add_group {group starts ends} {
    global groups
    if {![dict exists $groups $group]} {
        dict set groups $group {starts {} ends {} parts {}}
    }
    dict set groups $group starts [lsort -unique [concat [dict get $groups $group starts] $starts]]
    dict set groups $group ends [lsort -unique [concat [dict get $groups $group ends] $ends]]
    if {[llength $ends]} {
        dict set groups $group parts [linsert [dict get $groups $group parts] end [list $starts $ends]]
    }
}
proc ends_from {starts candidates} {
    global sources
    lmap end $candidates {
        set hit 0
        foreach start [dict get $sources $end] {
            if {$start in $starts} {
                set hit 1
            }
        }
        if {!$hit} continue
        set end
    }
}
set register_names [lmap reg [all_registers] { get_full_name $reg }]
set lane_names [dict keys $sources]

add_group advance $deciders [ends_from $deciders $lane_names]

set words {}
foreach pattern $word_patterns given $word_given {
    set found [matching $register_names [list $pattern]]
    if {![llength $found]} {
        fail "word register pattern $given matches nothing$below"
    }
    lappend words {*}$found
}
set nco_names {}
foreach lane [dict keys $lanes] {
    set found [matching $lane_names [lmap pattern $nco_patterns { string cat [literal $lane] . $pattern }]]
    if {![llength $found]} {
        fail "$lane: NCO register patterns $nco_patterns match nothing"
    }
    dict set nco_names $lane $found
}
foreach lane [dict keys $lanes] {
    add_group nco_words $words [ends_from $words [dict get $nco_names $lane]]
}

foreach lane [dict keys $lanes] {
    set phase [matching $lane_names [lmap pattern $phase_patterns { string cat [literal $lane] . $pattern }]]
    if {![llength $phase]} {
        fail "$lane: phase register patterns $phase_patterns match nothing"
        continue
    }
    add_group phase_loop $phase [ends_from $phase $phase]
    foreach other [dict keys $lanes] {
        if {$other eq $lane} continue
        set ends [ends_from $phase [dict get $nco_names $other]]
        if {[llength $ends]} {
            add_group phase_handover $phase $ends
        }
    }
}
set group_names {advance nco_words phase_loop}
if {[dict size $lanes] > 1} {
    lappend group_names phase_handover
}
foreach group $group_names {
    if {![dict exists $groups $group] || ![llength [dict get $groups $group ends]]} {
        fail "group $group matches no path"
        dict set groups $group {starts {} ends {} parts {}}
    }
}
foreach group $group_names {
    set ends [dict get $groups $group ends]
    set per_lane [lmap lane [dict keys $lanes] { llength [matching $ends [list [literal $lane].*]] }]
    note "group $group: [llength [dict get $groups $group starts]] start registers,\
        [llength $ends] end registers ([join $per_lane { and }] by lane)"
    if {$group ne "phase_handover" && 0 in $per_lane} {
        fail "group $group reaches no register of some lane"
    }
}

# The logic between the starts and the ends of each group, traced through every arc, disabled or not.
proc names_of {objects} {
    lmap object $objects { get_full_name $object }
}
proc output_pins {names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "direction==output"]
    }
    return $pins
}
proc lookup {objects} {
    set found {}
    foreach object $objects {
        dict set found $object 1
    }
    return $found
}
set register_clocks {}
foreach clock [all_clocks] {
    foreach reg [all_registers -clock $clock] {
        dict lappend register_clocks [get_full_name $reg] [get_name $clock]
    }
}
set cones {}
foreach group $group_names {
    set pins {}
    foreach part [dict get $groups $group parts] {
        lassign $part starts ends
        set start_pins [output_pins $starts]
        set end_pins [lmap end $ends { data_pin [get_cells $end] }]
        set ahead [lookup [concat [names_of [get_fanout -from $start_pins -flat -trace_arcs all]] [names_of $start_pins]]]
        foreach name [concat [names_of [get_fanin -to $end_pins -flat -trace_arcs all]] [names_of $end_pins]] {
            if {[dict exists $ahead $name]} {
                dict set pins $name 1
            }
        }
    }
    set starts [dict get $groups $group starts]
    set ends [dict get $groups $group ends]
    set nets {}
    set cells {}
    foreach name [dict keys $pins] {
        set pin [get_pins $name]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set clocks {}
    foreach name [concat $starts $ends] {
        dict set cells $name 1
        foreach clock [dict get $register_clocks $name] {
            dict set clocks $clock 1
        }
    }
    dict set cones $group clocks $clocks
    dict set cones $group pins $pins
    dict set cones $group nets $nets
    dict set cones $group cells $cells
    note "group $group: [dict size $pins] pins, [dict size $nets] nets and [dict size $cells] cells on its paths"
}

# Each exception as sets of pins, nets, cells and clocks, by key.
proc resolve {items} {
    set found {}
    foreach item $items {
        if {[regexp {_p_(\w+)$} $item -> type]} {
            set objects [list [list $type $item]]
        } else {
            set objects {}
            foreach {type command} {Clock get_clocks Pin get_pins Instance get_cells Net get_nets Port get_ports} {
                foreach object [$command -quiet $item] {
                    lappend objects [list $type $object]
                }
            }
        }
        foreach entry $objects {
            lassign $entry type object
            switch $type {
                Clock {
                    lappend found clock:[get_name $object]
                }
                Pin {
                    lappend found pin:[get_full_name $object] cell:[get_full_name [get_cells -of_objects $object]]
                    set net [get_nets -quiet -of_objects $object]
                    if {$net ne ""} {
                        lappend found net:[get_full_name $net]
                    }
                }
                Instance {
                    lappend found cell:[get_full_name $object]
                }
                Net {
                    lappend found net:[get_full_name $object]
                }
                LibertyCell {
                    lappend found master:[get_name $object]
                }
                default {
                    if {[catch {get_name $object} name]} {
                        fail "unread object $object of an exception"
                    }
                    lappend found [string tolower $type]:$name
                }
            }
        }
    }
    return $found
}
proc readable {word} {
    if {![regexp {_p_\w+$} [lindex $word 0]]} {
        return $word
    }
    set names [lmap item $word { expr {[string match *_p_Clock $item] ? [get_name $item] : [get_full_name $item]} }]
    if {[llength $names] > 3} {
        set names [list {*}[lrange $names 0 2] "and [expr {[llength $names] - 3}] more"]
    }
    return "{[join $names]}"
}
proc touches {keys group} {
    global cones groups
    set cone [dict get $cones $group]
    foreach key $keys {
        lassign [split $key :] kind
        set name [string range $key [string length $kind:] end]
        switch $kind {
            clock { if {[dict exists $cone clocks $name]} { return 1 } }
            pin { if {[dict exists $cone pins $name]} { return 1 } }
            net { if {[dict exists $cone nets $name]} { return 1 } }
            cell { if {[dict exists $cone cells $name]} { return 1 } }
            master {
                foreach cell [dict keys [dict get $cone cells]] {
                    if {[get_property [get_cells $cell] ref_name] eq $name} { return 1 }
                }
            }
        }
    }
    return 0
}
set touching 0
foreach entry $exceptions {
    lassign $entry command arguments
    set from {}
    set to {}
    set throughs {}
    set objects {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -glob -- $word {
            -from - -rise_from - -fall_from { lappend from {*}[resolve [lindex $arguments [incr index]]] }
            -to - -rise_to - -fall_to { lappend to {*}[resolve [lindex $arguments [incr index]]] }
            -through - -rise_through - -fall_through { lappend throughs [resolve [lindex $arguments [incr index]]] }
            -comment { incr index }
            -* { }
            default { lappend objects {*}[resolve [list $word]] }
        }
    }
    set text [join [concat $command [lmap word $arguments { readable $word }]]]
    set touched 0
    foreach group $group_names {
        if {$command eq "set_disable_timing"} {
            set hit [touches $objects $group]
        } else {
            set hit [expr {(![llength $from] || [touches $from $group]) && (![llength $to] || [touches $to $group])}]
            foreach through $throughs {
                if {![touches $through $group]} {
                    set hit 0
                }
            }
        }
        if {$hit} {
            fail "group $group: exception $text"
            set touched 1
        }
    }
    incr touching $touched
}
note "[llength $exceptions] path exceptions and disabled arcs in the SDC, $touching of them on these paths"

# arcs the timer leaves out, by constraint, by a constant or to cut a loop, and pins held constant
foreach group $group_names {
    set pins [dict get $cones $group pins]
    set arcs {}
    foreach edge [sta::disabled_edges_sorted] {
        set from_pin [get_full_name [[$edge from] pin]]
        set to_pin [get_full_name [[$edge to] pin]]
        if {[dict exists $pins $from_pin] && [dict exists $pins $to_pin]} {
            lappend arcs "$from_pin to $to_pin ([sta::edge_disable_reason_verbose $edge])"
        }
    }
    if {[llength $arcs]} {
        fail "group $group: [llength $arcs] arcs disabled, such as [lindex $arcs 0]"
    }
    set constants {}
    foreach name [dict keys $pins] {
        if {[sta::pin_sim_logic_value [get_pins $name]] in {0 1}} {
            lappend constants $name
        }
    }
    if {[llength $constants]} {
        fail "group $group: [llength $constants] pins held constant, such as [lindex $constants 0]"
    }
}

# worst path to each end register, per corner
set die_units [$block getDbUnitsPerMicron]
proc repeater {cell} {
    set master [get_lib_cells -of_objects $cell]
    expr {[$master is_buffer] || [$master is_inverter]}
}
proc box {names} {
    global die_units
    set xs {}
    set ys {}
    foreach name $names {
        set shape [[sta::sta_to_db_inst [get_cells $name]] getBBox]
        lappend xs [$shape xMin] [$shape xMax]
        lappend ys [$shape yMin] [$shape yMax]
    }
    format "%.0f %.0f to %.0f %.0f um" {*}[lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] { expr {double($value) / $die_units} }]
}
# The timer frees its path ends at the next search, so each one is read right away: end and start register, slack,
# whether an exception shaped it, and the buffers or inverters and other cells along its data part.
proc path_record {path_end starts} {
    set end [get_full_name [get_cells -of_objects [$path_end pin]]]
    set excepted [expr {[$path_end is_path_delay] || [regexp {(False|Multicycle|Delay|Loop)\M} [[$path_end path] tag]]}]
    set start "no start register"
    set repeaters 0
    set logic 0
    set leaving 1
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port]} break
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {$leaving && $name eq $end} continue
        set leaving 0
        if {[dict exists $starts $name]} {
            set start $name
            break
        }
        if {[get_property $pin direction] ne "output"} continue
        if {[repeater $cell]} {
            incr repeaters
        } else {
            incr logic
        }
    }
    list $end [$path_end slack] $excepted $start $repeaters $logic
}
proc worst_paths {group corner side} {
    global groups
    set starts [lookup [dict get $groups $group starts]]
    set found {}
    foreach part [dict get $groups $group parts] {
        lassign $part part_starts ends
        set end_pins [lmap end $ends { data_pin [get_cells $end] }]
        foreach path_end [find_timing_paths -from [get_cells $part_starts] -to $end_pins -path_delay $side -scenes $corner \
            -group_path_count [expr {[llength $end_pins] + 1}] -endpoint_path_count 1] {
            lappend found [path_record $path_end $starts]
        }
    }
    return $found
}
foreach corner $corners {
    foreach group $group_names {
        set ends [dict get $groups $group ends]
        if {![llength $ends]} continue
        set figures {}
        foreach side {max min} check {setup hold} {
            set timed {}
            set worst ""
            set excepted {}
            set negative {}
            set depths {}
            set gates {}
            foreach record [worst_paths $group $corner $side] {
                lassign $record end slack exception start repeaters logic
                dict set timed $end 1
                lappend depths $repeaters
                lappend gates $logic
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_end $end
                    set worst_start $start
                }
                if {$exception} {
                    dict set excepted $end 1
                }
                if {$slack < 0} {
                    dict set negative $end 1
                }
            }
            if {[dict size $excepted]} {
                fail "$corner $group: $check paths to [dict size $excepted] end registers carry an exception, such as\
                    [lindex [dict keys $excepted] 0]"
            }
            if {[dict size $negative]} {
                fail "$corner $group: $check slack under zero at [dict size $negative] end registers, worst [ns $worst] ns at\
                    $worst_end"
            }
            if {[dict size $timed] != [llength $ends]} {
                fail "$corner $group: [expr {[llength $ends] - [dict size $timed]}] of [llength $ends] end registers\
                    have no $check path from the group's starts"
            }
            if {$worst eq ""} {
                lappend figures "$check none"
            } else {
                lappend figures "$check [ns $worst] ns ($worst_start to $worst_end)"
            }
            if {$group eq "advance" && $check eq "setup" && [llength $depths]} {
                set advance_paths "[tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] buffers and\
                    inverters on the worst setup path to each end register, with [tcl::mathfunc::min {*}$gates] to\
                    [tcl::mathfunc::max {*}$gates] logic cells"
            }
        }
        note "$corner $group: [llength $ends] endpoints, worst [join $figures {, }]"
    }

    # the advance as built: where it is decided and where its sinks lie
    if {![llength [dict get $groups advance ends]]} continue
    note "$corner advance: sinks over [box [dict get $groups advance ends]], decided over [box $deciders]"
    note "$corner advance: $advance_paths"
}

# The advance leaves the decision logic on a few nets, which synthesis copied, each with a tree of buffers and
# inverters of its own. A tree is listed where it reaches 32 or more cells.
set trees {}
foreach name [dict keys [dict get $cones advance nets]] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [repeater [get_cells -of_objects $driver]]} continue
    set buffers 0
    set levels 0
    set sinks {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach branch $front {
            foreach load [get_pins -of_objects $branch -filter "direction==input"] {
                set cell [get_cells -of_objects $load]
                if {[repeater $cell]} {
                    incr buffers
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
                } else {
                    dict set sinks [get_full_name $cell] 1
                }
            }
        }
        if {[llength $next]} {
            incr levels
        }
        set front $next
    }
    if {[dict size $sinks] >= 32} {
        lappend trees [list [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
            [dict size $sinks] $buffers $levels [box [dict keys $sinks]]]
    }
}
foreach tree [lsort -integer -decreasing -index 2 $trees] {
    lassign $tree driver master sinks buffers levels spread
    note "advance tree from $driver ($master): $sinks cells over $spread, $buffers buffers and inverters in $levels levels"
}

set others {}
if {[llength $deciders]} {
    foreach pin [get_fanout -from [output_pins $deciders] -flat -endpoints_only -trace_arcs all] {
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![string match $lane_pattern.* $name]} {
            dict set others $name 1
        }
    }
}
note "advance: [llength [dict get $groups advance ends]] of [llength $lane_regs] lane registers and [dict size $others]\
    registers or macros elsewhere"

finish
