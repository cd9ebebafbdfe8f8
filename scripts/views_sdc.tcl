# Run as the Makefile's views target does, with the VIEWS_ variables below in the environment.
source scripts/views_common.tcl

set mode [setting VIEWS_MODE]
set mode_sdc [setting VIEWS_MODE_SDC]
set view_sdc [setting VIEWS_SDC]
set model_sdc [setting VIEWS_MODEL_SDC]
set work_dir [file dirname $model_sdc]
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

# The mode's SDC inlined. The helper's source line becomes propagated clocks, and each at_mean_arrival call is
# replaced below by the register that this session measures.
proc view_lines {file} {
    global helper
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
        lappend result $line
    }
    return $result
}
set lines [view_lines $mode_sdc]
set first [lsearch -regexp $lines {\[at_mean_arrival \S+\]}]
if {$first < 0} {
    error "views_sdc: $mode_sdc calls at_mean_arrival nowhere"
}
set head [lrange $lines 0 $first-1]
set tail [lrange $lines $first end]

proc read_part {lines file} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR)[^\n]*} $messages found]} {
        error "views_sdc: reading [file tail $file] gave: $found"
    }
}

# clocks, modes, derates and the port environment, as they stand where the budgets begin
read_part $head $work_dir/${mode}_head.sdc

# The reference of a clock is the register whose arrival lies nearest the mean of all its registers, taken as the
# worst distance over the three corners. Each arrival is the midpoint of early and late. Memories are left out,
# since their clock pins end the tree in a macro, and so are registers that the clock reaches at no corner, the
# spare flip-flops behind their groups' shut gates.
proc register_arrivals {clock} {
    set arrivals {}
    set unclocked 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set vertex [lindex [$pin vertices] 0]
        set early {}
        set late {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name] || $name ne $clock} continue
                if {$side eq "min"} {
                    dict lappend early $scene [$path arrival]
                } else {
                    dict lappend late $scene [$path arrival]
                }
            }
            $paths finish
        }
        if {![dict size $early] && ![dict size $late]} {
            incr unclocked
            continue
        }
        foreach corner [dict keys $::view_corners] {
            if {![dict exists $early $corner] || ![dict exists $late $corner]} {
                error "views_sdc: no $clock arrival at [get_full_name $pin] at the $corner corner"
            }
            set midpoint [expr {([tcl::mathfunc::min {*}[dict get $early $corner]] + [tcl::mathfunc::max {*}[dict get $late $corner]]) / 2}]
            dict set arrivals [get_full_name $pin] $corner [sta::time_sta_ui $midpoint]
        }
    }
    if {$unclocked} {
        puts "$clock: $unclocked registers that the clock reaches at no corner left out"
    }
    return $arrivals
}

foreach corner [dict keys $view_corners] {
    worst_slack -max -scene $corner
}
set references {}
foreach clock [lsort -unique [lmap line $tail { expr {[regexp {\[at_mean_arrival (\S+)\]} $line -> name] ? $name : [continue]} }]] {
    set arrivals [register_arrivals $clock]
    if {![dict size $arrivals]} {
        error "views_sdc: no register of $clock outside the memories"
    }
    set means {}
    foreach corner [dict keys $view_corners] {
        set sum 0.0
        dict for {pin times} $arrivals {
            set sum [expr {$sum + [dict get $times $corner]}]
        }
        dict set means $corner [expr {$sum / [dict size $arrivals]}]
    }
    set ranked {}
    dict for {pin times} $arrivals {
        set distance 0.0
        dict for {corner mean} $means {
            set distance [expr {max($distance, abs([dict get $times $corner] - $mean))}]
        }
        lappend ranked [list $distance $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] distance pin
    dict set references $clock $pin
    puts [format "%s: %d registers, mean arrival %s ns; reference %s, %.4f ns from the mean at worst" $clock \
        [dict size $arrivals] [join [dict values [dict map {corner mean} $means { format %s=%.4f $corner $mean }]] {, }] \
        $pin $distance]
}

set budgets {}
foreach line $tail {
    if {[regexp {\[at_mean_arrival (\S+)\]} $line -> clock]} {
        lappend budgets "# the $clock register nearest the mean arrival at every corner"
        regsub {\[at_mean_arrival \S+\]} $line "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]" line
    }
    lappend budgets $line
}
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff clock_tree_built} {
    if {[lsearch -glob [concat $head $budgets] *$word*] >= 0} {
        error "views_sdc: $word is left in the $mode SDC"
    }
}

set channel [open $view_sdc w]
puts $channel "# written by scripts/views_sdc.tcl from $mode_sdc and the routed layout"
puts $channel [join [concat $head $budgets] \n]
close $channel
puts "wrote $view_sdc"

# The models and their comparison are timed without the board's driver, which write_timing_model would count
# into every arc.
set channel [open $model_sdc w]
puts $channel "# written by scripts/views_sdc.tcl: [file tail $view_sdc] without set_driving_cell"
puts $channel [join [lsearch -all -inline -not -regexp [concat $head $budgets] {^\s*set_driving_cell\s}] \n]
close $channel
puts "wrote $model_sdc"

# the budgets as written, on top of the head read above
read_part $budgets $work_dir/${mode}_budgets.sdc
foreach corner [dict keys $view_corners] {
    puts [format "%s %s: setup WNS %.3f, hold WNS %.3f" [file tail $view_sdc] $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
