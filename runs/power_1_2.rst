Power of release 1.2 by unit and by kind
========================================

Release 1.2 (commit 8cf0855) was signed off at 91.1 mW by the sign-off run of
the release, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
(``release_1_2.rst``). Its ``power`` check ran the bench's workload on the
final netlist at the typical corner (1.20 V, 25 C) with extracted
parasitics, over 75,880 ns, which is 9,485 cycles of ``clk`` at 8 ns. This
record splits that figure by unit, by kind, by register bank and by SRAM
access. The tables come from ``scripts/power_breakdown.py``, the split of the
flip-flops' internal power from ``scripts/power_clock_share.tcl``. Both read
the outputs of that sign-off run and wrote nothing into it.

.. code-block:: text

   S=build/signoff/sagato_rcp   # in the clean clone of 8cf0855
   LIB=/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
   POWER_SHARE_DB=$S/layout/final.odb POWER_SHARE_SPEF=$S/parasitics/typ_1p20V_25C.spef \
   POWER_SHARE_ACTIVITY=$S/activity/activity.tcl POWER_SHARE_PORT_SDC=$S/power/ports.sdc \
   POWER_SHARE_LIBERTY="$LIB $S/power/macro0.lib $S/power/macro1.lib" POWER_SHARE_OUT=clock_share.tsv \
     openroad -no_init -no_splash -threads 4 -exit scripts/power_clock_share.tcl
   python3 scripts/power_breakdown.py --power $S/power --activity $S/activity/activity.tcl \
     --netlist $S/layout/final.v --liberty $LIB \
     --clock-share clock_share.tsv --clock-port clk --clock-port aclk --duration-ns 75880 --out power12

The script read the sign-off's ``power/instances.tsv`` (324,446 instances
with internal, switching and leakage power), the workload activity of every
pin (``activity/activity.tcl``, 508,505 entries), the final netlist
(``layout/final.v``, 145,735 instances), the standard-cell Liberty of the
typical corner and the two SRAM Liberty files that the check read. The
OpenROAD session took 2 min 28 s on 4 threads, the script 22 s.
``--selftest`` passed. It builds a ten-cell case with a clock gate and checks
the units of its cells, then fails as it must on a power row that has no
instance in the netlist, on a netlist instance without a power row, on a
power row whose parts miss its total and on unit rows 1% off the total.

Assignment of cells to units
----------------------------

The clock tree was traced from the ports ``clk`` and ``aclk`` through
buffers, inverters and clock gates to the clock pins of flip-flops and SRAMs.
Every cell on that path belongs to the clock tree row, the five clock gates
(``sg13g2_slgcp_1`` in both correlators, both moment units and the
unfolder) included. The trace found 3,734 such cells and 14,094 clock pins,
every flip-flop and SRAM clock pin but the SRAMs' test clocks, which are
tied off. The other cells with a unit's instance name (``u_skid.``,
``u_trip[1].u_corr.``, ``spare_`` and so on) go to that unit, and an SRAM
goes to the unit that holds it.

A cell without such a name (``_NNN_``, repair buffers and other inserted
cells) was followed forward through combinational cells to the first
register or SRAM pins that its output reaches, and takes the unit of those
registers. Where it reaches several units, it takes the unit with the most
distinct register pins reached, and a tie is split evenly between the tied
units (434 cells, 0.254 mW, of which 0.252 mW are shared by the two trip
lanes). A cell that reaches no register was followed backward to the
registers that drive it. Six buffers and inverters that drive the constant
response bits of the register port (``s_axil_bresp``, ``s_axil_rresp``)
reach no register either way and stand in a row of their own. The fill
cells are not in the netlist and have no power.

.. code-block:: text

   rule                                            cells  total mW
   name                                            17589    54.867
   clock net                                        3734    20.481
   forward, one unit                              121454    15.427
   forward, most register pins, tie split evenly     434     0.254
   forward, most register pins                      2293     0.046
   backward, one unit                                225     0.030
   no register either way                              6     0.000
   no signal pins, not in the netlist             178711     0.000

