# Run with FLOW_DIR naming the routed flow folder to start from, ECO_DIR the flow folder to write and ECO_FILE
# the edits. The start folder is only read.
set ::clock_tree_built 1
set start 7_eco
source flow/setup.tcl
set block [ord::get_db_block]
set eco_file $::env(ECO_FILE)
set eco_dir $::env(ECO_DIR)
if {[file normalize $eco_dir] eq [file normalize $build_dir]} {
    puts "metal_eco: ECO_DIR must differ from the start folder $build_dir"
    exit 1
}
file mkdir $eco_dir/reports
set report_file $eco_dir/reports/metal_eco.rpt
file delete $report_file

proc report {lines} {
    puts [join $lines \n]
    set channel [open $::report_file a]
    puts $channel [join $lines \n]
    close $channel
}

report [list "metal eco: $eco_file on $build_dir/$start.odb" ""]

source flow/eco_timing.tcl

proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc wire_states {} {
    set states {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            dict set states [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax]]
        }
    }
    return $states
}

# worst slack over the scenes through the pin that drives a net
proc driver_slack {net_name} {
    set net [$::block findNet $net_name]
    set pin ""
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} [$iterm getName /]]]
        }
    }
    set slack {}
    foreach kind {max min} {
        set worst ""
        foreach {mode corner scene} [expr {$pin eq "" ? {} : $::scenes}] {
            foreach end [find_timing_paths -through $pin -path_delay $kind -scenes $scene] {
                set value [get_property $end slack]
                set worst [expr {$worst eq "" ? $value : min($worst, $value)}]
            }
        }
        lappend slack [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
    }
    return $slack
}

time_extracted $eco_dir/metal_eco_before.spef
report_slack "before the edits"
set net_slack {}
set channel [open $eco_file]
foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    set name [switch [lindex $words 0] cut { lindex $words 1 } connect { lindex $words 3 } default { list }]
    if {$name ne "" && ![dict exists $net_slack $name] && [$block findNet $name] ne "NULL"} {
        dict set net_slack $name [driver_slack $name]
    }
}
close $channel
set placed [cell_states]
set wired [wire_states]

# edits
proc fault {text} {
    lappend ::faults "$::eco_file:$::line_number: $text"
}

proc signal_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fault "no net $name"
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        fault "$name is a supply net"
        set net NULL
    }
    return $net
}

proc pin_of {inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        fault "no instance $inst_name"
        return NULL
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        fault "[[$inst getMaster] getName] $inst_name has no pin $pin_name"
    } elseif {[$iterm getSigType] in {POWER GROUND}} {
        fault "$inst_name/$pin_name is a supply pin"
        set iterm NULL
    }
    return $iterm
}

proc driver_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isOutputSignal]
    }
    foreach bterm [$net getBTerms] {
        incr count [expr {[$bterm getIoType] in {INPUT INOUT}}]
    }
    return $count
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    foreach bterm [$net getBTerms] {
        incr count [expr {[$bterm getIoType] in {OUTPUT INOUT}}]
    }
    return $count
}

# a net driven by a cell without inputs
proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal]} {
                return 0
            }
        }
        return 1
    }
    return 0
}

# dont_touch on a spare or its tie net refuses every edit, so it is lifted while the line is applied
proc with_touch {objects body} {
    set held [lmap object $objects { expr {[$object isDoNotTouch] ? $object : ""} }]
    foreach object $held {
        if {$object ne ""} {
            $object setDoNotTouch 0
        }
    }
    uplevel 1 $body
    foreach object $held {
        if {$object ne ""} {
            $object setDoNotTouch 1
        }
    }
}

set_routing_layers -signal $route_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

