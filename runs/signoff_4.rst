Whole sign-off with fixed pins and spare cells
==============================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 14f5cca,
into an empty build folder. The RTL is that of release 1.0. The layout places
its 323 signal pins from ``flow/pins.tsv`` and carries 120 spare groups of 16
cells on the frozen outline of 2860 x 1910 um. The run built synthesis to GDS
in about 6 minutes and wrote ``runs/signoff.csv``. It took 2 h 6 min, because
the kit's full DRC deck ran beside it on the same machine (``full_deck_1.rst``);
``rtl`` alone took 7,254 s. The final DEF has sha256 b07a623f..., the same
file as the working layout on which the full deck ran, and ``strmcmp`` found
the two GDS files equal.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 197 s
   PASS  crossings    4 of 4 items passed, 472 s
   PASS  equiv        6 of 6 items passed, 615 s
   PASS  slack        39 of 39 items passed, 1694 s
   PASS  gatesim      20 of 20 items passed, 2292 s
   PASS  clocks       16 of 16 items passed, 2336 s
   PASS  mutants      2 of 2 items passed, 2493 s
   PASS  power        4 of 4 items passed, 2662 s
   PASS  routing      6 of 6 items passed, 2806 s
   PASS  ir           2 of 2 items passed, 3211 s
   PASS  drc          3 of 3 items passed, 3530 s
   PASS  lvs          11 of 11 items passed, 3546 s
   PASS  rtl          7 of 7 items passed, 7254 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS sagato_rcp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No sign-off item flagged the spares: structure, crossings, equiv, rtl and
gatesim passed without an entry for them, and the spare flip-flops count as
clock pins of the tree (14,094 clock pins, ``clocks``).

Own checks
----------

Three of the project's own checks failed in this run on faults of the checks,
not of the layout:

- ``mutant-tests`` and ``four-state`` stopped because they still read the SRAM
  models from ``signoff/sagato_rcp.toml``, which since f52ff3a only includes
  them (``KeyError: 'RM_IHPSG13_1P_512x64_c2_bm_bist'``). Fixed in da71cf2.
  Both then passed on the same layout (``MUTANT TESTS PASS: 15 checks``,
  ``FOUR STATE PASS`` on the RTL and the final netlist, and the four-state
  self-test).
- ``check-pins-selftest`` moved the supply pin VDD, which the signal pin
  comparison ignores, and so reported ``a moved pin passed``. Fixed in
  f7835e3; it now moves ``aclk`` and fails as it must.

All other own checks passed here: floorplan, router logs, pins, spares and
its self-test, equivalence and its self-test, scan shift and its self-test,
TopMetal2, clock tree and lane paths with their self-tests.

Figures
-------

.. list-table:: Against release 1.0 (``release_1_0.rst``)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - ``func`` setup WNS, slow / fast (ns)
     - +0.375 / +2.883
     - +0.378 / +2.867
   * - Hold WNS, slow / fast, both modes (ns)
     - +0.189 / +0.060
     - +0.082 / +0.056
   * - ``scan_shift`` setup WNS, slow / fast (ns)
     - +27.579 / +30.651
     - +27.690 / +30.654
   * - Cells after synthesis
     - 128,735
     - 128,726
   * - Cell area, routed (mm2)
     - 2.128
     - 2.172, of which spares 0.033
   * - Utilization
     - 66.4%
     - 67.3%
   * - Power, workload, typical (mW)
     - 88.6 (clock 19.3)
     - 91.1 (clock 20.5)
   * - Static IR drop, VDD / VSS
     - 0.086% / 0.090%
     - 0.075% / 0.080%
   * - Port registers about the mean, slow, ``clk`` / ``aclk`` (ps)
     - 73 / 58
     - 85 / 51
   * - Clock pin slew, typical (ps)
     - 56
     - 53
   * - DRC, main deck (590 rules) / LVS
     - 0 / clean
     - 0 / clean, 324,446 instances, 146,479 nets, 325 ports
   * - Wire length (m)
     - 6.09
     - 6.12

The spares add 1,920 cells and 32,877 um2. The 240 spare flip-flops hang on
leaves of the ``clk`` tree, which added 1.2 mW of clock power and raised the
``clk`` register skew of ``make check-clocks`` from 217 to 240 ps at the slow
corner. Setup at the slow corner moved by +3 ps. Hold at the fast corner fell
by 4 ps and still has 56 ps. The layout's utilization rose from 66.4% to
67.3%, above the 66% at which the outline was sized, on the same outline.

Not run
-------

The kit's extra DRC rules are off in this configuration and ran in a run of
their own (``full_deck_1.rst``). Density was not checked, and the block has no
metal fill.
