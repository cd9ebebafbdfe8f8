Release 1.5
===========

Release 1.5 is commit 2ee7edd. It mends a hazard at the clock-domain
crossings when either reset is asserted alone near a clock edge (design
review DR-12), and lays out both levels again from synthesis. Each level
ran ``make signoff SIGNOFF_FLAGS=--release`` from its own clean clone of the
release commit into an empty build folder, one after the other.

Cause and fix
-------------

Each reset's synchronous half acts two edges after its port falls, three
when the first synchronizer stage resolves late, while the registers in
front of the crossing registers clear at once. In those edges the crossing
registers kept sampling signals that the asynchronous reset was changing.
On ``rst_n`` the record FIFO's binary write pointer, an entry and its clock
gate sampled the unfolder's cleared record, and the counters, the high-water
mark, the worst latency and the radial count sampled events and values of
asynchronously reset registers. On ``aresetn`` the committed set, the
``STATUS`` clear mask and the ``clk`` capture registers sampled a take that
fell with ``s_axil_awready`` and with the master's valids.

The RTL (commit 7120ca2) puts a register without asynchronous reset in front
of every wide crossing value and lets one register decide every take:

* records pass a stage behind the unfolder's record, which has no reset, and
  its valid, which has;
* the counters and the radial count count registered events, and the
  occupancy and the release latency pass two stages before the high-water
  mark and the worst latency;
* the committed set is two banks and a select that a ``COMMIT`` flips on the
  edge that takes it, so the set in use changes on the same edge as before;
* the ``STATUS`` clear mask, now with bit 6, is loaded when the port raises
  its ready, and the toggle alone decides the clear;
* the stream's read pointer decides on synchronously reset copies of the
  output valid and last.

The multicycle paths to ``commit_seen`` and ``clear6_seen`` went with those
registers: every path between ``aclk`` and ``clk`` is now register to
register and timed in one ``clk`` period. The ``COMMIT``, copy, ``STATUS``
clear and reset edges of the interface description are unchanged, and the
locked bench passes. ``DROPPED_WORDS``, ``REJECTED_TRIGGERS`` and
``RADIALS`` take an event one ``clk`` edge later, ``SKID_HIGH_WATER`` and
``RELEASE_LATENCY`` two, and records enter the FIFO one cycle later.

The reset tear run (``make reset-tear``, ``tests/README.rst``) asserts each
reset alone just before an edge at which a crossing register changes, with
every register whose input the assertion changes taking its old or its new
value bit by bit. It fails on release 1.4's RTL at both levels (26 and 29 of
80 trials: torn write pointers and records, mixed committed sets, a
``STATUS`` bit cleared by a torn mask, counters stepping by more than one, a
high-water mark the occupancy never held) and passes on release 1.5's (0 of
80 at each level).

``make prove-release`` now proves the RTL equal to release 1.4's, register by
register, outside the 38 entries of ``scripts/prove_release_changes.txt``:
429 registers (11,307 bits), 14 outputs and 177 SRAM inputs proved; 53
registers of release 1.4 and 60 of release 1.5 are left out.

Layouts
-------

``sagato_rcp`` keeps its flow. Its first global route finds one gcell edge
over the derated capacity and none after hold repair (release 1.3: seven).
The derivative's global placement at a target density of 0.56 filled the
channel between the skid buffer's two stores with about twice the logic of
release 1.4, and the first global route found 144 gcells over capacity, 156
after two rounds of padding. A soft placement blockage over the channel
moved the overflow to the west edge above it (97 gcells), and a lower
routability target made it worse (365). At a target density of 0.50, a
level setting, the first global route finds 4 and one round of padding
leaves none.

.. list-table:: Layouts of release 1.5
   :header-rows: 1

   * - Figure
     - ``sagato_rcp``
     - ``sagato_rcp_t1``
   * - Final DEF, sha256
     - ddefd390fb994531...
     - 5000104b8351ce2c...
   * - Cells after synthesis, registers
     - 127,906, 14,168 (release 1.3: 126,432, 13,848)
     - 81,134, 9,854 (release 1.4: 80,434, 9,566)
   * - Routed utilization
     - 68.9% (68.2%)
     - 66.3% (65.6%)
   * - Gcells over capacity, first global route / after repair
     - 1 / 0 (7 / 7)
     - 4 / 0 (1 / 0)
   * - ``func`` setup / hold WNS, sign-off
     - +0.378 / +0.060 ns (+0.366 / +0.051)
     - +0.440 / +0.069 ns (+0.291 / +0.086)
   * - Power in the workload, typical corner
     - 72.32 mW (70.00)
     - 54.27 mW (51.89)
   * - Wire length
     - 6.29 m (6.18)
     - 4.19 m (4.06)

The power rises by 2.3 and 2.4 mW. In ``sagato_rcp`` (``scripts/power_breakdown.py``
on the record run, as in ``power_1_3.rst``) the record stage's data register
draws 0.62 mW and the committed set's two banks 0.72 mW, since the clock
reaches their 394 flip-flops every cycle, and the clock tree draws 16.28 mW
against 15.33; register clock pins rise from 20.30 to 21.56 mW. The
derivative's breakdown, run after the release on its release run's folder,
puts its rise in the same places: the record stage 0.64 mW, the two banks
0.54 mW and the clock tree 12.79 mW against 11.57 (``power_1_5.rst``).

The record of each level (``runs/signoff.csv``) comes from ``signoff run
--record --only bench,size,placement,routing,power,slack,constrained,exceptions``
on these layouts (22 and 11 minutes), which renewed the 18 figures that those
checks give. The exceptions check no longer gives a multicycles figure, so
the two rows of that figure were taken out of the record.