set spare_pattern "^${spare_prefix}g\[0-9\]+_"
set faults {}
set taken {}
set touched {}
set line_number 0
set edits 0
set channel [open $eco_file]
while {[gets $channel line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    incr edits
    set arguments [lrange $words 1 end]
    set command [lindex $words 0]
    set expected [dict create take 1 new_net 1 cut 3 connect 3]
    if {![dict exists $expected $command]} {
        fault "unknown command $command"
        continue
    }
    if {[llength $arguments] != [dict get $expected $command]} {
        fault "$command needs [dict get $expected $command] names, not [llength $arguments]"
        continue
    }
    switch $command {
        take {
            set name [lindex $arguments 0]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fault "no instance $name"
                continue
            }
            if {![regexp $spare_pattern $name] || ![$inst isFixed]} {
                fault "$name is not a spare cell"
                continue
            }
            if {[dict exists $taken $name]} {
                fault "$name is taken twice"
                continue
            }
            # a group's clock gate already drives its flops' clock, and that net alone
            set group_clock [regsub {_[^_]+$} $name _clock]
            set in_use {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $group_clock} {
                    lappend in_use [[$iterm getMTerm] getName]
                }
            }
            if {[llength $in_use]} {
                fault "spare $name is in use, its output $in_use is connected"
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && [is_tie_net $net]} {
                    with_touch [list $inst $net] { $iterm disconnect }
                    dict set touched [$net getName] 1
                }
            }
            dict set taken $name 1
        }
        new_net {
            set name [lindex $arguments 0]
            if {[$block findNet $name] ne "NULL"} {
                fault "net $name exists"
                continue
            }
            odb::dbNet_create $block $name
            dict set touched $name 1
        }
        cut {
            lassign $arguments net_name inst_name pin_name
            set net [signal_net $net_name]
            set iterm [pin_of $inst_name $pin_name]
            if {$net eq "NULL" || $iterm eq "NULL"} continue
            if {[regexp $spare_pattern $inst_name] && ![dict exists $taken $inst_name]} {
                fault "spare $inst_name is cut before it is taken"
                continue
            }
            if {[$iterm getNet] ne $net} {
                set on [$iterm getNet]
                fault "$inst_name/$pin_name is on [expr {$on eq "NULL" ? "no net" : [$on getName]}], not on $net_name"
                continue
            }
            with_touch [list [$iterm getInst] $net] { $iterm disconnect }
            dict set touched $net_name 1
        }
        connect {
            lassign $arguments inst_name pin_name net_name
            set iterm [pin_of $inst_name $pin_name]
            set net [signal_net $net_name]
            if {$net eq "NULL" || $iterm eq "NULL"} continue
            if {[regexp $spare_pattern $inst_name] && ![dict exists $taken $inst_name]} {
                fault "spare $inst_name is connected before it is taken"
                continue
            }
            if {[$iterm getNet] ne "NULL"} {
                fault "$inst_name/$pin_name is already on [[$iterm getNet] getName]"
                continue
            }
            if {[$iterm isOutputSignal] && [driver_count $net]} {
                fault "$net_name already has a driver, so $inst_name/$pin_name can't drive it"
                continue
            }
            with_touch [list [$iterm getInst] $net] { $iterm connect $net }
            dict set touched $net_name 1
        }
    }
}
close $channel
if {!$edits} {
    lappend faults "$eco_file: no edits"
}

# every taken spare in use, every touched net driven and read
set line_number end
dict for {name _} $taken {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            fault "input $name/$pin is left open"
        }
    }
    set drives 0
    foreach iterm [$inst getITerms] {
        incr drives [expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"}]
    }
    if {!$drives} {
        fault "taken spare $name drives nothing"
    }
}
# A tie net that has lost its last load stays, without wires. Removed, it would take its tie cell out of the
# netlist that sign-off compares.
set emptied {}
dict for {name _} $touched {
    set net [$block findNet $name]
    if {[is_tie_net $net] && ![load_count $net]} {
        lappend emptied $name
        continue
    }
    if {[driver_count $net] != 1} {
        fault "net $name has [driver_count $net] drivers"
    }
    if {![load_count $net]} {
        fault "net $name has no load"
    }
}
if {[llength $faults]} {
    report [concat [list "[llength $faults] faults in the edits, so nothing is written:"] $faults]
    exit 1
}

