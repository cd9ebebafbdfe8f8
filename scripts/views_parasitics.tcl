# Run as the Makefile's views target does, with the VIEWS_ variables below in the environment.
source scripts/views_common.tcl

read_layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The platform's rules hold one nominal model. Minimum and maximum RC scale its capacitance by 0.88 and 1.12 and
# keep its resistance, as sign-off does for IHP. adjust_rc scales the extracted values, not the last scaled ones.
foreach {rc factor} {typ 1.0 min 0.88 max 1.12} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef ${spef_prefix}_$rc.spef
}
