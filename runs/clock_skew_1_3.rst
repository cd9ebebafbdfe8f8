Clock skew of release 1.3
=========================

Release 1.3 put 22 more clock gates (``sg13g2_slgcp_1`` in
``rcp_clock_gate``) on the ``clk`` tree: one on each of the 16 record FIFO
entries, and one each on the burst capture register, the fitter's trigger set
and result words, the lane control's block set, the skid buffer's status
counters and the stream's drop counter. With them the ``clk`` skew of
``make check-clocks`` went from 240 to 283 ps at the slow corner and from 120
to 191 ps at the fast one.

.. list-table:: ``clk`` tree, ``make check-clocks``
   :header-rows: 1

   * - Figure
     - Release 1.2 (``release_1_2``)
     - Release 1.3 (``release_1_3``)
   * - Clock gates of the design
     - 5 (correlators, moment estimators, unfolder)
     - 27
   * - Registers counted
     - 13,634, the 240 spare flip-flops among them
     - 13,399; the spares sit behind shut gates
   * - Insertion, slow corner
     - 2.316 to 2.556 ns
     - 2.443 to 2.726 ns
   * - Skew, slow / typical / fast
     - 240 / 151 / 120 ps
     - 283 / 221 / 191 ps

The release 1.2 layout is not on disk, so release 1.2 is known only from
these figures. The analysis below is of the release 1.3 layout (commit
8c52c8d, final DEF sha256 575a61c6...), in an OpenROAD session on
``build/flow/final.def`` with ``build/flow/final_check.spef`` and
``constraints/func.sdc`` at the three corners. It walks the tree from the
``clk`` port as ``scripts/check_clock_tree.tcl`` does and takes each
register's arrival midway between the early and the late one. For each clock
pin it notes the nearest clock gate above it, its depth and its place. It
gives the figures of the check exactly: 13,399 registers at 2.443 to
2.726 ns (slow), 1.080 to 1.272 ns (fast) and 1.576 to 1.797 ns (typical).

Cause
-----

The latest registers are the record FIFO's. Of the 1,202 registers clocked
after 2.65 ns at the slow corner, 1,071 are FIFO entries and the other 131
belong to the unfolder. The latest of all is in entry 3, at 2.726 ns (fast:
1.272 ns). The earliest at the slow corner are registers of trip 1's
correlator that placement put in the lane band, about 1,000 um south of
their gate; at the fast and typical corners they are ungated fitter registers
in the north-west corner. Without the FIFO entries the skew would be 222 ps
slow and 152 ps fast. The 3,476 ungated ``clk`` registers alone span 137 ps
slow and 99 ps fast.

``flow/cts.tcl`` moves each gate to the centroid of the registers that it
clocks. That suits the small gates, whose registers lie within a few hundred
microns, but not the FIFO entries. Placement keeps bit *n* of all 16 entries
together, near its write data and read multiplexer (a median box of 121 by
79 um for one bit of the 16 entries), so each entry's 128 registers spread
over the whole FIFO (a median box of 665 by 958 um for one entry, 1,979 to
2,770 um in x and 331 to 1,389 um in y for all). All 16 centroids fall at about (2,350, 880) um, which is on
the velocity store (2,035 to 2,820 um in x, 859 to 1,050 um in y). The
legalizer put the 16 gates in the rows just south of the store (y 826 to
845 um), while 967 of the 2,048 FIFO registers lie north of it, past Metal1
to Metal4, which the store blocks.

