Power recovery of release 1.3
=============================

Release 1.2 drew 91.1 mW in sign-off's ``power`` check: the bench's workload
on the final netlist at the typical corner, 9,485 cycles of ``clk``
(``power_1_2.rst``). The breakdown there put 36.3 mW at the clock pins of
flip-flops and 20.5 mW in the clock tree. Of that, 10.5 mW went to the
2,048 flip-flops of the record FIFO, which were clocked every cycle and
written 16 times in the workload, and 3.7 mW to the burst capture register,
which shifts in 44% of the cycles. Release 1.3 gates those clocks and
leaves every register's value as it was, so that the function stays that of
release 1.2 register by register.

Each change was judged on a routed layout, because synthesis and the whole
layout take about five minutes and the power check needs the workload run on
the final netlist. No power was measured at placement. Each trial ran the
flow of its commit with ``THREADS=4`` into a folder of its own and then
``signoff run signoff/sagato_rcp.toml -D flow=FOLDER --only power``. The
trials differ in placement as well, so a difference of a few tenths of a
milliwatt between them is within the noise of the layout.

Changes
-------

.. list-table:: Trials, typical corner, workload run
   :header-rows: 1

   * - Trial
     - Commit
     - Change
     - Estimate (mW)
     - Power (mW)
     - Saved (mW)
   * - release 1.2
     - 8cf0855
     - none, sign-off of the release
     -
     - 91.106
     -
   * - A
     - 4a2ec1e
     - a clock gate on each of the 16 record FIFO entries, open in the
       cycle that writes it, and one on the burst capture register, open
       while it shifts
     - 13 to 15
     - 75.030
     - 16.08
   * - B
     - 1c23108
     - gates on the fitter's trigger set and result words, the lane
       control's block set, the skid buffer's status counters and the
       stream's drop counter (450 flip-flops)
     - 2.5
     - 71.797
     - 3.23
   * - C
     - 2dd3ed3
     - the 240 spare flip-flops behind their group's clock gate, with
       ``GATE`` tied low
     - 1.5
     - 70.573
     - 1.22

The estimates took the clock-pin power of an ungated flip-flop (4.66 uW)
and its share of the leaf buffers (0.98 uW) from ``power_1_2.rst``, times the
flip-flops gated and the share of cycles in which the gate stays shut. For the
burst capture that share is 56%. In trial A the flip-flops saved 12.5 mW,
close to the 11.9 mW estimated for their clock pins, and the clock tree 3.6
mW, more than the leaf share of about 2.5 mW, because a tree with 2,944 fewer
free sinks needs fewer buffers above the leaves as well.

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Kind
     - Release 1.2
     - Trial A
     - Trial B
     - Trial C
   * - Clock tree
     - 20.48
     - 16.86
     - 15.80
     - 15.57
   * - Sequential
     - 45.59
     - 33.09
     - 31.03
     - 29.74
   * - Combinational
     - 15.76
     - 15.82
     - 15.70
     - 15.99
   * - SRAM
     - 9.28
     - 9.27
     - 9.28
     - 9.28
   * - Total
     - 91.11
     - 75.03
     - 71.80
     - 70.57

.. list-table:: Power by unit (mW), release 1.2 and trial C (``scripts/power_breakdown.py``)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Trial C
   * - Skid buffer, with its two SRAMs
     - 12.44
     - 12.00
   * - Burst fitter
     - 14.61
     - 11.68
   * - Lane control
     - 1.57
     - 1.03
   * - Trip 1 lane
     - 12.64
     - 12.67
   * - Trip 1 correlator, with its three SRAMs
     - 1.61
     - 1.60
   * - Trip 1 moments
     - 0.12
     - 0.13
   * - Trip 2 lane
     - 12.67
     - 12.60
   * - Trip 2 correlator, with its three SRAMs
     - 1.54
     - 1.55
   * - Trip 2 moments
     - 0.12
     - 0.12
   * - Unfolder, with its SRAM
     - 0.09
     - 0.09
   * - Stream output
     - 11.05
     - 0.37
   * - Registers
     - 0.87
     - 0.90
   * - Reset synchronizers
     - 0.03
     - 0.03
   * - Spares
     - 1.26
     - 0.00
   * - Clock tree, clock gates included
     - 20.48
     - 15.79
   * - Total
     - 91.11
     - 70.57