.. list-table:: Power by unit, mW
   :header-rows: 1

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share (%)
   * - Skid buffer
     - 2,489
     - 11.791
     - 0.647
     - 0.0009
     - 12.439
     - 13.7
   * - Burst fitter
     - 21,427
     - 12.307
     - 2.299
     - 0.0037
     - 14.610
     - 16.0
   * - Lane control
     - 1,598
     - 1.569
     - 0.002
     - 0.0003
     - 1.571
     - 1.7
   * - Trip 1 lane
     - 19,147
     - 7.830
     - 4.806
     - 0.0028
     - 12.639
     - 13.9
   * - Trip 1 correlator
     - 9,546
     - 1.293
     - 0.311
     - 0.0029
     - 1.606
     - 1.8
   * - Trip 1 moments
     - 18,778
     - 0.111
     - 0.009
     - 0.0034
     - 0.124
     - 0.1
   * - Trip 2 lane
     - 19,320
     - 7.797
     - 4.871
     - 0.0028
     - 12.671
     - 13.9
   * - Trip 2 correlator
     - 9,491
     - 1.232
     - 0.301
     - 0.0029
     - 1.536
     - 1.7
   * - Trip 2 moments
     - 18,817
     - 0.110
     - 0.009
     - 0.0034
     - 0.122
     - 0.1
   * - Unfolder
     - 6,121
     - 0.085
     - 0.006
     - 0.0017
     - 0.093
     - 0.1
   * - Stream output
     - 11,467
     - 11.038
     - 0.006
     - 0.0025
     - 11.046
     - 12.1
   * - Registers
     - 1,865
     - 0.871
     - 0.001
     - 0.0004
     - 0.873
     - 1.0
   * - Reset synchronizers
     - 9
     - 0.033
     - 0.000
     - 0.0000
     - 0.033
     - 0.0
   * - Spares
     - 1,920
     - 1.263
     - 0.000
     - 0.0004
     - 1.264
     - 1.4
   * - Clock tree
     - 3,734
     - 10.615
     - 9.863
     - 0.0036
     - 20.481
     - 22.5
   * - Left over, reaches no register
     - 6
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.0
   * - Fill cells, no signal pins
     - 178,711
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.0
   * - Total
     - 324,446
     - 67.944
     - 23.130
     - 0.0317
     - 91.106
     - 100.0

The rows add up to the total of ``instances.tsv`` (91.1056 mW), and the
script fails if they miss it by more than 0.1%. A cell count with a split
cell is rounded. The skid buffer's row holds its two SRAMs (9.008 mW), the
stream output's row almost only the 2,048 flip-flops of its FIFO.

Power by kind
-------------

The flip-flops' internal power was split in an OpenROAD session of its own
on ``final.odb`` with the typical Liberty, the SRAM Liberty files, the
typical SPEF, the sign-off's port loads and the same activity file. It
computed every flip-flop's power once with the workload activity, and once
with the activity of ``D``, ``SCD``, ``SCE`` and ``Q`` set to zero
transitions at each pin's own static probability. With no data transition
and ``Q`` still, what a flip-flop draws is what its clock pin costs, so the
second run gives the clock-pin part, and the rest of the internal power is
the data part. The output nets' switching belongs to ``Q`` and is shown
apart. The session's design total was 91.10563 mW, equal to the sum of
``instances.tsv`` to the last digit, and its flip-flop power with the
workload activity matched the table instance by instance.

.. list-table:: Power by kind
   :header-rows: 1

   * - Kind
     - mW
     - Share (%)
   * - Clock tree cells, internal and switching
     - 20.477
     - 22.5
   * - Register clock pins, internal
     - 36.258
     - 39.8
   * - Register data, internal
     - 6.974
     - 7.7
   * - Register outputs, switching
     - 2.346
     - 2.6
   * - Combinational, internal and switching
     - 15.742
     - 17.3
   * - SRAM, internal and switching
     - 9.276
     - 10.2
   * - Leakage
     - 0.032
     - 0.0
   * - Total
     - 91.106
     - 100.0

