# Run as the Makefile's views target does, with the VIEWS_ variables below in the environment.
source scripts/views_common.tcl

set mode [setting VIEWS_MODE]
set mode_sdc [setting VIEWS_MODE_SDC]
set view_sdc [setting VIEWS_SDC]
set helper /opt/signoff/sdc.tcl

# every corner at once, so that each clock gets one reference register for all three
define_corners {*}[dict keys $view_corners]
foreach corner [dict keys $view_corners] {
    foreach view [corner_libs $corner] {
        read_liberty -corner $corner $view
    }
}
read_layout
foreach corner [dict keys $view_corners] {
    read_spef -corner $corner [spef_file $corner]
}

set ::clock_tree_built 1
read_sdc $mode_sdc
foreach corner [dict keys $view_corners] {
    puts [format "%s %s with the helper: setup WNS %.3f, hold WNS %.3f" $mode $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

set references {}
foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    if {[dict exists $references $clock]} {
        error "views_sdc: two reference registers for $clock"
    }
    dict set references $clock $label
}
puts "reference registers: $references"

# The SDC inlined, with the helper's call replaced by the register that it chose.
proc view_lines {file} {
    global helper references
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set result {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> path]} {
            if {$path eq $helper} {
                lappend result "# clocks through the built tree" "set_propagated_clock \[all_clocks\]"
            } else {
                lappend result {*}[view_lines $path]
            }
            continue
        }
        if {[regexp {\[at_mean_arrival (\S+)\]} $line -> clock]} {
            if {![dict exists $references $clock]} {
                error "views_sdc: no reference register for $clock"
            }
            lappend result "# the $clock register nearest the mean arrival at every corner"
            set pin [dict get $references $clock]
            regsub {\[at_mean_arrival \S+\]} $line "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]" line
        }
        lappend result $line
    }
    return $result
}
set lines [view_lines $mode_sdc]
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff clock_tree_built} {
    if {[lsearch -glob $lines *$word*] >= 0} {
        error "views_sdc: $word is left in the $mode SDC"
    }
}

set channel [open $view_sdc w]
puts $channel "# written by scripts/views_sdc.tcl from $mode_sdc and the routed layout"
puts $channel [join $lines \n]
close $channel
puts "wrote $view_sdc"
