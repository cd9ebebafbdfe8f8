Metal-only ECO rehearsal
========================

The rehearsal ran ``eco/rehearsal.eco`` through the metal-only ECO stage
(``flow/metal_eco.tcl``) on a copy of the release 1.1 layout, the layout of
``signoff_4.rst`` (final DEF sha256 b07a623f..., the same file that the
release run built), and signed off the result with ``signoff/rehearsal.toml``
on ``frozen``, ``equiv`` and the timing group, with an ``--out`` of its own.
The configuration includes the locked limits and the main configuration's
body, and adds ``[frozen]`` with the release layout's final DEF as start and
``keep = ["logic", "base_layers", "pins", "outline"]``.

The edit
--------

Net ``_046013_`` runs from ``_160871_/Y`` to one load, ``_160872_/B2``, and
both cells lie within 30 um of spare group ``g097``. It was picked by query
over the nets near a group: with more than 3 ns of setup slack, it had the
largest hold slack through its driver (3.085 ns setup, 1.223 ns hold, worst
over both modes and corners). The ECO file takes ``spare_g097_inv0`` and
``spare_g097_inv1``, cuts ``B2`` off the net and puts the two inverters in
series between the driver and that pin.

.. code-block:: text

   spares taken: spare_g097_inv0, spare_g097_inv1
   nets rerouted: 5
     net                                       pins    wire um
     _046013_                                     2       28.6
     eco_rehearsal_inverted                       2        2.2
     eco_rehearsal_restored                       2       19.1
     spare_g097_low2                              8        9.6
     spare_g097_low3                              6       15.4
   other nets whose wires changed: 0
   cells added 0, removed 0, resized 0, moved 0
   router DRC violations: 0, antenna violations: 0

The two tie nets lose the inverters' inputs and are routed again with the
rest. The stage took about 75 s on four threads, finish 20 s and the GDS 38 s.
A second run with the final script gave the same final DEF.

Slack
-----

.. list-table:: Sign-off slack in ns, release layout and rehearsal
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func`` slow
     - +0.378
     - +0.378
     - +0.082
     - +0.082
   * - ``func`` fast
     - +2.867
     - +2.867
     - +0.056
     - +0.056
   * - ``scan_shift`` slow
     - +27.690
     - +27.690
     - +0.082
     - +0.082
   * - ``scan_shift`` fast
     - +30.654
     - +30.654
     - +0.056
     - +0.056

"Before" is the sign-off run of the release layout on the same checks
(``build/signoff/precheck``, commit 14f5cca), "after" the rehearsal's. Through
the edited net the stage's own extraction gave setup 3.085 to 2.954 ns and hold
1.223 to 1.269 ns.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  slack        39 of 39 items passed, 585 s
   PASS  sdc          21 of 21 items passed, 1029 s
   figures: period_ns=8 setup_slack_ns=0.37842 hold_slack_ns=0.055559 timed_endpoints=79694 exceptions=8 excepted_endpoints=27722 max_delays_ns=64
   SIGNOFF PARTIAL sagato_rcp-rehearsal (not signed off): 10 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The frozen items logic, base_layers, pins and outline each gave 0 changes,
with cells_added, cells_removed, cells_resized and cells_moved 0 and
nets_rerouted 5. ``equiv`` proved the 13,844 registers and 2,604 SRAM inputs
of the rehearsal's netlist equal to the synthesized netlist, with ``scan_en``
and ``test_mode`` at 0, and all eight checks of the timing group passed. The
run took 1,033 s on four jobs.

``make metal-eco-selftest`` fed ``tests/cases/metal_eco/faults.eco`` to the
stage on the same layout, and it stopped with all 17 faults listed and wrote
nothing (26 s).

Spare check on the rehearsal layout
-----------------------------------

Later, at commit 76be3df, ``scripts/check_spares.py`` learnt the ECO file:
with ``--eco eco/rehearsal.eco`` the two spares that the file takes may be
connected, and the reach is reported without them. ``make rehearsal`` now runs
it on the rehearsal layout after the stage. The stage, built again from the
same layout, gave the same report (cells added, removed, resized and moved 0,
nets rerouted 5, router DRC 0), and the check gave:

.. code-block:: text

   2 spares taken by the ECO: spare_g097_inv0 spare_g097_inv1
   NOTE sg13g2_inv_1: largest distance 215.1 um at (126.3, 1525.2) exceeds spare_reach 165 um once the ECO has taken 2 spares
   check_spares: PASS, 120 groups, 1920 cells, 2 taken by the ECO, largest distance 215.1 um bound 165 before the ECO (sg13g2_inv_1), 1.54% of the standard-cell area

Without the ECO file the same layout fails, on the four pins of the two
spares (``spare_g097_inv0 output Y is on net eco_rehearsal_inverted`` first
among them), and an ECO file that takes a spare missing from the layout, or
holds an unparsed line, fails too. With both inverters of group g097 taken,
the rows' farthest point from an inverter lies 215.1 um from one, over the
plan's bound of 165 um, which binds the layout as built, so the check reports
it as a note. The sign-off part of ``make rehearsal`` was not run again.

Not run
-------

The rehearsal was not put through the whole sign-off: DRC, LVS, routing,
antenna, power, IR drop, gate simulation and ``rtl`` were not run on it, and
``lock`` was not run on its configuration. The router's own DRC and antenna
checks of the stage passed. The check that no cell moved has not been seen to
fail, because no ECO line can move a cell. The names in ``eco/rehearsal.eco``
belong to this layout and must be picked again on another one.