The clock tree row (20.48 mW with leakage) matches the sign-off's clock
group of 20.5 mW. The clock-pin part rests on the Liberty's state-dependent
clock energy. With the data pins held at 0 instead of at their own static
probability, the same session gave 41.81 mW for the clock pins, so that
part lies between 36.3 and 41.8 mW and the data part between 1.4 and
7.0 mW. The figures below use 36.26 mW. An ungated flip-flop on ``clk``
draws 4.661 uW at its clock pin on average (7,105 of them), a flip-flop of
the stream FIFO 5.130 uW. The 3,084 clock cells that drive register clock
pins take 13.855 mW for 14,094 pins, 0.983 uW per pin.

Flip-flops behind a clock gate
------------------------------

.. list-table:: Flip-flops behind a clock gate
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Behind a gate
     - Share (%)
     - Flip-flop mW
     - Of which gated
   * - Skid buffer
     - 438
     - 0
     - 0.0
     - 2.842
     - 0.000
   * - Burst fitter
     - 2,016
     - 0
     - 0.0
     - 12.056
     - 0.000
   * - Lane control
     - 298
     - 0
     - 0.0
     - 1.568
     - 0.000
   * - Trip 1 lane
     - 1,008
     - 0
     - 0.0
     - 6.758
     - 0.000
   * - Trip 1 correlator
     - 819
     - 819
     - 100.0
     - 1.072
     - 1.072
   * - Trip 1 moments
     - 1,855
     - 1,855
     - 100.0
     - 0.111
     - 0.111
   * - Trip 2 lane
     - 1,008
     - 0
     - 0.0
     - 6.761
     - 0.000
   * - Trip 2 correlator
     - 819
     - 819
     - 100.0
     - 1.023
     - 1.023
   * - Trip 2 moments
     - 1,855
     - 1,855
     - 100.0
     - 0.109
     - 0.109
   * - Unfolder
     - 1,181
     - 1,181
     - 100.0
     - 0.082
     - 0.082
   * - Stream output
     - 2,221
     - 0
     - 0.0
     - 11.039
     - 0.000
   * - Registers
     - 317
     - 0
     - 0.0
     - 0.871
     - 0.000
   * - Reset synchronizers
     - 8
     - 0
     - 0.0
     - 0.033
     - 0.000
   * - Spares
     - 240
     - 0
     - 0.0
     - 1.263
     - 0.000
   * - Total
     - 14,083
     - 6,529
     - 46.4
     - 45.588
     - 2.397

Nearly half of the flip-flops sit behind one of the five gates, but they
draw 2.4 mW of the flip-flops' 45.6 mW. Of the SRAMs only the unfolder's is behind a gate.
The correlators' SRAMs take ``clk`` through a buffer of their own.

Register banks
--------------

A bank is a register name with its bit indices stripped. The clock column
counts rising edges at the ``CLK`` pins per cycle of ``clk`` (half the
transitions), and the ``Q`` column the transitions of ``Q`` per cycle and
bit. A bank changes in at least as many cycles as its busiest bit and in at
most as many as all its bits together, which bounds the last column.

