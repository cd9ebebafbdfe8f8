Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 9dda564
into an empty build folder. It built synthesis to GDS with the ECO stage and
ran ``signoff run signoff/sagato_rcp.toml --release`` beside every check of
the project's own, in 1 h 51 min, with the kit's full DRC deck running on one
core beside it. The final DEF has sha256 b07a623f..., the file of
``signoff_4.rst``, so the layout is the one recorded there.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 409 s
   PASS  slack        39 of 39 items passed, 526 s
   PASS  drc          3 of 3 items passed, 2599 s
   PASS  lvs          11 of 11 items passed, 2640 s
   PASS  rtl          7 of 7 items passed, 6472 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=2.1715e+06 wire_length_um=6.1186e+06 power_mw=91.104 period_ns=8 setup_slack_ns=0.37842 hold_slack_ns=0.055559 ...
   SIGNOFF PASS sagato_rcp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every main figure within 2% of ``runs/signoff.csv``;
the figures equal those of ``signoff_4``. ``signoff/pending`` holds no open
item, only figures of the project's own checks under keys without a colon.

Own checks
----------

Every own check passed with its self-test but one: the equivalence proof
(``make equiv``) ended ``INCONCLUSIVE (exit 2): budget-exhausted``, with 4 of
its compare points undecided after its wall budget of 3,600 s, on four threads
while the sign-off run and the full-deck DRC shared the machine. The make
target therefore ended with exit 2. The same proof on the same build, run
again alone with eight threads, passed in 240 s (``EQUIVALENCE PASS``), as it
had in 4 minutes in the record run of ``signoff_4.rst``. Sign-off's own
``equiv`` passed in the release run.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result in the release run
   * - floorplan, router logs, unrouted nets
     - pass, with self-tests
   * - pins
     - pass, 323 pins equal ``flow/pins.tsv``; self-test fails a moved pin
   * - spares
     - pass, 120 groups, 156.6 um of 165 at the worst; self-test fails with
       ``g119`` removed and with a spare unfixed
   * - equivalence
     - inconclusive at its budget, then passed alone on the same build;
       self-test passed
   * - scan shift, four-state, TopMetal2, clock tree, lane paths, mutant tests
     - pass, with self-tests

From release 1.0
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release_1_0.rst``)
     - Release 1.1
   * - Cells after synthesis
     - 128,735
     - 128,726
   * - Spare cells
     - none
     - 1,920 in 120 groups, 32,877 um2
   * - Cell area, routed
     - 2.128 mm2
     - 2.172 mm2
   * - Utilization
     - 66.4%
     - 67.3%
   * - ``func`` setup WNS, slow / fast
     - +0.375 / +2.883 ns
     - +0.378 / +2.867 ns
   * - ``func`` hold WNS, slow / fast
     - +0.189 / +0.060 ns
     - +0.082 / +0.056 ns
   * - ``scan_shift`` setup WNS, slow / fast
     - +27.579 / +30.651 ns
     - +27.690 / +30.654 ns
   * - ``scan_shift`` hold WNS, slow / fast
     - +0.189 / +0.060 ns
     - +0.082 / +0.056 ns
   * - Power, workload, typical
     - 88.6 mW
     - 91.1 mW
   * - Static IR drop, VDD / VSS
     - 0.086% / 0.090%
     - 0.075% / 0.080%
   * - Signal pins
     - placed by the flow
     - those of release 1.0, from ``flow/pins.tsv``; LEF pins equal
       (``views_2.rst``)
   * - Timing models
     - ``func`` only, up to 0.40 ns optimistic
     - both modes, +0.0002 to -0.0201 ns (``views_2.rst``)

Second release run, alone
-------------------------

The same command from a fresh clean clone of 9dda564 into an empty build
folder, with nothing else on the machine and sign-off 1.6d, ended with make's
exit status 0 in 6,118 s (1 h 42 min). Every check of the project's own
passed with its self-test, the equivalence proof included (``EQUIVALENCE
PASS``, 188 s), and sign-off gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 569 s
   PASS  drc          3 of 3 items passed, 2257 s
   PASS  lvs          11 of 11 items passed, 2273 s
   PASS  rtl          7 of 7 items passed, 5815 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sagato_rcp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF again has sha256 b07a623f..., and the figures are the same
(``setup_slack_ns=0.37842 hold_slack_ns=0.055559 power_mw=91.104
cell_area_um2=2.1715e+06``).
