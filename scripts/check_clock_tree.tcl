# Run as the Makefile's check-clocks does, with LEVEL, HIERARCHY_PREFIX and the CLOCK_CHECK_ variables below in the
# environment.
if {![info exists ::env(HIERARCHY_PREFIX)]} {
    error "check_clock_tree: HIERARCHY_PREFIX is not set (the level's instance prefix, empty for sagato_rcp)"
}
source flow/settings.tcl
set_thread_count $threads

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "check_clock_tree: $name is not set"
    }
    return $default
}
set def_file [setting CLOCK_CHECK_DEF]
set mode [setting CLOCK_CHECK_MODE]
set mode_sdc [setting CLOCK_CHECK_SDC]
set report_file [setting CLOCK_CHECK_REPORT]
set spef_file [setting CLOCK_CHECK_SPEF none]
set extra_sdc [setting CLOCK_CHECK_EXTRA_SDC none]
set typical_slew_limit [expr {[setting CLOCK_CHECK_SLEW_PS 150] * 1e-3}]
foreach file [list $def_file $mode_sdc] {
    if {![file exists $file]} {
        error "check_clock_tree: $file is missing"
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

# the sign-off limits on clock-pin slew and on port registers against the mean arrival
set slew_corner typical
set register_share 0.02
set register_reach 0.300
set macro_share 0.03
set macro_reach 0.500
set port_groups [setting CLOCK_CHECK_PORTS {rx_* trig_* afc_* m_axis_* s_axil_* scan_in* scan_out*}]

# views and corners
read_lef $tech_lef
read_lef $cell_lef
foreach view $macro_lefs {
    read_lef $view
}
set check_corners [list {*}$corners typical]
dict set corner_names typical typ_1p20V_25C
dict set macro_corner_names typical typ_1p20V_25C
define_corners {*}$check_corners
foreach corner $check_corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
    foreach macro $macro_masters {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corner_names $corner].lib
    }
}
read_def $def_file

# extracted wires, kept beside the DEF for the other mode
if {$spef_file ne "none" && [file exists $spef_file] && [file mtime $spef_file] >= [file mtime $def_file]} {
    read_spef $spef_file
} else {
    if {$spef_file eq "none"} {
        set spef_file [file rootname $report_file].spef
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
}

# set_max_transition -clock_path limits of the SDC, per clock, as it is read
set clock_path_limits {}
rename set_max_transition ::sdc_set_max_transition
proc set_max_transition {args} {
    global clock_path_limits
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*]
        set limit [lindex $values 0]
        foreach item [lindex $args end] {
            if {[catch {get_name $item} name]} {
                set names [lmap clock [get_clocks $item] { get_name $clock }]
            } else {
                set names [list $name]
            }
            foreach name $names {
                if {![dict exists $clock_path_limits $name] || $limit < [dict get $clock_path_limits $name]} {
                    dict set clock_path_limits $name $limit
                }
            }
        }
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $mode_sdc
if {$extra_sdc ne "none"} {
    read_sdc $extra_sdc
}
report_worst_slack -max
if {[dict size $clock_path_limits]} {
    note "clock path slew limits of the SDC: $clock_path_limits"
}

set block [ord::get_db_block]
# The clock network, walked from each clock port: a cell that passes a clock on (buffer, inverter, gate, mux)
# is part of the tree, and its clock input and outputs are tree pins; any other clock load is a sink.
proc sta_pin {iterm} {
    set pin [get_pins -quiet [$iterm getName /]]
    if {$pin eq ""} {
        error "check_clock_tree: no timing pin for [$iterm getName /]"
    }
    return $pin
}
set tree_pins {}
set tree_nets {}
set sinks {}
set sink_cells {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_name $source]]
        if {$bterm eq "NULL"} {
            error "check_clock_tree: clock $name has no port"
        }
        set nets [list [$bterm getNet]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            dict set tree_nets [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set outputs {}
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [sta::is_clock [sta_pin $other]]} {
                        lappend outputs $other
                    }
                }
                if {[llength $outputs]} {
                    dict set tree_pins [sta_pin $iterm] $name
                    foreach output $outputs {
                        dict set tree_pins [sta_pin $output] $name
                        lappend nets [$output getNet]
                    }
                } else {
                    dict set sinks [sta_pin $iterm] [list $name [[$inst getMaster] isBlock]]
                    dict lappend sink_cells [$inst getName] [sta_pin $iterm]
                }
            }
        }
    }
}
if {![dict size $sinks]} {
    error "check_clock_tree: no clock sink found"
}
note "mode $mode: [dict size $tree_pins] tree pins, [dict size $sinks] clock pins of registers and macros"

# midway between the early and the late arrival of the rising edge, per corner, as {corner seconds}
proc latencies {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name]} continue
            if {$name ne $clock} continue
            set time [expr {[$path arrival] - [[sta::find_clock $name] time rise]}]
            dict lappend found $corner $time
        }
        $paths finish
    }
    set middle {}
    dict for {corner times} $found {
        dict set middle $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    }
    return $middle
}
set arrival {}
dict for {pin entry} $sinks {
    lassign $entry clock macro
    dict for {corner time} [latencies $pin $clock] {
        dict set arrival $corner $pin $time
    }
}

