# Run as the Makefile's views target does, with the VIEWS_ variables below in the environment. One corner a
# session: with several loaded, every model gets the slow corner's clock-to-output.
source scripts/views_common.tcl

set mode [setting VIEWS_MODE]
set corner [setting VIEWS_CORNER]
set netlist [setting VIEWS_NETLIST]
set view_sdc [setting VIEWS_SDC]
set liberty [setting VIEWS_LIBERTY]
set port_timing [setting VIEWS_PORT_TIMING]
foreach file [list $netlist $view_sdc [spef_file $corner]] {
    if {![file exists $file] || [file size $file] == 0} {
        error "views_timing: $file is missing or empty"
    }
}

# the views' netlist and wires
foreach view [corner_libs $corner] {
    read_liberty $view
}
read_lef $tech_lef
read_lef $cell_lef
foreach view $macro_lefs {
    read_lef $view
}
read_verilog $netlist
link_design $design
read_spef [spef_file $corner]
# Drivers without wires are allowed only on nets that nothing reads (unread inputs, unused memory outputs).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> count names partial]} {
    error "views_timing: report_parasitic_annotation gave no counts"
}
set loaded {}
foreach name $names {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
    }
}
puts "[file tail [spef_file $corner]]: $count drivers without wires, none read; $partial partly annotated"
if {[llength $loaded] || $partial != 0} {
    error "views_timing: the SPEF leaves loaded nets or parts of nets without wires: $loaded"
}

# The model is written without the board's driver, which write_timing_model would count into every arc.
set sdc_channel [open $view_sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {[regexp -line {^\s*set_driving_cell\s.*$} $sdc_text found]} {
    error "views_timing: [file tail $view_sdc] sets a driving cell: $found"
}
utl::teeStringBegin
read_sdc $view_sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR)[^\n]*} $sdc_messages found]} {
    error "views_timing: reading [file tail $view_sdc] gave: $found"
}
puts [format "%s %s %s: setup WNS %.3f, hold WNS %.3f" [file tail $view_sdc] $mode $corner [worst_slack -max] [worst_slack -min]]

# Each port's worst setup and hold slack for a rise and a fall at the port, and the early and late clock arrival
# at each reference register, for the comparison with the model.
proc ns {seconds} {
    format %.4f [sta::time_sta_ui $seconds]
}
proc slack {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return - }
    format %.4f $value
}
set channel [open $port_timing w]
puts $channel "# written by scripts/views_timing.tcl: [file tail $netlist], [file tail [spef_file $corner]], [file tail $view_sdc]"
foreach {-> clock pin} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $sdc_text] {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set early {}
    set late {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\S+ \^ \(clock prop} [$path tag]]} continue
            lappend [expr {$side eq "min" ? "early" : "late"}] [$path arrival]
        }
        $paths finish
    }
    if {![llength $early] || ![llength $late]} {
        error "views_timing: no clock arrival at $pin"
    }
    puts $channel "reference\t$clock\t[ns [tcl::mathfunc::min {*}$early]]\t[ns [tcl::mathfunc::max {*}$late]]\t$pin"
}

# Constant ports (case analysis, tie cells) and inputs that nothing reads have no timing here or in a model.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    set port [get_full_name $pin]
    set direction [sta::pin_direction $pin]
    if {$port in $clock_ports || $direction ni {input output}} continue
    set timed [expr {[sta::pin_sim_logic_value $pin] ni {0 1}}]
    if {$timed && $direction eq "input"} {
        set net [get_nets -quiet $port]
        if {$net eq ""} {
            error "views_timing: no net named after port $port"
        }
        set timed [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    set times [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        expr {$timed ? [slack [get_property $pin $property]] : "-"}
    }]
    puts $channel [join [list port $port $direction {*}$times] \t]
}
$pins finish
close $channel

file mkdir [file dirname $liberty]
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $liberty
puts "wrote $liberty"
