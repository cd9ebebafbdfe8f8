# clocks, aclk being clk divided by two outside the block with rising edges aligned
set clk_period 8.0
set aclk_period 16.0
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]

# functional mode: no shift, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# functional mode: resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source constraints/interfaces.sdc
