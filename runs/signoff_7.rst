Record run of sagato_rcp_t1
===========================

``signoff run signoff/sagato_rcp_t1.toml -j 8 --record`` on the derivative's
layout of commit 70f1a21 (``make LEVEL=sagato_rcp_t1 gds``: floorplan A of
``runs/floorplan_t1.rst`` on the frozen outline of 2380 x 1580 um, one round
of padding in the routing stage, final DEF sha256 26e20870...). It is the
first whole sign-off of the level, and it wrote the level's rows of
``runs/signoff.csv``. It ran in 59 min 2 s, with ``make views`` beside it for
part of the time. The project's own checks of the level ran apart.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 20 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  crossings    5 of 5 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 306 s
   PASS  slack        39 of 39 items passed, 367 s
   PASS  clocks       16 of 16 items passed, 694 s
   PASS  gatesim      24 of 24 items passed, 714 s
   PASS  power        4 of 4 items passed, 960 s
   PASS  ir           2 of 2 items passed, 1257 s
   PASS  lvs          11 of 11 items passed, 1363 s
   PASS  mutants      2 of 2 items passed, 1407 s
   PASS  drc          3 of 3 items passed, 1545 s
   PASS  rtl          7 of 7 items passed, 3522 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=80428 die_area_um2=3.7604e+06 core_area_um2=3.4423e+06 cell_area_um2=1.4642e+06 wire_length_um=4.0559e+06 power_mw=51.892 period_ns=8 setup_slack_ns=0.2911 hold_slack_ns=0.086212 ...
   SIGNOFF PASS sagato_rcp_t1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every goal of the level's limits passed: 800 words per 1,000 cycles, no word
dropped, a release latency of 70 cycles against 104, 9,412 cycles against
50,000, and a die of 3,760,400 um2 against 3,900,000. The crossings check
matched both reset crossings below ``u_rcp.`` and the capture multicycle
took its pins below the same prefix.

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func``, slow
     - +0.291
     - +0.201
   * - ``func``, typical
     - +2.420
     - +0.137
   * - ``func``, fast
     - +2.957
     - +0.086
   * - ``scan_shift``, slow
     - +28.136
     - +0.201
   * - ``scan_shift``, typical
     - +29.949
     - +0.137
   * - ``scan_shift``, fast
     - +30.933
     - +0.086

The worst setup path at the slow corner runs from bank B's read data
(``u_rcp.u_trip[1].u_corr.u_acc_b.u_mem/A_DOUT[5]``) to its capture register
``acc_b_word[5]``; the worst hold at every corner ends at the velocity
store's data input ``A_DIN[26]``. Static IR drop at the typical corner with
the workload's power, ideal supplies at the 32 VDD and 33 VSS pin shapes:
0.089% (1.07 mV) on VDD and 0.076% (0.92 mV) on VSS. ``clk`` skew by
sign-off 182 ps; clock slew at the pins 64 ps at most.

Power is 51.89 mW (internal 38.64, switching 13.23, leakage 0.02), of which
the SRAMs take 9.27 mW and the clock network 11.39 mW. ``rtl`` proved 132 of
132 outputs, 9,022 of 9,820 registers' next states and every clock, reset and
SRAM input; 798 of 30,806 compare points rest on 20,000 random cycles, the
record FIFO's words behind their gates among them. Coverage reached 99.88% of
lines and 98.47% of branches. The mutant check caught 30 of 30 and 17 of 20;
the three survivors (103, 104 and 107, ``tests/README.rst``) cannot change a
port at one trip.

Not run in this record: the release bars (``--release``), and the project's
own checks, the views and the rehearsal, which ran apart. The layout was
built from a working tree whose constraints still held the capture
multicycle as a loop; commit 09e24b2 writes the same constraint in one-line
statements.
