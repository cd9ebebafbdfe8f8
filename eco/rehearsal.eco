# Rehearsal of a spare flip-flop edit on the release 1.3 layout: a copy of u_skid.queue[2][39] on spare_g059_flop0,
# which takes one of the register's two loads. The register lies within 30 um of group g059, is clocked from a clk
# leaf and had the largest setup slack at its output (6.74 ns) of the clk registers near a group with two loads
# besides its scan successor. Its data, reset and clock reach the copy unchanged, so the function stays as it was.

take spare_g059_flop0
take spare_g059_gate
take spare_g059_inv0
new_net eco_rehearsal_copy
new_net eco_rehearsal_open

# the copy, with its scan pins tied as before
connect spare_g059_flop0 D _094596_
connect spare_g059_flop0 RESET_B net13815
connect spare_g059_flop0 SCD spare_g059_low0
connect spare_g059_flop0 SCE spare_g059_low0
connect spare_g059_flop0 Q eco_rehearsal_copy
cut u_skid.queue\[2\]\[39\] _207119_ B1
connect _207119_ B1 eco_rehearsal_copy

# the group's clock gate opened by a spare inverter on the group's tie
connect spare_g059_inv0 A spare_g059_low2
connect spare_g059_inv0 Y eco_rehearsal_open
connect spare_g059_gate GATE eco_rehearsal_open
