# Every stage sources this first, with $start naming the netlist or the database to begin from.
source flow/settings.tcl
set_thread_count $threads
file mkdir $build_dir

define_corners {*}$corners
if {$start eq "netlist"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view $macro_lefs {
        read_lef $view
    }
}
foreach corner $corners {
    foreach view [dict get $corner_libs $corner] {
        read_liberty -corner $corner $view
    }
}
if {$start eq "netlist"} {
    read_verilog $netlist
    link_design $design
} else {
    read_db $build_dir/$start.odb
}

read_sdc $sdc
source $platform_rc
set_dont_use $dont_use
