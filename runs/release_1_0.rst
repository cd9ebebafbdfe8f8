Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 926f6a3
into an empty build folder. It built synthesis to GDS with the ECO stage and
ran ``signoff run signoff/sagato_rcp.toml --release`` beside every check of
the project's own, in 96 minutes. The layout is that of ``signoff_3.rst``,
rebuilt from the same sources.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 607 s
   PASS  drc          3 of 3 items passed, 2945 s
   PASS  rtl          7 of 7 items passed, 5453 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles=9484 ... power_mw=88.622 period_ns=8 setup_slack_ns=0.37545 hold_slack_ns=0.059773
   SIGNOFF PASS sagato_rcp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every main figure within 2% of ``runs/signoff.csv``,
and the figures are those of ``signoff_3``. The release left out the kit's
extra DRC rules, as it does for a design of over 10,000 cells. The notes of
``signoff_3.rst`` ("Not covered") hold for this run too. The make target
ended with exit 0, so the floorplan, route log, equivalence, scan shift,
four-state, TopMetal2, clock tree, lane path and mutant checks passed with
their self-tests.
