# Run with the POWER_SHARE_ variables below in the environment (runs/power_1_2.rst has the command).
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power_clock_share: $name is not set"
    }
    return $::env($name)
}
set database [setting POWER_SHARE_DB]
set spef_file [setting POWER_SHARE_SPEF]
set activity_file [setting POWER_SHARE_ACTIVITY]
set liberty_files [setting POWER_SHARE_LIBERTY]
set load_sdc [setting POWER_SHARE_PORT_SDC]
set out_file [setting POWER_SHARE_OUT]
foreach file [list $database $spef_file $activity_file $load_sdc {*}$liberty_files] {
    if {![file exists $file]} {
        error "power_clock_share: $file is missing"
    }
}
set_thread_count 4

# design and parasitics
foreach file $liberty_files {
    read_liberty $file
}
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_def $database
}
read_spef $spef_file
read_sdc $load_sdc

# workload activity, written by the bench on the final netlist
namespace eval ::so {}
source $activity_file

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# flops and their data pins
set flops {}
set data_pins {}
foreach cell [all_registers -cells -edge_triggered] {
    set pins [get_pins -quiet -of_objects $cell -filter "direction == input || direction == output"]
    set data {}
    set names {}
    foreach pin $pins {
        set name [get_property $pin lib_pin_name]
        lappend names $name
        if {$name in {D SCD SCE Q}} {
            lappend data $pin
        }
    }
    # clock gates and memories have no D and Q
    if {"D" ni $names || "Q" ni $names} {
        continue
    }
    lappend flops $cell
    lappend data_pins {*}$data
}
puts "flops [llength $flops], data pins [llength $data_pins]"
if {[llength $flops] == 0} {
    error "power_clock_share: no flop found"
}

# whole design with the workload activity
set total {0 0 0 0}
set unannotated 0
foreach cell [get_cells *] {
    set total [lmap sum $total part [sta::instance_power $cell [sta::cmd_scene]] {expr {$sum + $part}}]
}
foreach pin $data_pins {
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        incr unannotated
    }
}
puts "total [join $total { }]"
if {$unannotated > 0} {
    error "power_clock_share: $unannotated data pins have no workload activity"
}

proc flop_power {flops} {
    set result {}
    foreach cell $flops {
        dict set result [plain_name $cell] [sta::instance_power $cell [sta::cmd_scene]]
    }
    return $result
}
set workload [flop_power $flops]

# data still, each pin at its own static probability
# Reading an activity after a change propagates them all again, so every duty is read first.
set duties {}
foreach pin $data_pins {
    lappend duties [lindex [get_property $pin activity] 1]
}
foreach pin $data_pins duty $duties {
    set_power_activity -pins $pin -density 0 -duty $duty
}
set still [flop_power $flops]

# data still at 0
foreach pin $data_pins {
    set_power_activity -pins $pin -density 0 -duty 0
}
set zero [flop_power $flops]

set out [open $out_file w]
puts $out [join {instance cell workload_internal workload_switching workload_leakage workload_total still_internal still_switching still_leakage still_total zero_internal zero_switching zero_leakage zero_total} \t]
foreach cell $flops {
    set name [plain_name $cell]
    puts $out [join [list $name [get_property $cell ref_name] {*}[dict get $workload $name] {*}[dict get $still $name] {*}[dict get $zero $name]] \t]
}
puts $out [join [list "(design)" - {*}$total - - - - - - - -] \t]
close $out
puts "POWER SHARE WRITTEN [llength $flops] flops"