sagato_rcp
----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 2ee7edd began
at 02:22:08 and ended after 62 min 49 s with make's exit status 0, with
layouts and checks of other work beside it for its first half. It built the
final DEF of the record run (sha256 ddefd390fb994531..., GDS
58a82be70ca92f5e...).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 16 s
   PASS  coverage     3 of 3 items passed, 21 s
   PASS  crossings    5 of 5 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  slack        39 of 39 items passed, 483 s
   PASS  gatesim      24 of 24 items passed, 869 s
   PASS  exceptions   3 of 3 items passed, 887 s
   PASS  clocks       16 of 16 items passed, 893 s
   PASS  mutants      2 of 2 items passed, 1003 s
   PASS  power        4 of 4 items passed, 1062 s
   PASS  ir           2 of 2 items passed, 1424 s
   PASS  routing      6 of 6 items passed, 1461 s
   PASS  lvs          11 of 11 items passed, 1793 s
   PASS  drc          3 of 3 items passed, 1801 s
   PASS  rtl          7 of 7 items passed, 3562 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sagato_rcp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup WNS is +0.378 ns (``func``, slow) and +28.247 ns (``scan_shift``,
slow), hold WNS +0.060 ns (fast, both modes), TNS 0 everywhere. The port
registers lie within 86 ps (``clk``) and 36 ps (``aclk``) of their mean
arrival, the static drop is 0.125% on VDD and 0.091% on VSS, coverage is
99.88% of lines and 99.19% of branches, and the mutants 26 of 30 and 17 of
20. Every own check of the level passed:

.. code-block:: text

   floorplan check: PASS (0 faults) on build/flow/4_place.def
   route check: PASS
   check_pins: PASS, 323 pins of build/flow/final.def equal flow/pins.tsv
   check_spares: PASS, 120 groups, 1920 cells, largest distance 156.6 um of 165 (sg13g2_slgcp_1), 1.48% of the standard-cell area
   EQUIVALENCE PASS
   SCAN SHIFT PASS
   FOUR STATE PASS                         (RTL and netlist)
   check_clock_tree: mode func passed; mode scan_shift passed
   check_lane_paths: passed
   MUTANT TESTS PASS: 31 checks
   RESET TEAR PASS: 80 trials of 9 kinds, 0 failed, 89 s
   RESET TEAR SELF-TEST PASS: the RTL of 09429b5 fails the records, committed set and STATUS checks; 80 trials of 9 kinds, 26 failed, 86 s
   prove-release PASS: 429 of 429 registers outside the list proved (11307 bits), 14 of 14 outputs, 177 of 177 SRAM inputs; ...
   prove-release self-test PASS: 7 of 7 bad inputs failed as they must, 171 s

The route check of the release commit skips the overflow count where
``signoff/pending`` lists the level's global route; the check that compares
the count with the listed figure came after it (commit 224e9e4) and passes on
the same logs (1 after global route, 0 after repair, 1 listed).

sagato_rcp_t1
-------------

``make signoff LEVEL=sagato_rcp_t1 SIGNOFF_FLAGS=--release`` from a second
clean clone of 2ee7edd began at 03:25:02, after ``sagato_rcp``'s run, and
ended after 35 min 0 s with make's exit status 0. It built the final DEF of
the record run (sha256 5000104b8351ce2c..., GDS f28cb50a4233f971...).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  crossings    5 of 5 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  electrical   19 of 19 items passed, 233 s
   PASS  slack        39 of 39 items passed, 250 s
   PASS  clocks       16 of 16 items passed, 456 s
   PASS  gatesim      24 of 24 items passed, 494 s
   PASS  power        4 of 4 items passed, 597 s
   PASS  routing      6 of 6 items passed, 685 s
   PASS  mutants      2 of 2 items passed, 753 s
   PASS  ir           2 of 2 items passed, 850 s
   PASS  lvs          11 of 11 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 1037 s
   PASS  rtl          7 of 7 items passed, 1660 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sagato_rcp_t1: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup WNS is +0.440 ns (``func``, slow) and +28.909 ns (``scan_shift``,
slow), hold WNS +0.069 ns (fast, both modes), TNS 0 everywhere. The port
registers lie within 54 ps (``clk``) and 39 ps (``aclk``) of their mean
arrival, the static drop is 0.077% on VDD and 0.073% on VSS, the power 54.27
mW (clock network 12.6 mW, SRAMs 9.3 mW), coverage 99.88% of lines and
98.51% of branches, and the mutants 30 of 30 and 15 of 20. Every goal of
``signoff/sagato_rcp_t1.limits.toml`` passed. Every own check of the level
passed:

.. code-block:: text

   route check: PASS
   check_pins: PASS, 323 pins of build/sagato_rcp_t1/flow/final.def equal flow/levels/sagato_rcp_t1_pins.tsv
   check_spares: PASS, 93 groups, 1488 cells, largest distance 151.0 um of 165 (sg13g2_slgcp_1), 1.74% of the standard-cell area
   EQUIVALENCE PASS
   SCAN SHIFT PASS
   MUTANT TESTS PASS: 31 checks
   RESET TEAR PASS: 80 trials of 9 kinds, 0 failed, 65 s
   RESET TEAR SELF-TEST PASS: the RTL of 09429b5 fails the records, committed set and STATUS checks; 80 trials of 9 kinds, 29 failed, 58 s
   routed utilization: PASS (66.3%, cells 1.489 mm2, macros 0.793 mm2, core 3.442 mm2)

Not run on either layout before the release: the kit's extra DRC rules
(``full_deck``), the hand-off views (``make views``, ``make views-loads``)
and the metal-only rehearsal (``make rehearsal``). All three ran on both
release 1.5 layouts after the release commit: ``full_deck_6.rst`` (0
markers), ``views_7.rst`` and ``eco_rehearsal_4.rst``.