.. list-table:: The 30 register banks of most power, per cycle of clk
   :header-rows: 1

   * - Bank
     - Bits
     - mW
     - Clock pins, mW
     - Clock edges per cycle
     - Q changes per cycle and bit
     - Cycles with a change (%)
   * - ``u_stream.fifo``
     - 2048
     - 10.509
     - 10.506
     - 1.000
     - 0.0000
     - 0.01 to 7.6
   * - ``u_fit.burst``
     - 896
     - 6.030
     - 3.730
     - 1.000
     - 0.2613
     - 33.18 to 100.0
   * - ``u_skid.queue``
     - 180
     - 0.785
     - 0.736
     - 1.000
     - 0.0074
     - 1.39 to 100.0
   * - ``u_skid.ram_word``
     - 60
     - 0.668
     - 0.245
     - 1.000
     - 0.4559
     - 63.70 to 100.0
   * - ``u_trip[2].u_lane.mix_word``
     - 56
     - 0.538
     - 0.228
     - 1.000
     - 0.4880
     - 63.69 to 100.0
   * - ``u_trip[1].u_lane.mix_word``
     - 56
     - 0.531
     - 0.227
     - 1.000
     - 0.4880
     - 63.69 to 100.0
   * - ``u_skid.in_sample``
     - 56
     - 0.520
     - 0.231
     - 1.000
     - 0.5549
     - 66.63 to 100.0
   * - ``u_trip[2].u_lane.nco_word``
     - 56
     - 0.490
     - 0.228
     - 1.000
     - 0.4881
     - 63.70 to 100.0
   * - ``u_trip[1].u_lane.nco_word``
     - 56
     - 0.477
     - 0.228
     - 1.000
     - 0.4881
     - 63.70 to 100.0
   * - ``u_trip[1].u_lane.product_pulse``
     - 78
     - 0.415
     - 0.410
     - 1.000
     - 0.0001
     - 0.04 to 0.4
   * - ``u_trip[1].u_lane.mix_pulse``
     - 78
     - 0.412
     - 0.410
     - 1.000
     - 0.0001
     - 0.04 to 0.4
   * - ``u_trip[2].u_lane.product_pulse``
     - 78
     - 0.408
     - 0.408
     - 1.000
     - 0.0001
     - 0.04 to 0.5
   * - ``u_trip[2].u_lane.mix_pulse``
     - 78
     - 0.408
     - 0.408
     - 1.000
     - 0.0001
     - 0.04 to 0.5
   * - ``u_ctrl.next_range_delay``
     - 64
     - 0.344
     - 0.344
     - 1.000
     - 0.0000
     - 0.01 to 0.0
   * - ``u_ctrl.range_delay``
     - 64
     - 0.343
     - 0.343
     - 1.000
     - 0.0000
     - 0.01 to 0.0
   * - ``u_trip[1].u_lane.pulse``
     - 62
     - 0.329
     - 0.325
     - 1.000
     - 0.0001
     - 0.04 to 0.4
   * - ``u_trip[2].u_lane.pulse``
     - 62
     - 0.326
     - 0.324
     - 1.000
     - 0.0001
     - 0.04 to 0.5
   * - ``u_trip[1].u_lane.product_iv0``
     - 30
     - 0.261
     - 0.122
     - 1.000
     - 0.3063
     - 38.37 to 100.0
   * - ``u_skid.in_burst``
     - 28
     - 0.254
     - 0.116
     - 1.000
     - 0.5047
     - 55.60 to 100.0
   * - ``u_trip[2].u_lane.sum_ih``
     - 40
     - 0.247
     - 0.163
     - 1.000
     - 0.1516
     - 23.10 to 100.0
   * - ``u_trip[1].u_lane.sum_ih``
     - 40
     - 0.246
     - 0.163
     - 1.000
     - 0.1534
     - 23.63 to 100.0
   * - ``u_trip[2].u_lane.product_ih0``
     - 30
     - 0.246
     - 0.122
     - 1.000
     - 0.3085
     - 38.46 to 100.0
   * - ``u_trip[1].u_lane.product_qv0``
     - 30
     - 0.245
     - 0.122
     - 1.000
     - 0.3077
     - 38.64 to 100.0
   * - ``u_trip[2].u_lane.sum_iv``
     - 40
     - 0.241
     - 0.163
     - 1.000
     - 0.1525
     - 23.72 to 100.0
   * - ``u_trip[1].u_lane.sum_iv``
     - 40
     - 0.240
     - 0.163
     - 1.000
     - 0.1525
     - 23.35 to 100.0
   * - ``u_trip[1].u_lane.product_ih0``
     - 30
     - 0.238
     - 0.122
     - 1.000
     - 0.3096
     - 38.91 to 100.0
   * - ``u_trip[1].u_lane.sum_qh``
     - 40
     - 0.237
     - 0.163
     - 1.000
     - 0.1543
     - 23.38 to 100.0
   * - ``u_trip[2].u_lane.sum_qh``
     - 40
     - 0.237
     - 0.163
     - 1.000
     - 0.1523
     - 23.41 to 100.0
   * - ``u_trip[2].u_lane.product_iv0``
     - 30
     - 0.236
     - 0.123
     - 1.000
     - 0.3066
     - 38.83 to 100.0
   * - ``u_trip[2].u_lane.product_qv0``
     - 30
     - 0.235
     - 0.123
     - 1.000
     - 0.3057
     - 38.61 to 100.0

