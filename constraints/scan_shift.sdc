# shift clocks, both in phase
set clk_period 40.0
set aclk_period 40.0
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the reset synchronizers are bypassed, so the tester holds the resets
set_case_analysis 1 [get_ports test_mode]

source constraints/interfaces.sdc
