# Rehearsal of a spare flip-flop edit on the derivative's release 1.5 layout: a copy of u_rcp.u_skid.queue[2][16] on
# spare_g033_flop0, which takes one of the register's two loads. The register lies 73 um from group g033, the
# nearest group. Its data, reset and clock reach the copy unchanged, so the function stays as it was.

take spare_g033_flop0
take spare_g033_gate
take spare_g033_inv0
take spare_g033_buf
new_net eco_rehearsal_copy
new_net eco_rehearsal_open
new_net eco_rehearsal_reset

# the copy, with its scan pins tied as before
connect spare_g033_flop0 D _044968_
connect spare_g033_flop0 RESET_B eco_rehearsal_reset
connect spare_g033_flop0 SCD spare_g033_low0
connect spare_g033_flop0 SCE spare_g033_low0
connect spare_g033_flop0 Q eco_rehearsal_copy
cut u_rcp.u_skid.queue\[2\]\[16\] _116192_ B1
connect _116192_ B1 eco_rehearsal_copy

# the group's clock gate opened by a spare inverter on the group's tie
connect spare_g033_inv0 A spare_g033_low2
connect spare_g033_inv0 Y eco_rehearsal_open
connect spare_g033_gate GATE eco_rehearsal_open

# The reset net already drives eight pins, the fanout limit: the group's buffer takes the register's reset pin and
# the copy's off it.
cut net7677 u_rcp.u_skid.queue\[2\]\[16\]$_DFFE_PN0P_ RESET_B
connect spare_g033_buf A net7677
connect spare_g033_buf X eco_rehearsal_reset
connect u_rcp.u_skid.queue\[2\]\[16\]$_DFFE_PN0P_ RESET_B eco_rehearsal_reset
