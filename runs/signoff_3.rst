Whole sign-off with the commit register
=======================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit f556ce4,
into an empty build folder. It built synthesis to GDS with the ECO stage, then
ran ``signoff run signoff/sagato_rcp.toml --record`` beside every check of
the project's own. The RTL carries the commit register, the block set and
the clear on a changed gate layout (DR-13, DR-14), on the frozen outline of
2860 x 1910 um. The whole run took 93 minutes, most of them in ``rtl``
(5,544 s), and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 176 s
   PASS  crossings    4 of 4 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 502 s
   PASS  slack        39 of 39 items passed, 667 s
   PASS  gatesim      20 of 20 items passed, 1095 s
   PASS  mutants      2 of 2 items passed, 1216 s
   PASS  clocks       16 of 16 items passed, 1298 s
   PASS  power        4 of 4 items passed, 1488 s
   PASS  routing      6 of 6 items passed, 1617 s
   PASS  ir           2 of 2 items passed, 1998 s
   PASS  drc          3 of 3 items passed, 2483 s
   PASS  lvs          11 of 11 items passed, 2510 s
   PASS  rtl          7 of 7 items passed, 5544 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS sagato_rcp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first call, with ``--release --record``, built synthesis to GDS from the
empty folder in 5 minutes and then stopped at sign-off's refusal (``CI and
releases compare figures with the record; write it in a run of your own``).
The call above reused that build and ran the rest. The ECO stage found
nothing to fix (``eco: nothing to fix, so the routed database goes on
unchanged``), and the router's DRC count was 0 after routing.

Timing
------

Every slack is positive, so TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ``func``
     - slow, 1.08 V, 125 C
     - +0.375
     - +0.189
   * - ``func``
     - typical
     - +2.313
     - +0.115
   * - ``func``
     - fast, 1.32 V, -40 C
     - +2.883
     - +0.060
   * - ``scan_shift``
     - slow
     - +27.579
     - +0.189
   * - ``scan_shift``
     - typical
     - +29.574
     - +0.115
   * - ``scan_shift``
     - fast
     - +30.651
     - +0.060

The worst setup path runs from ``u_trip[2].u_corr.u_prev.u_mem/A_DOUT[1]``
to ``u_trip[2].u_corr.prev_word[1]``, the SRAM read that the plan expected
to bind. The worst hold path at the fast corner ends on a scan input
(``u_unfold.rec_data[33]/SCD``, from ``u_stream.fifo[32]``).

.. list-table:: Against the frozen RTL (``signoff_2.rst``)
   :header-rows: 1

   * - Figure
     - ``signoff_2``
     - ``signoff_3``
   * - Cells after synthesis
     - 126,140
     - 128,735
   * - Cell area, routed
     - 2.090 mm2
     - 2.128 mm2
   * - Setup WNS, slow, ``func``
     - +0.463 ns
     - +0.375 ns
   * - Hold WNS, fast
     - +0.066 ns
     - +0.060 ns
   * - Power, workload, typical
     - 86.6 mW
     - 88.6 mW
   * - Whole run
     - 151 min, with the kit's extra DRC rules
     - 93 min, without them

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power, workload run, typical corner
     - 88.6 mW (internal 65.7, switching 22.9, leakage 0.03; clock 19.3,
       SRAMs 9.3)
   * - Static IR drop from the 39 TopMetal1 pin shapes of each rail
     - VDD 0.086% (1.04 mV), VSS 0.090% (1.08 mV), limit 3%
   * - DRC (the kit's KLayout deck, 590 rules)
     - 0
   * - LVS
     - clean, 325,044 instances, 144,274 nets and 325 ports compared
   * - Routing
     - 0 of 144,272 signal nets open, 0 shorts, 0 rule violations
   * - Port registers about their mean clock arrival, slow
     - ``clk`` 73 ps, ``aclk`` 58 ps (limit 500 ps)
   * - Clock-pin slew, typical
     - 56 ps (limit 150 ps)
   * - Die area goal
     - 5,462,600 um2, at most 5,462,600
   * - Cells and wire
     - 2.128 mm2 of cells (66.4% of the core with the SRAMs), 6.09 m of
       signal wire

Checks of the project's own
---------------------------

All passed in the same ``make signoff``, each with its self-test failing its
bad input as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - 0 faults on the placed layout
   * - ``check-route``
     - router DRC 0 after routing and after the ECO stage, antennas 0, no
       negative slack
   * - ``equiv``
     - final netlist equivalent to the RTL, ``scan_en`` and ``test_mode`` at 0
   * - ``scan-sim``
     - 16 chains pass: 14 of 893, one of 892 on ``clk``, one of 449 on
       ``aclk``, 13,843 scan flip-flops
   * - ``four-state``
     - no control output unknown after reset, on the RTL and on the final
       netlist, 6,361 cycles
   * - ``check-topmetal2``
     - no TopMetal2 shape in the block
   * - ``check-clocks``
     - ``clk`` skew 217 ps slow, 105 ps fast over 13,394 registers; clock-pin
       slew 84 ps slow, 54 ps typical, 36 ps fast
   * - ``check-lane-paths``
     - lane advance setup +0.905 ns slow, +5.051 fast, hold +1.200 slow,
       +0.443 fast, over 1,794 lane registers; NCO words +2.207 / +5.551
       setup, +0.863 / +0.294 hold; phase loops +2.339 / +5.609 setup,
       +0.682 / +0.246 hold; no exception on any of them
   * - ``mutant-tests``
     - 15 checks pass

The lane advance is decided by 12 registers in the skid buffer and the
fitter, within 404 to 780 um in x and 442 to 990 um in y. Its sinks span 161
to 1,487 um in x and 404 to 1,671 um in y. Synthesis folded the decision into
the lane registers' enables, and the layout built a buffer tree behind each
copy: the main one reaches 1,800 cells through 384 buffers and inverters in
12 levels, and twelve more reach 41 to 221 cells each. The worst setup path
to each lane register passes 3 to 20 buffers and inverters and 8 to 33 logic
cells. ``runs/lane_paths_1.rst`` describes the check on the frozen layout.

Not covered
-----------

Sign-off's notes name what these checks left out:

- ``drc`` ran the kit's main rules without its extra rules, which
  ``[decks] extra_rules = false`` leaves out, as a release of over 10,000
  cells does. They passed on the frozen layout (``signoff_2.rst``) and were
  not run on this one. ``drc`` did not check density, and the block carries
  no metal fill. ``drc`` and ``lvs`` take the two SRAMs as black boxes.
- ``rtl`` compared with ``scan_en`` and ``test_mode`` at 0. 1,379 of 44,830
  compare points (stream FIFO registers) rest on 20,000 random cycles, not
  on a proof. ``equiv`` proved the final netlist equal to the synthesized
  one, and ``make equiv`` proved it equal to the RTL.
- ``power`` takes activity from a run without cell delays, so glitch power is
  left out. ``ir`` is static, with ideal supplies at the pins.
- ``crossings`` did not search ``scan_shift``. ``make scan-sim`` flushes the
  chains instead.
- The mutant check left the same six survivors as on the frozen RTL.
  ``make mutant-tests`` answers each (``tests/README.rst``, "Mutant
  survivors"); two of them rest on reading the code.