Every bank in the table is clocked in every cycle. The stream FIFO changes
in at most 7.6% of the cycles, and it was written 16 times in the workload
(the toggles of ``write_ptr[0]``), once per record. The lanes' pulse
registers and the lane control's range delays change in at most 0.5% of
the cycles. The burst capture register is enabled in 44.5% of the cycles
(the static probability of its hold multiplexers' select), so it is clocked
in 2.2 times as many cycles as it shifts.

SRAM accesses
-------------

The SRAM models have active-high enables (``MEN``, ``WEN``, ``REN``, per the
kit's SRAM data sheet, and the Liberty's clock energy is zero in a cycle
with every enable low). The cycles with an enable high were counted as its
static probability times the 9,485 cycles. In the skid SRAMs ``MEN`` and
``WEN`` of port A share a net, as do ``MEN`` and ``REN`` of port B, so the
write and read counts are exact. In the 512x64 SRAMs the wrapper drives
``REN`` with ``MEN`` and not ``WEN``, so the reads are the ``REN`` cycles
and the writes the ``MEN`` cycles that do not read. The power is the
instance's total from ``instances.tsv``.

.. list-table:: SRAM accesses over the workload
   :header-rows: 1

   * - Instance
     - Enabled cycles
     - Writes
     - Reads
     - Clock edges
     - mW
   * - ``u_skid.u_ram_lo.u_mem``
     - 7,216 on each port
     - 7,216 (port A)
     - 7,216 (port B)
     - 9,485
     - 4.530
   * - ``u_skid.u_ram_hi.u_mem``
     - 7,216 on each port
     - 7,216 (port A)
     - 7,216 (port B)
     - 9,485
     - 4.478
   * - ``u_trip[1].u_corr.u_prev``, ``u_acc_a``, ``u_acc_b``
     - 504 each
     - 248 each
     - 256 each
     - 9,485
     - 0.047, 0.046, 0.044
   * - ``u_trip[2].u_corr.u_prev``, ``u_acc_a``, ``u_acc_b``
     - 488 each
     - 240 each
     - 248 each
     - 9,485
     - 0.045, 0.043, 0.042
   * - ``u_unfold.u_vel[0].u_mem``
     - 24
     - 16
     - 8
     - 120
     - 0.004

The correlators read each gate once in step 1 and write it back in step 8
unless its token says that no write is due, which is what the accumulation
needs. The workload's input was 7,216 words (``rx_valid`` static probability 0.76078 of
9,485 cycles), and each skid SRAM was written 7,216 times and read 7,216
times. So every word passes through both skid SRAMs, written and read, hold
or no hold. ``rtl/rcp_skid.sv`` of the release says the same: the write
enable is ``accept`` (``in_valid`` and not full), the read is issued
whenever the read pointer trails the write pointer and the prefetch queue
has room, and the lanes take words only from the queue and the read
register, so no path passes the SRAMs. In the workload the buffer held 64
words or more in 92.8% of the cycles (static probability of
``occupancy[6]``, with a high water of 87), because the lanes wait at each
pulse until its burst is fitted (the bench reports a release latency of up
to 70 cycles) and the backlog does not drain between pulses. A word that
finds the buffer empty arrives in one of the other 7.2% of the cycles, at
most 681 of the 7,216 words, so a bypass for such words would save at most
9.4% of the skid SRAMs' 9.0 mW in this workload.

