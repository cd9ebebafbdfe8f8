Runs
====

One row for each run that decided something. Slack is at the slow corner in
the ``func`` mode, from the flow's own timing (``constraints/flow.sdc``)
unless the row names sign-off. Area is the standard-cell area without fill.
Each run has its record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - `synthesis_trips <synthesis_trips.rst>`_
     - aa77b11
     - synthesis, TRIPS = 1, 2, 3
     - -2.15 (ideal clock, fan-out wires)
     - -937
     -
     -
     -
     - 1.115, 1.720, 2.334
   * - `place_1 <place_1.rst>`_
     - 56b8bb5
     - placement, scan stitched
     - +0.161
     - 0
     - -0.666 (before the tree)
     -
     -
     - 1.979
   * - `cts_1 <cts_1.rst>`_
     - 56b8bb5 and after
     - clock tree, trial outline
     -
     -
     -
     -
     -
     -
   * - `route_1 <route_1.rst>`_
     - 00904ce
     - detailed route, trial outline
     - +0.404
     - 0
     - +0.098 (fast, extracted)
     -
     -
     -
   * - `flow_trial A <flow_trial.rst>`__
     - 00904ce
     - GDS, trial outline
     - +0.397 (sign-off)
     - 0
     - +0.086 (sign-off, fast)
     - 17 edges over derated capacity
     - 0
     -
   * - `signoff_1 <signoff_1.rst>`_
     - 00904ce
     - whole sign-off of run A
     - +0.397 (sign-off)
     - 0
     - +0.086
     -
     - 0
     - 2.090
   * - `flow_trial B <flow_trial.rst>`__
     - 0387380
     - GDS, trial outline
     - +0.282 (sign-off)
     - 0
     - +0.064 (sign-off, fast)
     - 19 edges (20 tracks)
     - 0
     - 2.097
   * - `outline_66 <outline_66.rst>`_
     - 5d12831
     - GDS, 2860 x 1910 um
     - +0.482
     - 0
     - +0.069 (fast, extracted)
     - 0
     - 0
     - 2.090
   * - `signoff_2 <signoff_2.rst>`_
     - 5d12831
     - whole sign-off, SIGNOFF PASS
     - +0.463 (sign-off)
     - 0
     - +0.066 (sign-off, fast)
     - 0
     - 0
     - 2.090
   * - `lane_paths_1 <lane_paths_1.rst>`_
     - d3f7f62
     - lane advance and NCO word paths, frozen layout
     - +0.828 (advance, slow)
     - 0
     - +0.246 (NCO words, fast)
     -
     -
     -
   * - `signoff_3 <signoff_3.rst>`_
     - f556ce4
     - make signoff from a clean clone, SIGNOFF PASS
     - +0.375 (sign-off)
     - 0
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - 2.128
   * - `views_1 <views_1.rst>`_
     - f556ce4
     - hand-off views of ``signoff_3``, read back
     - +0.375 (view SDC)
     - 0
     - +0.060 (view SDC, fast)
     -
     -
     -
   * - `release_1_0 <release_1_0.rst>`_
     - 926f6a3
     - make signoff --release from a clean clone, SIGNOFF PASS (twice; the second alone, every own check passing)
     - +0.375 (sign-off)
     - 0
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - 2.128
   * - `signoff_4 <signoff_4.rst>`_
     - 14f5cca
     - make signoff from a clean clone, fixed pins and 120 spare groups, SIGNOFF PASS
     - +0.378 (sign-off)
     - 0
     - +0.056 (sign-off, fast)
     - 0
     - 0
     - 2.172
   * - `views_2 <views_2.rst>`_
     - a2f65eb
     - hand-off views of ``signoff_4``, both modes, margins against the flat block
     - +0.378 (view SDC)
     - 0
     - +0.055 (view SDC, fast)
     -
     -
     -
   * - `views_3 <views_3.rst>`_
     - d045df4
     - the ``views_2`` models at 0, 20 and 100 fF on the outputs
     -
     -
     -
     -
     -
     -
   * - `eco_rehearsal_1 <eco_rehearsal_1.rst>`_
     - a125d82
     - metal-only ECO on the ``signoff_4`` layout, frozen, equiv and timing
     - +0.378 (sign-off)
     - 0
     - +0.056 (sign-off, fast)
     -
     - 0 (router)
     - 2.172
   * - `release_1_1 <release_1_1.rst>`_
     - 9dda564
     - make signoff --release from a clean clone, SIGNOFF PASS
     - +0.378 (sign-off)
     - 0
     - +0.056 (sign-off, fast)
     - 0
     - 0
     - 2.172
   * - `full_deck_1 <full_deck_1.rst>`_
     - 14f5cca layout
     - the kit's DRC deck with extra rules, no verdict when stopped
     -
     -
     -
     -
     - 0 in the main deck
     -
   * - `full_deck_2 <full_deck_2.rst>`_
     - 14f5cca layout
     - the kit's DRC deck with extra rules, PASS
     -
     -
     -
     -
     - 0 of 862 rules
     -
   * - `eco_1_2 <eco_1_2.rst>`_
     - 849100f
     - release 1.2 on release 1.1's spares: ECO stage, frozen PASS, equiv 104 bits undecided
     - +0.378 (sign-off)
     - 0
     - +0.056 (sign-off, fast)
     - 0
     - 0 (router)
     - 2.172
   * - `views_4 <views_4.rst>`_
     - 59c41bd
     - make views on the release 1.2 layout, LEF equal to the base's
     -
     -
     -
     -
     -
     -
   * - `full_deck_3 <full_deck_3.rst>`_
     - release 1.2 layout
     - the kit's DRC deck with extra rules, PASS
     -
     -
     -
     -
     - 0 of 862 rules
     -
   * - `signoff_5 <signoff_5.rst>`_
     - 53a7646
     - make signoff --record from a clean clone, release 1.2, SIGNOFF OPEN (equiv)
     - +0.378 (sign-off)
     - 0
     - +0.056 (sign-off, fast)
     - 0
     - 0
     - 2.172
   * - `equiv_1_2 <equiv_1_2.rst>`_
     - 874df98 to fc33cc2
     - sign-off's equiv on the release 1.2 layout; register block built apart in synthesis, equiv PASS
     -
     -
     -
     -
     -
     -
   * - `release_1_2 <release_1_2.rst>`_
     - 8cf0855
     - make signoff --release from a clean clone, release 1.2, SIGNOFF PASS
     - +0.378 (sign-off)
     - 0
     - +0.056 (sign-off, fast)
     - 0
     - 0
     - 2.172
   * - `power_1_2 <power_1_2.rst>`_
     - 8cf0855
     - power of release 1.2 by unit, kind, register bank and SRAM access
     -
     -
     -
     -
     -
     -
   * - `power_1_3 <power_1_3.rst>`__ A
     - 4a2ec1e
     - GDS, FIFO entry and burst capture gates, power 75.03 mW
     - +0.375
     - 0
     - +0.057 (fast)
     -
     - 0 (router)
     - 2.203
   * - `power_1_3 <power_1_3.rst>`__ B
     - 1c23108
     - GDS, gates on counters and shadows too, power 71.80 mW
     - +0.456
     - 0
     - +0.088 (fast)
     -
     - 0 (router)
     - 2.215
   * - `power_1_3 <power_1_3.rst>`__ C
     - 2dd3ed3
     - GDS, spare flip-flops behind their gates too, power 70.57 mW
     - +0.469
     - 0
     - +0.089 (fast)
     -
     - 0 (router)
     - 2.207
   * - `signoff_6 <signoff_6.rst>`_
     - abffbfb
     - make signoff --record from a clean clone, release 1.3, SIGNOFF PASS, power 70.0 mW
     - +0.366 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     - 7 edges over the derated capacity, each with free tracks
     - 0
     - 2.217
   * - `eco_rehearsal_2 <eco_rehearsal_2.rst>`_
     - 8c52c8d
     - spare flip-flop and its group's gate on the release 1.3 layout: frozen, equiv and timing PASS
     - +0.366 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     -
     - 0 (router)
     - 2.217
   * - `full_deck_4 <full_deck_4.rst>`_
     - release 1.3 layout
     - the kit's DRC deck with extra rules, PASS
     -
     -
     -
     -
     - 0 of 862 rules
     -
   * - `views_5 <views_5.rst>`_
     - 9e4278d
     - make views on the release 1.3 layout, models within +0.0002 / -0.0201 ns
     -
     -
     -
     -
     -
     -
   * - `release_1_3 <release_1_3.rst>`_
     - 8c52c8d
     - make signoff --release from a clean clone, release 1.3, SIGNOFF PASS, power 70.0 mW
     - +0.366 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     - 7 edges over the derated capacity, each with free tracks
     - 0
     - 2.217
   * - `metal_eco_timing <metal_eco_timing.rst>`_
     - 68ca629
     - metal-only ECO stage's own timing after the rehearsal's edit, cause and fix; stops on a miss
     - +0.361 (stage, equal to a new session)
     - 0
     - +0.064 (fast)
     -
     - 0 (router)
     -
   * - `clock_skew_1_3 <clock_skew_1_3.rst>`_
     - release 1.3 layout
     - cause of the clk skew of 283 ps: the record FIFO's wide gated branches
     -
     -
     -
     -
     -
     -
   * - `worst_paths_1_3 <worst_paths_1_3.rst>`_
     - release 1.3 layout
     - worst setup and hold path of each mode and corner (scripts/worst_paths.tcl)
     - +0.366 (sign-off's wires)
     - 0
     - +0.051 (fast)
     -
     -
     -
   * - `views_loads_1_3 <views_loads_1_3.rst>`_
     - c872797
     - make views-loads on the release 1.3 views, 0, 20 and 100 fF
     -
     -
     -
     -
     -
     -
   * - `congestion_1_3 <congestion_1_3.rst>`_
     - release 1.3 layout
     - where the 7 gcell edges over capacity lie, and whether they matter
     -
     -
     -
     - 7 edges, one window
     - 0
     -
   * - `floorplan_t1 <floorplan_t1.rst>`_
     - 84f31f6, f169c68
     - sagato_rcp_t1: trial outline, four floorplans to GDS, outline 2380 x 1580 um
     - +0.324 (A)
     - 0
     - +0.094 (A, fast)
     - 1, 0 after one round
     - 0 (router)
     - 1.439 (A)
   * - `signoff_7 <signoff_7.rst>`_
     - 70f1a21
     - sagato_rcp_t1 record run, SIGNOFF PASS, 51.9 mW
     - +0.291 (sign-off)
     - 0
     - +0.086 (sign-off, fast)
     - 0
     - 0
     - 1.464
   * - `views_6 <views_6.rst>`_
     - 09e24b2
     - sagato_rcp_t1 views and views-loads, models within +0.0035 / -0.0201 ns
     -
     -
     -
     -
     -
     -
   * - `eco_rehearsal_3 <eco_rehearsal_3.rst>`_
     - 09e24b2
     - sagato_rcp_t1 metal-only rehearsal, frozen, equiv and timing pass, five masks
     - +0.322 (stage)
     - 0
     - +0.087 (stage, fast)
     -
     - 0 (router)
     -
   * - `full_deck_5 <full_deck_5.rst>`_
     - sagato_rcp_t1 layout
     - the kit's DRC deck with extra rules, PASS
     -
     -
     -
     -
     - 0 of 862 rules
     -
   * - `release_1_4 <release_1_4.rst>`_
     - ad89976
     - make signoff --release from a clean clone, sagato_rcp_t1, SIGNOFF PASS, 51.9 mW; sagato_rcp SIGNOFF PASS on release 1.3's DEF, record 21 of 21
     - +0.291 (sign-off)
     - 0
     - +0.086 (sign-off, fast)
     - 0
     - 0
     - 1.464
   * - `ci_levels <ci_levels.rst>`_
     - 7120ca2
     - CI pieces of both levels timed alone; sagato_rcp_t1 fails the route check and one capacitance item, sagato_rcp passes
     - +0.450 (sagato_rcp_t1, flow)
     - 0
     - +0.106 (sagato_rcp_t1, flow, fast)
     - 142 (sagato_rcp_t1), 0 (sagato_rcp)
     - 0 (router)
     - 1.502 (sagato_rcp_t1)
   * - `release_1_5 <release_1_5.rst>`_
     - 2ee7edd
     - make signoff --release from clean clones, sagato_rcp SIGNOFF PASS, 72.3 mW; sagato_rcp_t1 SIGNOFF PASS, 54.3 mW
     - +0.378, +0.440 (sign-off)
     - 0
     - +0.060, +0.069 (sign-off, fast)
     - 1 then 0, 4 then 0
     - 0
     - 2.251, 1.489
   * - `ci_levels <ci_levels.rst>`_
     - 272114c
     - .ci/run on a clean clone, four tracks, both levels through detailed routing with early sign-off, PASS in 1,382 s
     - +0.378, +0.440 (sign-off)
     - 0
     - +0.060, +0.069 (sign-off, fast)
     - 1 then 0, 4 then 0
     - 0 (router)
     - 2.251, 1.489
   * - `views_7 <views_7.rst>`_
     - a2df360
     - make views on both release 1.5 layouts, 12 models within +0.0003 / -0.0201 ns; make rehearsal stops at the edit (gate names of the earlier netlists)
     -
     -
     -
     -
     -
     -
   * - `eco_rehearsal_4 <eco_rehearsal_4.rst>`_
     - d5bb608
     - metal-only ECO rehearsal on both release 1.5 layouts, frozen, equiv and timing pass
     - +0.409, +0.472 (ECO stage)
     - 0
     - +0.061, +0.081 (ECO stage, fast)
     -
     - 0 (router)
     -
   * - `power_1_5 <power_1_5.rst>`_
     - 2ee7edd
     - power by unit on both release 1.5 layouts: 72.32 and 54.27 mW, the reset mend's rise in the record stage, the committed set's banks and the clock tree
     -
     -
     -
     -
     -
     -
   * - `full_deck_6 <full_deck_6.rst>`_
     - 2ee7edd
     - the kit's DRC deck with extra rules on both release 1.5 layouts, PASS, 862 rules, 0 markers
     -
     -
     -
     -
     - 0
     -