# Port registers by group, found through the logic between each port and the first register or macro. Clock
# nets are not followed.
proc port_registers {bterm} {
    global sink_cells tree_nets
    set found {}
    set nets [list [$bterm getNet]]
    set seen {}
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || [dict exists $tree_nets [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward != [$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $sink_cells [$inst getName]]} {
                foreach pin [dict get $sink_cells [$inst getName]] {
                    dict set found $pin 1
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [dict keys $found]
}
set group_pins {}
foreach pattern $port_groups {
    set pins {}
    set ports 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr ports
        foreach pin [port_registers $bterm] {
            dict set pins $pin 1
        }
    }
    if {!$ports} {
        fail "port group $pattern matches no port"
    } elseif {![dict size $pins]} {
        fail "port group $pattern reaches no register"
    }
    dict set group_pins $pattern [dict keys $pins]
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

foreach corner $check_corners {
    set scene [sta::find_scene $corner]

    # insertion delay and skew of each clock at its registers
    set by_clock {}
    dict for {pin entry} $sinks {
        lassign $entry clock macro
        if {$macro || ![dict exists $arrival $corner $pin]} continue
        dict lappend by_clock $clock [dict get $arrival $corner $pin]
    }
    set means {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $by_clock $name]} {
            fail "$corner: clock $name reaches no register"
            continue
        }
        set times [dict get $by_clock $name]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $name $mean
        note "$corner $name: [llength $times] registers, insertion [ns [tcl::mathfunc::min {*}$times]] to\
            [ns [tcl::mathfunc::max {*}$times]] ns, mean [ns $mean], skew\
            [ns [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]"
    }

    # each port group against its clock's mean
    dict for {pattern pins} $group_pins {
        set spread {}
        foreach pin $pins {
            lassign [dict get $sinks $pin] clock macro
            if {![dict exists $arrival $corner $pin] || ![dict exists $means $clock]} {
                fail "$corner: no clock arrival at [get_full_name $pin]"
                continue
            }
            set time [dict get $arrival $corner $pin]
            set period [expr {[get_property [get_clocks $clock] period] * 1e-9}]
            set limit [expr {$macro ? min($macro_share * $period, $macro_reach * 1e-9) \
                : min($register_share * $period, $register_reach * 1e-9)}]
            set off [expr {$time - [dict get $means $clock]}]
            dict lappend spread $clock $time
            if {abs($off) > $limit} {
                fail "$corner $pattern: [get_full_name $pin] is [ns $off] ns off the mean of $clock (limit [ns $limit])"
            }
        }
        dict for {clock times} $spread {
            note "$corner $pattern on $clock: [llength $times] registers, insertion [ns [tcl::mathfunc::min {*}$times]]\
                to [ns [tcl::mathfunc::max {*}$times]] ns, skew\
                [ns [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]"
        }
    }

    # slew at every pin of the tree and at every clock pin
    set worst_tree 0.0
    set worst_sink 0.0
    set pins $tree_pins
    dict for {pin entry} $sinks {
        dict set pins $pin [lindex $entry 0]
    }
    dict for {pin clock} $pins {
        set vertex [lindex [$pin vertices] 0]
        set slew 0.0
        foreach edge {rise fall} {
            set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 6])}]
        }
        if {[dict exists $sinks $pin]} {
            set worst_sink [expr {max($worst_sink, $slew)}]
            if {$corner eq $slew_corner && $slew > $typical_slew_limit} {
                fail "$corner: clock pin [get_full_name $pin] slew [format %.3f $slew] ns over [format %.3f $typical_slew_limit]"
            }
        } else {
            set worst_tree [expr {max($worst_tree, $slew)}]
        }
        if {[dict exists $clock_path_limits $clock] && $slew > [dict get $clock_path_limits $clock]} {
            fail "$corner: [get_full_name $pin] slew [format %.3f $slew] ns over the SDC's clock path limit\
                [dict get $clock_path_limits $clock] of $clock"
        }
    }
    note "$corner: worst slew [format %.3f $worst_tree] ns in the tree, [format %.3f $worst_sink] ns at clock pins"

    # the libraries' slew limits at each pin of the clock network
    # The report runs in a scope of its own, so the command is built here with the corner in it.
    set command [list report_check_types -max_slew -violators -scenes $corner]
    if {[catch {sta::with_output_to_variable violations $command} message]} {
        fail "$corner: the slew report did not run: $message"
        set violations ""
    }
    set over 0
    foreach line [split $violations \n] {
        if {![string match "*VIOLATED*" $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            fail "$corner: unread line of the slew report: $line"
        } elseif {[dict exists $pins $pin]} {
            fail "$corner: slew limit of the libraries or the SDC broken at [lindex $line 0]"
            incr over
        }
    }
    note "$corner: $over pins of the clock network over a slew limit of the libraries"
}

set handle [open $report_file w]
puts $handle [join $lines \n]
if {[llength $failures]} {
    puts $handle "FAILED: [llength $failures] limits broken"
} else {
    puts $handle "PASSED"
}
close $handle
if {[llength $failures]} {
    puts "check_clock_tree: [llength $failures] limits broken, see $report_file"
    exit 1
}
puts "check_clock_tree: mode $mode passed, see $report_file"
