# gatesyn tools/synth.tcl FILE_LIST OUT_DIR THREADS TOP [NAME=VALUE ..]
lassign $argv file_list out_dir threads top
set parameters [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count $threads

# cells from the flow platform, memories from the kit, macros last
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# only flops with a scan twin, no inferred clock gates, no probe or delay cells
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written, stored uninverted, for the scan and equivalence steps
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers

# sources, one path a line, relative to the list's folder
set list_dir [file dirname $file_list]
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[file pathtype $line] ne "absolute" && ![file exists $line]} {
        set line [file join $list_dir $line]
    }
    lappend sources $line
}
close $handle
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$sources

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize

file mkdir $out_dir
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