The gated nets are built first, one tree for each gate, and the tap trees
after them, so that the second call balances each gate's delay and subtree
against the free registers. Each FIFO entry got a subtree of 6 to 8 levels
with 53 to 87 buffers for its 128 registers: 1,237 buffers for the 2,048 FIFO
registers, against 1,274 in the main ``clk`` tree for 13,650 sinks (the
clock tree stage's log). The second buffer below each entry gate sits 80 to
400 um west of it, at x 1,967 to 2,305 um, most of them near the store's west
end (x 2,035 um), where the subtrees pass to the registers north of it. The
path to entry 3's latest register runs from its gate at (2,401, 845) to
(2,091, 1,075) and back to (2,492, 641). To make up for such subtrees the
main tree reaches the FIFO gates early, 3 to 4 levels below the tap, at 1.38
to 1.54 ns, and the small gates 6 to 8 levels below it, at 1.76 to 2.04 ns.
The balance is struck on wires estimated before routing. On routed wires each FIFO subtree spreads by up to 156 ps (entry 4), the
latest register of 15 of the 16 entries is clocked after 2.63 ns, later than
any ungated register (2.597 ns), and the long southern branch of trip 1's
correlator tree ends early. The same FIFO branches crowd the corner of the
velocity store where global routing ran short of tracks
(``runs/congestion_1_3.rst``).

.. list-table:: Earliest and latest ``clk`` registers (arrival in ns, place in um)
   :header-rows: 1

   * - Register
     - Slow
     - Fast
     - Clock gate, its place
     - Register at
     - Levels (port to register, below the gate)
   * - ``u_trip[1].u_corr.token_index[7]``
     - 2.443
     - 1.110
     - ``u_trip[1].u_corr.u_clock_gate``, (1,538, 1,552)
     - (834, 580)
     - 17, 7
   * - ``u_trip[1].u_corr.token_unfold_na[1]``
     - 2.444
     - 1.107
     - ``u_trip[1].u_corr.u_clock_gate``, (1,538, 1,552)
     - (1,442, 595)
     - 17, 7
   * - ``u_fit.sample_even[4]``
     - 2.460
     - 1.080
     - none
     - (236, 1,590)
     - 17, none (11 below the tap)
   * - ``u_stream.g_entry[12].word[*]``, latest
     - 2.712
     - 1.235
     - ``u_stream.g_entry[12].u_clock_gate``, (2,335, 837)
     - 2,037 to 2,570 by 444 to 1,264
     - 18, 7
   * - ``u_stream.g_entry[7].word[*]``, latest
     - 2.717
     - 1.242
     - ``u_stream.g_entry[7].u_clock_gate``, (2,357, 830)
     - 2,045 to 2,699 by 414 to 1,325
     - 18, 7
   * - ``u_stream.g_entry[3].word[116]``
     - 2.726
     - 1.270
     - ``u_stream.g_entry[3].u_clock_gate``, (2,401, 845)
     - (2,492, 641)
     - 18, 7
   * - ``u_stream.g_entry[3].word[40]``
     - 2.723
     - 1.272
     - ``u_stream.g_entry[3].u_clock_gate``, (2,401, 845)
     - (2,289, 429)
     - 18, 7

The levels count every buffer and gate from the ``clk`` port, six trunk
buffers included.

.. list-table:: Levels and arrival by branch, slow corner
   :header-rows: 1

   * - Branch
     - Registers
     - Gate at (um)
     - Registers over (um)
     - Buffers from tap to gate
     - Levels below the gate
     - Arrival (ns)
   * - Ungated
     - 3,476
     -
     - 49 to 2,269 by 44 to 1,646
     -
     - 10 to 12 below the tap
     - 2.460 to 2.597
   * - Record FIFO, 16 entries
     - 2,048
     - 2,311 to 2,401 by 826 to 845
     - 1,979 to 2,770 by 331 to 1,389
     - 3 to 4
     - 6 to 8
     - 2.546 to 2.726
   * - Unfolder
     - 1,181
     - (1,991, 909)
     - 1,793 to 2,808 by 452 to 1,378
     - 4
     - 6
     - 2.553 to 2.665
   * - Trip 1 correlator
     - 819
     - (1,538, 1,552)
     - 432 to 2,811 by 539 to 1,661
     - 3
     - 7
     - 2.443 to 2.571
   * - Trip 2 correlator
     - 819
     - (1,542, 323)
     - 417 to 2,777 by 251 to 588
     - 4
     - 5
     - 2.552 to 2.603
   * - Trip 1 moment estimator
     - 1,855
     - (2,035, 1,370)
     - 1,358 to 2,812 by 535 to 1,646
     - 3
     - 6
     - 2.466 to 2.560
   * - Trip 2 moment estimator
     - 1,855
     - (2,058, 663)
     - 1,325 to 2,812 by 251 to 1,124
     - 3
     - 5
     - 2.494 to 2.590
   * - Burst capture
     - 896
     - (167, 1,601)
     - 49 to 422 by 1,155 to 1,865
     - 5
     - 4
     - 2.494 to 2.532
   * - Fitter result words
     - 208
     - (335, 641)
     - 49 to 499 by 524 to 750
     - 7
     - 3
     - 2.574 to 2.583
   * - Fitter trigger set
     - 36
     - (396, 486)
     - 318 to 664 by 429 to 932
     - 6
     - 4
     - 2.504 to 2.523
   * - Lane control block set
     - 101
     - (608, 399)
     - 472 to 688 by 263 to 516
     - 7
     - 3
     - 2.541 to 2.550
   * - Skid status counters
     - 73
     - (303, 244)
     - 217 to 383 by 127 to 369
     - 7
     - 3
     - 2.534 to 2.543
   * - Stream drop counter
     - 32
     - (293, 217)
     - 233 to 359 by 70 to 342
     - 8
     - 2
     - 2.582 to 2.593

The six other gates added in release 1.3 are not the cause. Five of them
clock registers within boxes of at most 450 by 500 um, through 2 to 4 levels,
and each of their branches spreads by 9 to 19 ps. The burst capture's 896
registers cover 373 by 710 um through 4 levels and spread by 38 ps. All six
land inside the span of the ungated registers. The wide branches, the FIFO
entries, the unfolder and trip 1's correlator, are the ones that spread and
that set both ends.

Lane advance tree
-----------------

The main buffer tree of ``lane_advance`` (driver ``remap26224``, 1,792
cells) has 388 buffers and inverters in 16 levels, against 392 in 13 levels
in release 1.2. It was built at the clock tree stage. After the tree the
setup repair of ``flow/cts.tcl`` rebuilt buffer trees across the block (3,773
buffers removed, 2,321 inserted, 762 logic cones rebuilt), and 332 of the 388
repeaters are its work. Its driver does not exist in the placed DEF
(``4_place.def``), and the inverter ``_163506_`` at the head of the deepest
branch drove 106 repeaters in 10 levels there and 387 in 15 after the tree.
Routing and the ECO stage left the tree unchanged.

The deepest branch is a chain of 16 buffers and inverters about 1,350 um
long, from (777, 953) south to (708, 510) and back north-west to (537, 718),
for sinks about 470 um from its head. It ends near lane 2's phase
accumulator, whose top bit (at (532, 735)) is the worst endpoint of the
advance. The new gates also move the clock of the advance: ``u_fit.staged_tag``
now sits behind the fitter's trigger gate, the twelve deciding registers are
clocked at 2.509 to 2.561 ns, and the worst endpoint at 2.516 ns, so the
clock takes about 40 ps from the worst advance path
(``u_skid.queue_count[1]`` to ``u_trip[2].u_lane.phase_acc[31]``). The
advance keeps +0.869 ns of setup slack at the slow corner (+0.981 ns in
release 1.2). No limit applies to the depth of the tree.

Recommendation
--------------

Placing a gate at the centroid of its registers is not enough when those
registers spread over most of a unit, and it puts the gate on a macro when
the centroid falls there. For ``sagato_rcp_t1``, whose record FIFO, unfolder
and velocity store keep their roles at the east end, the clock tree stage
should do the following before the gated trees are built.

* Split the registers of every gate into groups by location, so that no
  group spans more than about 400 um in x or y and none lies on both sides of
  an SRAM, and give each group a copy of the gate at its centroid, on rows
  clear of macros and their halos. The copies share ``CLK``, ``GATE`` and
  ``SCE`` (``scan_en``), so function, scan and the equivalence proof see the
  same gate. A branch of that size needs 3 or 4 levels below its gate, as the
  fitter's result words and trigger set have on release 1.3 (9 to 19 ps
  within each branch). For the record FIFO this gives about six copies of
  each entry's gate, two north of the velocity store and four south of it,
  some 96 gates of 8.16 by 3.78 um in all; for trip 1's correlator, copies in
  the north row and in the lane band.
