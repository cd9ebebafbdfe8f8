Outline and floorplan of sagato_rcp_t1
======================================

The derivative had no outline, pins or floorplan of its own. Release 1.3's
north row of three 512x64 stores is 2,433 um long and does not fit a core of
about 2,290 um, so the floorplan was drawn again from the data flow, on an
outline taken from a routed trial layout, as release 1.0's was.

Every layout below was built by ``make LEVEL=sagato_rcp_t1 gds`` from the
netlist of commit 84f31f6 (80,434 cells, 9,566 registers, six SRAMs), with
``flow/levels/sagato_rcp_t1.tcl`` and the pin file changed as each row says,
on six threads (B and C on four and five). Figures are the flow's own: slack
from the ECO stage's extracted timing in both modes, hold buffers from the
repair steps of the clock tree and routing stages, wire length from the
detailed router, areas from the final DEF (cells without fill, SRAMs on the
site and row grid), the lane paths from ``scripts/check_lane_paths.tcl``
and the skew from ``make check-clocks``, both on the final DEF.

Trial outline
-------------

The trial used the plan's first floorplan (A below) on the plan's estimate
of 2370 x 1580 um. It routed with no router DRC and met timing in both modes:
setup +0.455 ns slow and +2.925 ns fast, hold +0.175 ns slow and +0.079 ns
fast. The cells took 1.451 mm2 after the clock tree, repair, hold buffers and
antenna diodes, the 93 spare groups (1,488 cells) 0.026 mm2 and the six SRAMs
0.802 mm2 of the row grid. At 66% the core is (1.476 + 0.802) / 0.66 = 3.452
mm2, and a 3:2 die with a 40 um margin, (1.5 H - 80) (H - 80) = 3.452 mm2,
has H = 1583.6 um. Rounded to 10 um the die is 2380 x 1580 um (3.760 mm2),
inside the limit of 3.90 mm2, with a core of 2299.7 x 1496.9 um (3.442 mm2).
The specification's section "Derivative sagato_rcp_t1" freezes it.

Floorplans tried
----------------

All four keep the skid pair against the west edge around the middle, pins
facing the channel where the samples enter, and the SRAMs' pins facing the
central band.

A (the plan's)
   Trip 1's previous-pulse store and accumulator bank A in a north row from
   x = 380 um, bank B and the velocity store in a south row that ends at the
   east edge, the south-west corner open for the south pins. Stream pins on
   the east edge just above the velocity store.
B
   As A, with the north row also ending at the east edge, so that the west
   third is open from top to bottom for the skid buffer and the fitter.
C
   As release 1.3: the velocity store against the east edge at the middle,
   beside the stream pins there, and bank B alone in the south row under
   bank A.
D
   As A, with the north row flush with the west edge, over the skid pair.

.. list-table:: Floorplans at 2380 x 1580 um
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - D
   * - setup WNS slow / fast (ns)
     - +0.324 / +2.960
     - +0.400 / +2.841
     - +0.336 / +2.851
     - +0.388 / +2.803
   * - hold WNS slow / fast (ns)
     - +0.184 / +0.094
     - +0.162 / +0.072
     - +0.124 / +0.064
     - +0.059 / +0.055
   * - gcell edges over capacity
     - 1
     - 20
     - 3
     - 1
   * - hold buffers (on SRAM input nets)
     - 1,186 (296)
     - 927 (296)
     - 925 (278)
     - 886 (280)
   * - wire length (m)
     - 4.055
     - 4.114
     - 4.323
     - 4.128
   * - cell area, routed (mm2)
     - 1.439
     - 1.453
     - 1.460
     - 1.451
   * - lane advance setup slow / hold fast (ns)
     - +1.087 / +0.428
     - +1.080 / +0.416
     - +1.125 / +0.442
     - +1.095 / +0.376
   * - lane sinks spread (um)
     - 1,089 x 1,047
     - 943 x 1,199
     - 967 x 937
     - 1,352 x 1,062
   * - advance tree, most levels
     - 14
     - 11
     - 11
     - 14
   * - ``clk`` skew slow (ps)
     - 172
     - 204
     - 235
     - 184

The SRAM hold padding is nearly the same in all four (278 to 296 SRAM input
nets driven by a hold buffer), because the stores' inputs have to wait for
the late SRAM clock wherever they stand. The differences lie elsewhere:

* C makes the correlator reach from bank A in the north row to bank B and
  the velocity store in the middle, and has the longest wires (+7%) and the
  largest skew. Its over-capacity edges lie at the south-west corner of the
  velocity store, where the lanes' and the unfolder's nets meet.
* B packs the fitter and the skid buffer's logic into the west third, whose
  nets then run through the 40 um margin beside the skid pair: 20 edges
  over capacity there, between y = 835 and 885 um.
* D lays the lane registers out over 1,352 um (against 1,089 in A), with
  the lowest hold margins.
* A has the shortest wires, the smallest cell area, the narrowest lane
  spread and the lowest skew. It pads 260 to 300 more hold buffers than B to D,
  none of them on an SRAM input; they stay within its 66% and cost no setup.

A is kept. Its one edge over capacity (Metal3 horizontal, 21 of 20 tracks,
at (389, 1260) um, among the lane's logic just south of the west end of the
north row) was answered by a round of padding in the routing stage
(``flow/route.tcl``): the 127 cells within 20 um of the edge get two sites of
padding, are legalised, and the nets are routed globally again. That left no
edge over capacity, after the global route nor after hold repair, and moved
the routed slack by under 5 ps (A2, commit f169c68: setup +0.322 / +2.904
ns, hold +0.181 / +0.087 ns, 4.056 m).

.. figure:: ../doc/figures/sagato_rcp_t1_floorplan_a.png

   A, placed (the floorplan kept)

.. figure:: ../doc/figures/sagato_rcp_t1_floorplan_b.png

   B, placed

.. figure:: ../doc/figures/sagato_rcp_t1_floorplan_c.png

   C, placed

.. figure:: ../doc/figures/sagato_rcp_t1_floorplan_d.png

   D, placed

Pins
----

The derivative keeps ``sagato_rcp``'s edges and pin order, in
``flow/levels/sagato_rcp_t1_pins.tsv``, written from ``flow/pins.tsv`` by
``scripts/write_pin_file.py --derive``. South pins keep their x, between
50.3 and 369.2 um. West pins move down by 164.64 um, so that they stand as
far from the skid channel's middle as on ``sagato_rcp``. East pins sit just
above the velocity store, from y = 300.2 um. The pins are fixed from release
1.4 on.

Not checked
-----------

The floorplans were compared on one layout each, with no seeds varied. Power
and IR drop were not compared between them. The lane spread in the table is
the extent of the lane registers that the advance reaches.
