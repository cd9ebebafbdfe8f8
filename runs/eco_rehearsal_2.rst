Metal-only ECO rehearsal on release 1.3
=======================================

``make rehearsal`` ran ``eco/rehearsal.eco`` through the metal-only ECO stage
(``flow/metal_eco.tcl``) on the release 1.3 layout, the layout of
``release_1_3.rst`` (final DEF sha256 575a61c6..., built at commit abffbfb and
equal to the release run's), and judged the result with
``signoff/rehearsal.toml`` on ``frozen``, ``equiv`` and the timing group. The
configuration includes the locked limits and the main configuration's body,
and adds ``[frozen]`` with the release layout's final DEF as start and
``keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]``.

The edit
--------

From release 1.3 the spare flip-flops are clocked through their group's clock
gate, whose ``GATE`` is tied low, so an edit that uses one has to open the
gate as well. The rehearsal copies a register into a spare flip-flop and moves
one of the register's loads to the copy, which keeps the function. The
register was picked by query over the ``clk`` registers within 30 um of a
group's flip-flop that drive two loads or more besides their scan successor:
``u_skid.queue[2][39]`` had the largest setup slack at its output, 6.74 ns.
The file takes ``spare_g059_flop0``, ``spare_g059_gate`` and
``spare_g059_inv0``, feeds the copy the register's data and reset nets, keeps
its scan pins on the group's tie, moves ``_207119_/B1`` to the copy and
ties the gate's ``GATE`` high through the inverter, whose input goes to the
group's tie.

.. code-block:: text

   spares taken: spare_g059_flop0, spare_g059_gate, spare_g059_inv0
   nets rerouted: 8
     net                                       pins    wire um
     _094596_                                     3       19.3
     eco_rehearsal_copy                           2       19.4
     eco_rehearsal_open                           2        5.1
     net13815                                     8      140.4
     spare_g059_low0                              7       35.4
     spare_g059_low1                              8       18.8
     spare_g059_low2                              9       24.4
     u_skid.queue\[2\]\[39\]                      3       44.0
   other nets whose wires changed: 0
   cells added 0, removed 0, resized 0, moved 0
   router DRC violations: 0, antenna violations: 0

The stage's report of the timing after the edits was wrong. In the session
that made the edits, ``func`` read -0.843 ns of setup and -2.076 ns of hold
at the slow corner (TNS -9.873 and -187.669 ns), where ``scan_shift`` read
the same as before. A new session on the written database, with the same
extraction and constraints, read +0.361 ns setup and +0.182 ns hold at the
slow corner and +0.064 ns hold at the fast one, equal to the finish stage's
figures and to the release layout's. The edit opened a clock gate, and
``constraints/func.sdc`` sets the port budgets from the mean clock arrival
at the registers when it is read. Which value the timer gave it in the
editing session was not found. The stage only warns on negative slack, and
the figures that count are sign-off's.

Masks
-----

.. code-block:: text

   layer                         gds   old only   new only
   Metal1.drawing                8/0          5          7
   Via1.drawing                 19/0          5          7
   Metal2.drawing               10/0         61         73
   Via2.drawing                 29/0         26         26
   Metal3.drawing               30/0         53         57
   Via3.drawing                 49/0          0          4
   Metal4.drawing               50/0          0          6
   masks changed: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   base layers: unchanged
   metal-only: pass

The edit needs seven masks, Metal1 to Metal4 and Via1 to Via3. Every spare
pin is reached on Metal1 through Via1, and the router rerouted each touched
net whole on Metal2 to Metal4. The release 1.2 change, with 43 rerouted nets,
also took Metal5 and Via4 (``eco_1_2.rst``).

``make check-spares`` with the ECO file passes and notes that, with the gate
of g059 taken, a clock gate now lies up to 247.5 um from the rows:

.. code-block:: text

   NOTE sg13g2_slgcp_1: largest distance 247.5 um at (703.8, 952.6) exceeds spare_reach 165 um once the ECO has taken 3 spares
   check_spares: PASS, 120 groups, 1920 cells, 3 taken by the ECO, largest distance 247.5 um bound 165 before the ECO (sg13g2_slgcp_1), 1.51% of the standard-cell area

Sign-off
--------

``signoff run signoff/rehearsal.toml -j 3 --only frozen,equiv,timing --out
build/signoff/rehearsal``, sign-off 1.6d, beside the release run and a
full-deck DRC run, in 22 min 55 s:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 259 s
   PASS  electrical   19 of 19 items passed, 570 s
   PASS  parasitics   3 of 3 items passed, 575 s
   PASS  slack        39 of 39 items passed, 581 s
   PASS  corners      12 of 12 items passed, 585 s
   PASS  equiv        6 of 6 items passed, 598 s
   PASS  exceptions   3 of 3 items passed, 1362 s
   PASS  clocks       16 of 16 items passed, 1362 s
   PASS  constrained  19 of 19 items passed, 1362 s
   PASS  sdc          21 of 21 items passed, 1363 s
   figures: period_ns=8 setup_slack_ns=0.36618 hold_slack_ns=0.050646 timed_endpoints=79772 exceptions=10 excepted_endpoints=27776 max_delays_ns=64 multicycles=3
   SIGNOFF PARTIAL sagato_rcp-rehearsal (not signed off): 10 passed; not run: lock, design, ...

The frozen items base_layers, pins, outline, ports and clock_tree each gave 0
changes, with cells_added, cells_removed, cells_resized and cells_moved 0 and
nets_rerouted 8. ``equiv`` proved all 14,047 register bits, 132 outputs and
2,604 SRAM inputs of the rehearsal's netlist equal to the synthesized
netlist, the copy among them, and the clocks and resets of 13,849 registers,
with ``scan_en`` and ``test_mode`` at 0. The timing group found the release
layout's slack, since the copy's paths have more margin than the worst ones.

.. list-table:: Sign-off slack in ns, release layout and rehearsal
   :header-rows: 1

   * - Mode, corner
     - Setup release
     - Setup rehearsal
     - Hold release
     - Hold rehearsal
   * - ``func`` slow
     - +0.366
     - +0.366
     - +0.201
     - +0.201
   * - ``func`` fast
     - +2.912
     - +2.912
     - +0.051
     - +0.051
   * - ``scan_shift`` slow
     - +27.408
     - +27.408
     - +0.201
     - +0.201
   * - ``scan_shift`` fast
     - +30.597
     - +30.597
     - +0.051
     - +0.051

"Release" is the record run of the same layout (``signoff_6.rst``).

Not run
-------

The rehearsal was not put through the whole sign-off: DRC, LVS, routing,
antenna, power, IR drop, gate simulation and ``rtl`` were not run on it. The
router's own DRC and antenna checks of the stage passed. The names in
``eco/rehearsal.eco`` belong to this layout and must be picked again on
another one.