Estimates and what was not measured
-----------------------------------

Every figure is for the typical corner and the one workload of the bench.
The SRAM figures rest on the kit's typical SRAM Liberty and are estimates.
The clock-pin part depends on the state weights of the Liberty's clock
energy, as shown by the range above. The assignment of unnamed cells is a
rule, not a measurement: a repair buffer on a net shared by two units goes
to one of them or is split. The savings below are estimates from these
tables. No design change was made or simulated, no clock gate was added to
a netlist, and the cost of new gates in the clock tree was taken from the
five gates of the release (1.9 to 3.4 uW each). The slow and fast corners,
scan shift and an idle block were not analysed. The share of cycles in
which the burst fitter works was not measured.

Candidates for power recovery
-----------------------------

A flip-flop whose clock is gated off saves its clock-pin power and, where
the gate sits above its leaf buffers, its share of the leaf clock cells
(0.983 uW per pin). A gate that opens in a share *p* of the cycles saves
the fraction 1 - *p*.

.. list-table:: Candidates, typical corner, this workload
   :header-rows: 1

   * - Candidate
     - Saving (mW)
     - Estimate
   * - A clock gate per stream FIFO entry, open only in the cycle that
       writes it (2,048 flip-flops, 16 writes in 9,485 cycles)
     - 10.5 to 12.5
     - Clock-pin part of ``u_stream.fifo`` (10.51 mW), plus 2,048 leaf
       shares (2.01 mW) where the gates sit above the leaves, less 16 gates
       at about 2 uW. The hold multiplexers in front of the bits would go
       too, which is not counted.
   * - A clock gate on the burst capture register ``u_fit.burst`` (896
       flip-flops, enabled in 44.5% of the cycles)
     - 2.6
     - 0.555 x (3.73 mW clock pins + 896 leaf shares of 0.88 mW).
   * - Gates on the lanes' pulse registers (``product_pulse``,
       ``mix_pulse``, ``pulse`` of both trips) and the lane control's
       ``range_delay`` and ``next_range_delay`` (564 flip-flops, loaded
       once per pulse)
     - 3.5
     - 2.97 mW clock pins plus 564 leaf shares (0.55 mW). They change in at
       most 0.5% of the cycles.
   * - Gates on the other banks clocked every cycle that change in at most
       1% of the cycles, the reset synchronizers and spares left out (85
       banks, 667 flip-flops, among them ``u_regs.range_delay``,
       ``u_ctrl.freq``, ``u_skid.dropped_words`` and
       ``u_stream.dropped_records``)
     - 3.4
     - 2.77 mW clock pins plus 667 leaf shares (0.66 mW), before the gates'
       own power. Many of the banks are small, so fewer gates shared by a
       unit's configuration registers would be needed.
   * - The burst fitter's other registers, clocked only while it fits
       (1,120 flip-flops)
     - at most 5.3
     - Upper bound: each bank is clocked at least in the cycles in which it
       changes, so the saving is at most the sum over banks of (1 - lower
       bound of the change share) x (clock pins + leaf shares). The fitter's
       busy share was not measured.
   * - Spare flip-flops with their clock pins tied off in the base layout
       (235 unused of 240)
     - 1.5
     - 1.26 mW of the spare flip-flops, nearly all at the clock pins,
       plus 240 leaf shares (0.24 mW). A metal-only ECO that uses one would then have to
       connect its clock, which the release 1.2 ECO did not need.
   * - A bypass of the skid SRAMs for words that find the buffer empty
     - at most 0.85
     - 9.4% of 9.0 mW: at most 681 words arrive in the cycles with fewer
       than 64 words held. Not worth the change at this workload.

If every bank that is clocked in every cycle were clocked only in the
cycles in which it changes, the saving would be at most 35.7 mW by the same
bound, which caps what clock gating of the flip-flops can give. The first
three candidates together are about 17 to 19 mW, a fifth of the block's
power.
