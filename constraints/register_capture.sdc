set capture_pins [get_pins {u_regs.commit_seen*/D u_regs.clear6_seen*/D}]
# commit_seen and clear6_seen take the register port only while awready_seen is high, which never holds on a clk
# edge between two aclk edges. Their paths from aclk therefore span one aclk period (proof: make prove-capture).
set_multicycle_path 2 -setup -end -from [get_clocks aclk] -to $capture_pins
# hold stays on the launching edge
set_multicycle_path 1 -hold -end -from [get_clocks aclk] -to $capture_pins
