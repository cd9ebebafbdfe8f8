# The level's instance prefix (u_rcp. below sagato_rcp_t1, none in sagato_rcp) comes from its configuration, as a
# Tcl or an environment variable. A pattern that matches nothing stops the constraints.
if {![info exists HIERARCHY_PREFIX]} {set HIERARCHY_PREFIX $::env(HIERARCHY_PREFIX)}
set commit_pins [get_pins ${HIERARCHY_PREFIX}u_regs.commit_seen*/D]
set clear_pins [get_pins ${HIERARCHY_PREFIX}u_regs.clear6_seen*/D]
if {[llength $commit_pins] == 0 || [llength $clear_pins] == 0} {error "register_capture.sdc: no commit_seen or clear6_seen pin below '$HIERARCHY_PREFIX'"}
set capture_pins [concat $commit_pins $clear_pins]
# commit_seen and clear6_seen take the register port only while awready_seen is high, which never holds on a clk
# edge between two aclk edges. Their paths from aclk therefore span one aclk period (proof: make prove-capture).
set_multicycle_path 2 -setup -end -from [get_clocks aclk] -to $capture_pins
# hold stays on the launching edge
set_multicycle_path 1 -hold -end -from [get_clocks aclk] -to $capture_pins
