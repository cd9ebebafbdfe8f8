# Rehearsal of a spare flip-flop edit on the derivative's release layout: a copy of u_rcp.u_skid.queue[2][16] on
# spare_g044_flop0, which takes one of the register's two loads. The register lies 17 um from group g044, the
# nearest of the skid queue's registers to a group. Its data, reset and clock reach the copy unchanged, so the
# function stays as it was.

take spare_g044_flop0
take spare_g044_gate
take spare_g044_inv0
new_net eco_rehearsal_copy
new_net eco_rehearsal_open

# the copy, with its scan pins tied as before
connect spare_g044_flop0 D _066236_
connect spare_g044_flop0 RESET_B net10535
connect spare_g044_flop0 SCD spare_g044_low0
connect spare_g044_flop0 SCE spare_g044_low0
connect spare_g044_flop0 Q eco_rehearsal_copy
cut u_rcp.u_skid.queue\[2\]\[16\] _134435_ B1
connect _134435_ B1 eco_rehearsal_copy

# the group's clock gate opened by a spare inverter on the group's tie
connect spare_g044_inv0 A spare_g044_low2
connect spare_g044_inv0 Y eco_rehearsal_open
connect spare_g044_gate GATE eco_rehearsal_open
