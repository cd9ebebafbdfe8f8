# Rehearsal of a spare flip-flop edit on the release 1.5 layout: a copy of u_skid.queue[2][39] on spare_g058_flop0,
# which takes one of the register's two loads. The register lies 68 um from group g058, the nearest group, and is
# clocked from a clk leaf. Its data, reset and clock reach the copy unchanged, so the function stays as it was.

take spare_g058_flop0
take spare_g058_gate
take spare_g058_inv0
take spare_g058_buf
new_net eco_rehearsal_copy
new_net eco_rehearsal_open
new_net eco_rehearsal_reset

# the copy, with its scan pins tied as before
connect spare_g058_flop0 D _073070_
connect spare_g058_flop0 RESET_B eco_rehearsal_reset
connect spare_g058_flop0 SCD spare_g058_low0
connect spare_g058_flop0 SCE spare_g058_low0
connect spare_g058_flop0 Q eco_rehearsal_copy
cut u_skid.queue\[2\]\[39\] _186747_ B1
connect _186747_ B1 eco_rehearsal_copy

# the group's clock gate opened by a spare inverter on the group's tie
connect spare_g058_inv0 A spare_g058_low2
connect spare_g058_inv0 Y eco_rehearsal_open
connect spare_g058_gate GATE eco_rehearsal_open

# The reset net already drives eight pins, the fanout limit: the group's buffer takes the register's reset pin and
# the copy's off it.
cut net13901 u_skid.queue\[2\]\[39\]$_DFFE_PN0P_ RESET_B
connect spare_g058_buf A net13901
connect spare_g058_buf X eco_rehearsal_reset
connect u_skid.queue\[2\]\[39\]$_DFFE_PN0P_ RESET_B eco_rehearsal_reset
