# clocks of the functional mode
set clk_period 8.0
set aclk_period 16.0
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]

source constraints/interfaces.sdc

# scan_en and test_mode are left free in the layout steps, so that shift and reset bypass paths get repaired too.
# Both hold still within a mode, so they count from the clock edge.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max 0.0 $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
