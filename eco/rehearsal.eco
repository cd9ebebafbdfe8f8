# Net _046013_ (_160871_/Y to _160872_/B2) has one load, and both cells lie within 30 um of spare group g097.
# Through its driver the worst slack over func and scan_shift at both corners was 3.085 ns for setup and
# 1.223 ns for hold on extracted wires, the largest hold slack of the nets near a group with over 3 ns of setup.

# two spare inverters in series between the driver and its load
take spare_g097_inv0
take spare_g097_inv1
new_net eco_rehearsal_inverted
new_net eco_rehearsal_restored
cut _046013_ _160872_ B2
connect spare_g097_inv0 A _046013_
connect spare_g097_inv0 Y eco_rehearsal_inverted
connect spare_g097_inv1 A eco_rehearsal_inverted
connect spare_g097_inv1 Y eco_rehearsal_restored
connect _160872_ B2 eco_rehearsal_restored
