Release 1.2
===========

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 8cf0855
into an empty build folder, alone on the machine. It built the release 1.1
base from commit 9dda564 (final DEF sha256 b07a623f..., checked), synthesized
the release 1.2 RTL with the register block as a module of its own, applied
``eco/release_1_2.eco`` in the ECO stage, and ran ``signoff run
signoff/sagato_rcp.toml --release`` beside every check of the project's own,
in 69 min 41 s; make ended with exit status 0. The final DEF has sha256
00242532..., the file of ``eco_1_2.rst`` and ``signoff_5.rst``, so the layout
is the one recorded there.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 1006 s
   PASS  equiv        6 of 6 items passed, 584 s
   PASS  gatesim      24 of 24 items passed, 720 s
   PASS  slack        39 of 39 items passed, 554 s
   PASS  drc          3 of 3 items passed, 2442 s
   PASS  lvs          11 of 11 items passed, 2439 s
   PASS  rtl          7 of 7 items passed, 3829 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=1.2713e+05 cell_area_um2=2.1715e+06 wire_length_um=6.1218e+06 power_mw=91.106 period_ns=8 setup_slack_ns=0.37842 hold_slack_ns=0.055568 ...
   SIGNOFF PASS sagato_rcp: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` kept base_layers, pins, outline, ports and clock_tree with 0
changes each, and counted 0 cells added, removed, resized or moved and 47
nets rerouted. ``equiv`` proved the final netlist equal to the synthesis of
the release 1.2 RTL (compared with ``scan_en`` and ``test_mode`` at 0).
``rtl`` rests 1,314 of 44,383 compare points on 20,000 random cycles, as its
note says. The record check found every main figure within 2% of
``runs/signoff.csv``, written by the record run of ``signoff_5.rst`` (clean
clone of 53a7646, with the flat synthesis); the synthesis now has 127,128
cells by sign-off's count against 127,252 recorded. ``signoff/pending`` holds
no row with a colon.

Slack by mode and corner, in ns (sign-off):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - ``func``
     - +0.378 / +2.358 / +2.868
     - +0.082 / +0.108 / +0.056
   * - ``scan_shift``
     - +27.639 / +29.569 / +30.637
     - +0.082 / +0.108 / +0.056

Power 91.1 mW; static drop 0.075% on VDD and 0.080% on VSS.

Own checks
----------

Every own check passed, each with its self-test failing as it must on its bad
input: floorplan, router logs of the base and of the ECO stage, pins, spares
with the ECO file (and its failure without it), the spare self-test,
equivalence (EQUIVALENCE PASS, and its self-test), scan shift with the ECO
file and its self-test, four-state and its self-test, TopMetal2, masks (nine
changed, base layers unchanged, metal-only pass) and its self-test, clock
tree and lane paths with their self-tests, and the mutant tests. The lines
that print FAIL in the log are those of the self-tests.

Not in this run
---------------

The kit's extra DRC rules (``[decks] extra_rules = false``) ran on this
layout in ``full_deck_3.rst``. The views were written and compared in
``views_4.rst``. No second ``--record`` run was made after the synthesis
change; the record check of this run compared its figures with the record of
``signoff_5.rst``.
