Lane advance and NCO word paths
===============================

The trip lanes advance on one enable, decided each cycle from the skid buffer
and the fitter, and load new NCO words at each release. Both must reach every
lane register in one cycle with no timing exception on them.
``scripts/check_lane_paths.tcl`` times these paths on the routed layout of
commit d3f7f62 (the flow's database of commit 5d12831, with no RTL, constraint
or flow change between the two), in the ``func`` mode at the slow and fast
corners. Wires are those extracted for the clock tree check
(``final_check.spef``, one nominal extraction for both corners) and the
constraints' 5% derates apply. A run takes 4 to 5 minutes on two threads
(235 to 282 s here, with other jobs on the machine) and 1.9 GB.

How the paths are found
-----------------------

After layout no net or register carries ``lane_advance``. Synthesis merged
the decision into the enable muxes of the lane registers and copied it, so the
check finds the deciding registers by query. They are the registers outside
the lanes that start paths into more than half of the lane registers. Twelve
qualify, which are exactly the registers that ``lane_advance`` reads in the
RTL:

.. list-table::
   :header-rows: 1

   * - Registers
     - Role in the decision
   * - ``u_skid.queue_count[1:0]``, ``u_skid.read_landed``
     - head entry ready
   * - ``u_skid.queue[0][56]``, ``u_skid.ram_word[56]``
     - head entry is a trigger
   * - ``u_skid.queue[0][59:58]``, ``u_skid.ram_word[59:58]``
     - head entry tag
   * - ``u_fit.staged_valid``, ``u_fit.staged_tag[1:0]``
     - staged words valid, and their tag

The checked groups are listed below. Each group runs from its start registers
to the lane registers whose data input they reach.

.. list-table::
   :header-rows: 1

   * - Group
     - Start registers
     - End registers
   * - ``advance``
     - the twelve deciding registers
     - 1,794 of the 2,016 lane registers (897 a lane). The other 222 are the
       gate outputs, loaded on ``done``.
   * - ``nco_words``
     - ``u_fit.staged_theta``, ``u_fit.staged_freq``, ``u_ctrl.freq``
     - ``phase_acc``, ``nco_phase0`` and ``nco_phase1`` of each lane (52 in
       lane 1, 41 in lane 2)
   * - ``phase_loop``
     - ``phase_acc`` of each lane
     - the same lane's ``phase_acc`` (32 a lane)
   * - ``phase_handover``
     - ``phase_acc`` of lane 1
     - the NCO registers of lane 2 (52)

Lane 2 takes its phase from lane 1, so neither ``nco_phase0`` nor
``phase_acc[0]`` of lane 2 depends on a fitter or control register.

Results
-------

Every group closes at both corners, and no exception or disabled arc touches
any of them. The SDC holds four exceptions, all on the reset ports.

.. code-block:: text

   slow advance: 1794 endpoints, worst setup +0.828 ns (u_skid.queue_count[1]$_DFF_PP0_ to u_trip[2].u_lane.phase_acc[31]$_DFFE_PP0P_), hold +1.387 ns (u_skid.queue[0][56]$_DFFE_PP0P_ to u_trip[1].u_lane.phase_acc[0]$_DFFE_PP0P_)
   fast nco_words: 93 endpoints, worst setup +5.526 ns (u_ctrl.freq[0]$_DFFE_PP0P_ to u_trip[2].u_lane.phase_acc[31]$_DFFE_PP0P_), hold +0.246 ns (u_fit.staged_theta[0]$_DFFE_PP0P_ to u_trip[1].u_lane.phase_acc[0]$_DFFE_PP0P_)
   4 path exceptions and disabled arcs in the SDC, 0 of them on these paths
   PASSED

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Group
     - End registers
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - ``advance``
     - 1,794
     - +0.828
     - +1.387
     - +4.994
     - +0.524
   * - ``nco_words``
     - 93
     - +2.122
     - +0.715
     - +5.526
     - +0.246
   * - ``phase_loop``
     - 64
     - +2.328
     - +0.692
     - +5.611
     - +0.250
   * - ``phase_handover``
     - 52
     - +2.286
     - +0.852
     - +5.594
     - +0.311

Every group's worst setup path ends on the top bit of lane 2's phase
accumulator, behind the 32-bit adder. For ``advance`` it starts at
``u_skid.queue_count[1]``, which selects the head entry. The lowest hold slack
is +0.246 ns at the fast corner, from ``u_fit.staged_theta[0]`` into lane 1's
phase. The whole block's worst setup slack in the same session was +0.49 ns,
on another path.

The enable as built
-------------------

The twelve deciding registers lie within 492 to 816 um in x and 518 to 990 um
in y. The 1,794 lane registers that they reach spread over 217 to 1,490 um
in x and 321 to 1,652 um in y, about 1.3 x 1.3 mm of the 2.86 x 1.91 mm die.
The advance also reaches 429 registers and macro pins outside the lanes.

The decision leaves the logic on copies made by synthesis, each followed by a
tree of buffers and inverters that the layout tool built. Trees that reach 32
cells or more:

.. list-table::
   :header-rows: 1

   * - Driver
     - Cells reached
     - Buffers and inverters
     - Levels
     - Sinks within (um)
   * - ``_168131_`` (``sg13g2_and2_2``)
     - 1,080
     - 251
     - 9
     - 139 to 1,398 in x, 544 to 1,659 in y
   * - ``_168001_`` (``sg13g2_o21ai_1``)
     - 697
     - 150
     - 15
     - 569 to 1,471 in x, 367 to 1,293 in y
   * - 13 smaller trees
     - 34 to 212 each
     - 10 to 50 each
     - 2 to 9
     - inside the box of the lane registers above

The first two reach most of the lane registers and are the main copies of
the advance. On the worst setup path to each end register there are 2 to 16
buffers and inverters and 4 to 32 logic cells.

Self-test
---------

The check must fail on a bad input. Both runs below failed with exit 1.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``set_multicycle_path 2 -setup -through`` the Q pin of
       ``u_fit.staged_valid``, read after the SDC
     - 5 faults: the exception on group ``advance``, and at both corners hold
       paths to all 1,794 end registers that carry it, with hold slack down
       to -7.333 ns
   * - a word register pattern that matches nothing
       (``u_fit.no_such_word*``)
     - 2 faults: the pattern, and group ``nco_words`` reaching no register of
       lane 2, because lane 2 takes its phase from lane 1 and only
       ``u_fit.staged_theta`` was left

A third run read five more lines after the SDC: ``set_false_path -hold``
through the root net of the largest enable tree (``_055622_``),
``set_disable_timing`` on the driver of another tree (``_185820_``),
``set_max_delay 5`` to the ``nco_phase1`` registers, ``set_case_analysis 1``
on a tree driver's output (``_194539_/X``), and a false path between
``aclk`` registers. It failed with 24 faults. The first three exceptions were
named on the groups that they touch. The disabled and constant arcs were
counted on each group (440 arcs and 175 constant pins on ``advance``). End
registers that had lost their setup or hold paths were counted too. The
``aclk`` false path was not flagged, because none of these paths is clocked
by ``aclk``.

Not covered
-----------

Both corners use the same nominal extraction without via resistance, while
sign-off scales the wires to the corner and adds via resistance. The
block's worst slack here (+0.49 ns) is within 0.03 ns of sign-off's +0.463 ns.
Case analysis is not read as an exception. It is caught only through the
constant pins and arcs that it leaves on these paths. The enable trees are
reported but not judged against a limit.
