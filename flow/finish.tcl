set ::clock_tree_built 1
set start [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "7_eco"}]
source flow/setup.tcl
file mkdir $build_dir/reports

check_placement
check_antennas
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# timing on extracted wires, written after the DEF because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_sdc $sdc
report_design_area
foreach corner $corners {
    puts [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/final_setup.rpt
report_checks -path_delay max -digits 3 -scenes slow >> $build_dir/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/final_hold.rpt
report_checks -path_delay min -digits 3 -scenes fast >> $build_dir/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_limits.rpt
