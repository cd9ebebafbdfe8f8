# each mode is timed with its own constraints, as sign-off times it. The first set_mode takes over the scenes
# of the setup and drops the flow constraints, and shift mode gets a scene at each corner.
set_mode func
set_mode scan_shift
foreach corner $corners {
    define_scene scan_shift_$corner -mode scan_shift -liberty [dict get $corner_libs $corner]
}
set_mode func
set scenes {}
foreach corner $corners {
    lappend scenes func $corner $corner
}
foreach corner $corners {
    lappend scenes scan_shift $corner scan_shift_$corner
}

# port budgets follow the mean clock arrival, so the constraints are read once the wires are
set constraints_read 0
proc time_extracted {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef

    # The port budgets refer to the register nearest the mean clock arrival over every scene that has clocks. Read
    # again while scan_shift has clocks, func.sdc can pick a spare flip-flop that only shift mode clocks, and func's
    # ports then count from the ideal clock edge. Both modes therefore lose their clocks first, as in a new session.
    if {$::constraints_read} {
        foreach mode {scan_shift func} {
            set_mode $mode
            delete_clock -all
        }
    }
    read_sdc -mode func constraints/func.sdc
    read_sdc -mode scan_shift constraints/scan_shift.sdc
    set ::constraints_read 1
}

proc count_violators {scene kind} {
    with_output_to_variable text { report_check_types -$kind -violators -scenes $scene }
    regexp -all {\(VIOLATED\)} $text
}

proc report_slack {title} {
    set lines [list $title [format "%-11s %-6s %10s %10s %10s %10s %6s %6s %6s" mode corner \
        "setup WNS" "setup TNS" "hold WNS" "hold TNS" slew cap fanout]]
    set setup_worst 1e9
    set hold_worst 1e9
    set limits 0
    foreach {mode corner scene} $::scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        set violators [lmap kind {max_slew max_capacitance max_fanout} { count_violators $scene $kind }]
        lappend lines [format "%-11s %-6s %10.3f %10.3f %10.3f %10.3f %6d %6d %6d" $mode $corner $setup \
            [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene] {*}$violators]
        set setup_worst [expr {min($setup_worst, $setup)}]
        set hold_worst [expr {min($hold_worst, $hold)}]
        incr limits [tcl::mathop::+ {*}$violators]
    }
    lappend lines ""
    puts [join $lines \n]
    set channel [open $::report_file a]
    puts $channel [join $lines \n]
    close $channel
    dict create setup $setup_worst hold $hold_worst limits $limits
}