* Build the gated trees with at most 4 levels below any gate, so that the
  main tree reaches every gate at about the same depth as its free leaves.
* Hold the ``clk`` skew of ``make check-clocks`` to the release 1.2 figure of
  240 ps at the slow corner in the derivative's pending list, and have the
  clock tree stage print the span and depth of each gated branch, so that a
  wide branch shows before routing.

A region that keeps each FIFO entry's 128 registers together would also
shorten the branches, but it works against the data flow of the read
multiplexer and was not considered further.

In the derivative
-----------------

``sagato_rcp_t1`` keeps the same gates and the same tree builder settings. Its
floorplan (``runs/floorplan_t1.rst``) puts the velocity store in the south row
at the east end, so that the record FIFO's 2,048 registers stand in open rows
above it (x 1,766 to 2,323 um, y 249 to 1,028 um) with no SRAM among them. The
16 gates land at their registers' centroid, at (2,040 to 2,108, 624 to 643)
um, with nothing to push them aside. The ``clk`` skew of ``make check-clocks``
on the derivative's layout is 175 ps at the slow corner and 95 ps at the fast
one, below release 1.2's 240 ps, so the gates were not split. The branches are
still wide (557 by 779 um for the FIFO), and splitting them stays the remedy
should a later floorplan put an SRAM among a gate's registers.

Not checked
-----------

The recommendation was not tried on a layout, so its effect on skew, power
and congestion is not measured. The comparison with release 1.2 rests on the
figures of its records, since its layout is not on disk. Wires here are the
nominal extraction of ``final_check.spef`` (no via resistance, one model for
all corners), as in ``make check-clocks``. The arrivals that the tree builder
estimated before routing were not compared register by register with these.
