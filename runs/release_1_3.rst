Release 1.3
===========

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 8c52c8d
into an empty build folder. It synthesized the release 1.3 RTL, built the
layout from synthesis to GDS and ran ``signoff run signoff/sagato_rcp.toml
--release`` beside every check of the project's own, in 75 min 50 s; make
ended with exit status 0. The final DEF has sha256 575a61c6...,
the file of the record run (``signoff_6.rst``), so the layout is the one
recorded there. A full-deck DRC run, the rehearsal's sign-off and ``make
views`` went beside it for part of its time.

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 339 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  slack        39 of 39 items passed, 548 s
   PASS  gatesim      24 of 24 items passed, 865 s
   PASS  mutants      2 of 2 items passed, 1041 s
   PASS  power        4 of 4 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 1428 s
   PASS  routing      6 of 6 items passed, 1702 s
   PASS  lvs          11 of 11 items passed, 1951 s
   PASS  drc          3 of 3 items passed, 1966 s
   PASS  rtl          7 of 7 items passed, 4260 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=1.2642e+05 cell_area_um2=2.2168e+06 wire_length_um=6.1809e+06 power_mw=70.004 period_ns=8 setup_slack_ns=0.36618 hold_slack_ns=0.050646 ...
   SIGNOFF PASS sagato_rcp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals passed, ``power_mw`` at 70.004 against at most 82. The record check
found every figure equal to ``runs/signoff.csv``, written by the record run
of ``signoff_6.rst`` on the same layout. ``equiv`` proved the final netlist
equal to the synthesis of the release 1.3 RTL (13,849 register next states,
132 outputs, 2,604 SRAM inputs, with ``scan_en`` and ``test_mode`` at 0).
``rtl`` rests 1,354 of 44,794 compare points on 20,000 random cycles, as its
note says, among them the record FIFO's words behind their gates. The mutant
check caught 26 of 30 and 17 of 20; coverage was 99.88% of lines and 99.17%
of branches. ``frozen`` has nothing to judge, since release 1.3 is a new
layout. ``signoff/pending`` holds no row with a colon. The GDS has sha256
131150a2f7941cdf..., and differs from the copy that the full-deck run of
``full_deck_4.rst`` read only in its header's date.

Slack by mode and corner, in ns (sign-off):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - ``func``
     - +0.366 / +2.396 / +2.912
     - +0.201 / +0.128 / +0.051
   * - ``scan_shift``
     - +27.408 / +29.452 / +30.597
     - +0.201 / +0.128 / +0.051

Power 70.0 mW against the goal of 82.0 mW; static drop 0.076% on VDD and
0.076% on VSS.

Own checks
----------

Every own check passed (make's exit status 0), each with its self-test
failing as it must on its bad input: floorplan, router logs, pins, spares
(and the spare self-test, which now also takes a spare flip-flop off its group
clock), the equivalence proof (first try, 354 s) and its self-test (the gate
in front of ``s_axil_awready`` found in 30 s), the scan shift simulation of
all 16 chains, the four-state runs on the RTL and the final netlist, the
TopMetal2 spacing check, the clock tree check in both modes and its
self-test, the lane path check and its self-test, the mutant unit tests (17
checks), the capture proof, and ``make prove-release`` (482 registers, 14
outputs and 177 SRAM inputs equal to release 1.2's) with its self-test, whose
four broken copies all failed.

The figures of these checks are in ``signoff/pending``. The lane paths kept
their margins without an exception: the advance +0.869 ns setup at the slow
corner and +0.486 ns hold at the fast one, the NCO words +2.227 and +0.335 ns.

Not run here: ``make views`` (``views_5.rst``), the kit's whole DRC deck
(``full_deck_4.rst``) and the rehearsal (``eco_rehearsal_2.rst``), which ran
on the same layout apart from this run.
