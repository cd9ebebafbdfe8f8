# Run as openroad -no_init -exit scripts/worst_paths.tcl with the WORST_ variables below in the environment: one
# mode and one corner a session, as sign-off times them, so that port budgets count from that corner's mean arrival.
source flow/settings.tcl
set_thread_count $threads

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "worst_paths: $name is not set"
    }
    return $default
}
set def_file [setting WORST_DEF]
set mode_sdc [setting WORST_SDC]
set corner [setting WORST_CORNER]
set report_file [setting WORST_REPORT]
set spef_file [setting WORST_SPEF none]
set stage_count [setting WORST_STAGES 5]
set mode [file rootname [file tail $mode_sdc]]
foreach file [list $def_file $mode_sdc] {
    if {![file exists $file] || [file size $file] == 0} {
        error "worst_paths: $file is missing or empty"
    }
}
if {$spef_file ne "none" && (![file exists $spef_file] || [file size $spef_file] == 0)} {
    error "worst_paths: $spef_file is missing or empty"
}

# cells and memories of the one corner
dict set corner_names typ typ_1p20V_25C
dict set macro_corner_names typ typ_1p20V_25C
if {![dict exists $corner_names $corner]} {
    error "worst_paths: corner $corner is none of [dict keys $corner_names]"
}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach macro $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corner_names $corner].lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach view $macro_lefs {
    read_lef $view
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "worst_paths: $def_file holds no placed cells"
}

# wires from the SPEF, or a nominal extraction kept beside the report
if {$spef_file eq "none"} {
    set spef_file [file rootname $report_file].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
}
read_spef $spef_file
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "worst_paths: report_parasitic_annotation gave no count"
}

# constraints as sign-off reads them: propagated clocks, on-chip variation, recovery and gated clock checks
set ::clock_tree_built 1
read_sdc $mode_sdc
if {![llength [all_clocks]]} {
    error "worst_paths: $mode_sdc creates no clock"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# The worst path over every group, as the timer reports it with each wire as a stage of its own. Stages run from the
# start pin (clock to output, or the input delay at a port) to the end pin.
proc worst_path {side check} {
    global mode corner stage_count report_file
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        error "worst_paths: no $check path in $mode at $corner"
    }
    set slack [$worst slack]
    set end_pin [get_full_name [$worst pin]]
    set arrival [$worst data_arrival_time]
    set required [$worst data_required_time]
    # the report runs in a scope of its own, so its words are substituted here
    with_output_to_variable text [list report_checks -to [$worst pin] -path_delay $side -fields {input_pin} -digits 4 \
        -no_line_splits -format full_clock_expanded]
    set handle [open [file rootname $report_file]_$check.txt w]
    puts $handle $text
    close $handle

    # The report holds the worst path of each group that ends there; the one with the path end's slack is kept.
    set found ""
    foreach block [lrange [split [string map [list "\nStartpoint: " "\x01Startpoint: "] \n$text] \x01] 1 end] {
        if {![regexp -line {^Startpoint: (\S+) \((.*)\)$} $block -> start start_kind]
            || ![regexp -line {^Path Group: (.*)$} $block -> group]
            || ![regexp -line {^\s+(-?\d+\.\d+)\s+slack} $block -> reported]} {
            error "worst_paths: unread $check report for $end_pin"
        }
        if {abs($reported - $slack * 1e9) <= 0.0005} {
            set found $block
            break
        }
    }
    if {$found eq ""} {
        error "worst_paths: no path in the report of $end_pin has the slack of its path end, [ns $slack] ns"
    }
    set text $found

    # Clock arrival at the launching and at the capturing pin, each from its own edge. The report names each data
    # time twice, first at the end of its own part.
    set latencies {}
    set edge 0.0
    set clock_at ""
    foreach line [split $text \n] {
        if {[regexp {^\s+\S+\s+(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)} $line -> at]} {
            set edge $at
            set clock_at ""
        } elseif {[regexp {data (arrival|required) time} $line]} {
            if {$clock_at eq ""} {
                lappend latencies none
            } else {
                lappend latencies [format %.3f [expr {$clock_at - $edge}]]
            }
            if {[llength $latencies] == 2} break
        } elseif {[regexp {^\s+\S+\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\(} $line -> at name]} {
            set pin [get_pins -quiet $name]
            if {$pin ne "" && [sta::is_clock $pin]} {
                set clock_at $at
            }
        }
    }
    lassign $latencies launch capture

    set stages {}
    set cells 0
    set started 0
    set previous ""
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} break
        if {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?input external delay} $line -> delay]} {
            lappend stages [list $delay "input delay at $start"]
            continue
        }
        if {![regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time name cell]} continue
        set pin [get_pins -quiet $name]
        set output [expr {$pin eq "" ? $cell eq "in" : [get_property $pin direction] eq "output"}]
        if {!$started} {
            set owner [expr {$pin eq "" ? $name : [get_full_name [get_cells -of_objects $pin]]}]
            if {$owner ne $start || !$output} {
                set previous $name
                continue
            }
            set started 1
        }
        if {$pin eq "" && $output} {
            set text_of "port $name"
        } elseif {$pin eq ""} {
            set text_of "wire to port $name"
        } elseif {$output} {
            incr cells
            set text_of "cell [get_full_name [get_cells -of_objects $pin]] ($cell) [file tail $previous] to [file tail $name]"
        } else {
            set text_of "net [get_full_name [get_nets -of_objects $pin]] to $name"
        }
        lappend stages [list $delay $text_of]
        set previous $name
    }
    if {!$started} {
        error "worst_paths: start $start not found on the path to $end_pin"
    }
    set lines {}
    lappend lines "$mode $corner $check: slack [format %+.3f [expr {$slack * 1e9}]] ns, group $group, clock at start $launch ns\
        and at end $capture ns"
    lappend lines "  from $start ($start_kind)"
    lappend lines "  to $end_pin, data arrival [ns $arrival] ns, required [ns $required] ns,\
        $cells cells"
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 $stage_count-1] {
        lassign $stage delay text_of
        lappend lines "  [format %.3f $delay] ns $text_of"
    }
    return $lines
}

set lines [list "$mode $corner: [file tail $def_file], wires [file tail $spef_file] ($unannotated drivers without wires)"]
lappend lines {*}[worst_path max setup]
lappend lines {*}[worst_path min hold]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