# wires of the touched nets alone
set rerouted [lsort [dict keys $touched]]
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Antennas on the new wires are cured with metal alone, because a diode would be a new cell.
with_output_to_variable route_log {
    detailed_route -bridge_antennas -output_drc $eco_dir/reports/metal_eco_drc.rpt -verbose 1
}
puts $route_log
set drc_counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $drc_counts]} {
    report [list "metal_eco: the router gave no violation count"]
    exit 1
}
set drc [lindex $drc_counts end]
set antennas [check_antennas]

# nothing placed may differ
set now [cell_states]
set added 0
dict for {name state} $now {
    incr added [expr {![dict exists $placed $name]}]
}
set removed 0
set resized 0
set moved 0
dict for {name state} $placed {
    if {![dict exists $now $name]} {
        incr removed
        continue
    }
    lassign $state master location orient
    lassign [dict get $now $name] new_master new_location new_orient
    incr resized [expr {$master ne $new_master}]
    incr moved [expr {$location ne $new_location || $orient ne $new_orient}]
}

set lines [list "spares taken: [join [dict keys $taken] {, }]"]
if {[llength $emptied]} {
    lappend lines "tie nets left without loads: [join $emptied {, }]"
}
lappend lines "nets rerouted: [llength $rerouted]" [format "  %-40s %5s %10s" net pins "wire um"]
foreach name $rerouted {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    lappend lines [format "  %-40s %5d %10.1f" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
        $length]
}
set shifted {}
dict for {name state} [wire_states] {
    if {[dict exists $touched $name]} continue
    if {![dict exists $wired $name] || [dict get $wired $name] ne $state} {
        lappend shifted $name
    }
}
lappend lines "other nets whose wires changed: [llength $shifted]"
foreach name [lrange $shifted 0 19] {
    lappend lines "  $name"
}
lappend lines "cells added $added, removed $removed, resized $resized, moved $moved"
lappend lines "router DRC violations: $drc, antenna violations: $antennas" ""
report $lines
if {$added || $removed || $resized || $moved} {
    report [list "metal_eco: FAIL, cells changed, so nothing is written"]
    exit 1
}
if {$drc || $antennas} {
    report [list "metal_eco: FAIL, $drc router DRC and $antennas antenna violations, so nothing is written"]
    exit 1
}

time_extracted $eco_dir/8_metal_eco.spef
report_slack "after the edits"
set lines [list "worst slack through the driver of each rerouted net, over both modes and corners" \
    [format "  %-40s %13s %13s %13s %13s" net "setup before" "hold before" "setup after" "hold after"]]
foreach name $rerouted {
    if {[is_tie_net [$block findNet $name]]} continue
    set was [expr {[dict exists $net_slack $name] ? [dict get $net_slack $name] : {- -}}]
    lappend lines [format "  %-40s %13s %13s %13s %13s" $name {*}$was {*}[driver_slack $name]]
}
lappend lines ""
report $lines

# setup and hold met in every scene
set missed {}
foreach {mode corner scene} $scenes {
    foreach {kind check} {max setup min hold} {
        set worst [worst_slack -$kind -scene $scene]
        if {$worst >= 0} continue
        set ends [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack]
        set path [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 1]
        lappend missed [format "  %-11s %-6s %-5s WNS %8.3f TNS %10.3f, worst path %s to %s" $mode $corner $check \
            $worst [total_negative_slack -$kind -scene $scene] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
if {[llength $missed]} {
    report [concat [list "metal_eco: FAIL, timing after the edits misses in these scenes, so nothing is written:"] $missed]
    exit 1
}

write_db $eco_dir/8_metal_eco.odb
write_def $eco_dir/8_metal_eco.def