In trial C the register clock pins draw 20.3 mW, against 36.3 mW in release
1.2, and the clock tree 15.8 mW. The sum over units differs from the
sign-off figure by less than 0.001 mW.

Cost
----

.. list-table:: The flow's own timing at the end of the layout (ns) and cell area
   :header-rows: 1

   * - Trial
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
     - Cells and SRAMs (mm2)
     - Clock gates
   * - A
     - +0.375
     - +0.094
     - +2.828
     - +0.057
     - 3.446
     - 22, 120 spare
   * - B
     - +0.456
     - +0.154
     - +2.853
     - +0.088
     - 3.458
     - 27, 120 spare
   * - C
     - +0.469
     - +0.152
     - +2.805
     - +0.089
     - 3.450
     - 27, 120 spare

Release 1.2 signed off at +0.378 ns setup (slow) and +0.056 ns hold (fast)
on 3.415 mm2 of cells and SRAMs (2.172 mm2 of cells). The trials' cells took
2.203, 2.215 and 2.207 mm2. No trial lost slack against it, and the area differs by about
1%, within the spread of one layout to the next. Every change was kept.

A gated register keeps its own enable in the RTL, and each gate's enable is
that enable or the OR of those of its registers, so the gate never shuts a
register that would have loaded. ``make prove-release`` proves the RTL equal
to release 1.2's with every gate taken as an enable. Every gate takes
``scan_en`` on its test input, and ``make scan-sim`` shifts all chains
through the gated registers. Sign-off times each gate's enable pin in both
modes. By the RTL, the new gates' enables come from registers of the skid
buffer, the fitter, the unfolder and the stream, and none from the
``lane_advance`` decision, so ``make check-lane-paths`` has no gate to add.

Candidates not taken
--------------------

.. list-table::
   :header-rows: 1

   * - Candidate
     - Estimate (mW)
     - Why not
   * - Gates on the lanes' pulse registers (``mix_pulse``,
       ``product_pulse``, ``pulse``) and the lane control's shadows and
       pulse descriptor
     - 3.8
     - Their enables come from ``lane_advance``, whose paths have +0.98 ns
       at the slow corner. A gate sits ahead of its branch, so its enable
       has less time than the registers' and would eat into that margin.
       Not tried.
   * - The fitter's pipeline registers, clocked only while it fits
     - at most 5.3
     - These registers have no enable, so a gate would change their value
       between fits and break the register-by-register equality with
       release 1.2. Not tried.
   * - A bypass of the skid SRAMs while the buffer is empty
     - at most 0.85
     - The buffer held 64 words or more in 92.8% of the workload's cycles.
       Not tried.
   * - Gate sizing recovery, and a clock tree with fewer levels
     - not estimated
     - The target was met with 11 mW to spare. Not tried.

Not measured
------------

Power was measured at the typical corner on the one workload of the bench.
The trials were not signed off. The release figures come from the sign-off
runs of the release, in ``README.rst``. The first CI run on trial C failed two
checks that no trial had run. Sign-off's mutants check caught 25 of 30 drawn
mutants, against a bar of 26, because the record FIFO had become an array
that Yosys read as a memory, which the mutant prover cannot model, so no
invisible mutant was replaced. The storage is now 16 words in the generate
loop. Its crossings check found ``rst_n`` reaching 2,221 ``clk`` registers,
because synthesis had built the reset synchronizer's test bypass with a
consensus term through which ``rst_n`` reached ``rst_sync_n`` while
``test_mode`` was low. The two bypasses are now kit muxes in
``rcp_reset_sync``.
