Whole sign-off of release 1.2
=============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 53a7646,
into an empty build folder, alone on the machine. ``make base`` built the
release 1.1 layout from commit 9dda564 and found its final DEF (sha256
b07a623f...); synthesis of the release 1.2 RTL, the metal-only ECO, finish and
the GDS followed, and the final DEF has sha256 00242532..., the file of
``eco_1_2.rst``. The run took 69 minutes, make's exit status was 0, and it
wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 739 s
   PASS  frozen       5 of 5 items passed, 973 s
   PASS  power        4 of 4 items passed, 1298 s
   PASS  routing      6 of 6 items passed, 1522 s
   PASS  ir           2 of 2 items passed, 1742 s
   OPEN  equiv        5 of 6 items passed, 2433 s
   PASS  drc          3 of 3 items passed, 2469 s
   PASS  lvs          11 of 11 items passed, 2513 s
   PASS  rtl          7 of 7 items passed, 3808 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sagato_rcp (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

Every other check passed as well: lock, design, bench, coverage, size,
placement, structure, grid, antenna, macros, parasitics, electrical, slack,
corners, crossings, mutants, exceptions, constrained, clocks and sdc.
``frozen`` found 0 changes of base layers, pins, outline, ports and clock
tree, with 0 cells added, removed, resized or moved and 47 nets rerouted.
``gatesim`` ran the twelve bench runs, ``commit_edges`` and
``commit_resets`` among them, on the resynthesised and the final netlist.
``rtl`` proved 12,745 of 14,059 registers' next states equal to the RTL; 1,314
of 44,383 compare points rest on 20,000 random cycles. ``drc`` ran the main
deck (590 rules), and ``full_deck_3.rst`` the whole one.

``equiv`` proved the ports, all 132 outputs, the clocks and resets of every
register and the 2,604 macro inputs equal to the resynthesised release 1.2
RTL, and left the next states of 104 registers undecided: bits 6 to 31 of
``u_trip[1].u_corr.product[0]`` to ``[3]``. It is the row of
``signoff/pending`` whose reason starts with 'tool:' (``eco_1_2.rst``), and
so the verdict is SIGNOFF OPEN. ``make equiv`` proved the final netlist equal
to the release 1.2 RTL in this run (EQUIVALENCE PASS).
(Later: with the register block built apart in synthesis, ``equiv`` passes
on this layout; ``equiv_1_2.rst``.)

Every check of the project's own passed: floorplan, router logs of the base
and of the ECO, pins, spares with the ECO file (and its failure without it),
spare self-test, equivalence and its self-test, scan shift with the ECO file
and its self-test, four-state and its self-test, TopMetal2, masks and its
self-test, clock tree and lane paths with their self-tests, the mutant tests
and the proof of the multicycle paths.

An earlier record run of commit 1483cb0 was stopped by the kernel for lack of
memory, after 24 passing checks, when a views run, a CI run and the full DRC
deck ran beside it; nothing of it is used here.

Figures
-------

.. list-table:: Against release 1.1 (``release_1_1.rst``)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - ``func`` setup WNS, slow / typical / fast
     - +0.378 / +2.333 / +2.867 ns
     - +0.378 / +2.358 / +2.868 ns
   * - Hold WNS, slow / fast, both modes
     - +0.082 / +0.056 ns
     - +0.082 / +0.056 ns
   * - ``scan_shift`` setup WNS, slow / fast
     - +27.690 / +30.654 ns
     - +27.639 / +30.637 ns
   * - Power in the workload run, typical
     - 91.1 mW
     - 91.1 mW (clock 20.5, SRAMs 9.3, leakage 0.03)
   * - IR drop VDD / VSS
     - 0.075% / 0.080%
     - 0.075% / 0.080% (0.895 / 0.954 mV)
   * - Port registers about the mean arrival, slow
     - ``clk`` 85 ps, ``aclk`` 51 ps
     - ``clk`` 85 ps, ``aclk`` 51 ps
   * - Cells after synthesis (``synth_cells``)
     - 128,726
     - 127,252 (the resynthesis of the release 1.2 RTL; the layout keeps
       release 1.1's cells)
   * - Exceptions, excepted endpoints
     - 8, 27,722
     - 10, 27,738 (the two multicycle paths)
