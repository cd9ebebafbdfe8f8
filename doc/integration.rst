Sagato-RCP integration
======================

``sagato_rcp`` is placed on the chip as one hard block. It is a flat level on
IHP SG13G2 that holds nine SRAMs of the kit and runs on ``clk`` at 125 MHz and
``aclk`` at 62.5 MHz. Its signal pins lie on the west, east and south edges on
Metal2 and Metal3, its supply pins are upright TopMetal1 straps, and TopMetal2
above it belongs to the chip. Ports, registers and behaviour are given in the
interface description and the specification.

Layout figures come from the project's own checks on the release 1.5
layout, which was built again from synthesis on the outline, pins and supply
grid of release 1.1, and sign-off figures from its release run
(``runs/release_1_5.rst``), and the hand-off views from that layout
(``runs/views_7.rst``). Each figure names the check or run that made it and is
given once in this document.


Placement
---------

.. list-table:: Outline (final DEF of release 1.5)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - rectangle, 2860 x 1910 um (5.463 mm2), origin at its lower left corner
   * - Core rows and cells
     - (40.32, 41.58) to (2820.00, 1867.32) um
   * - Supply ring
     - Metal5 and TopMetal1, its outer edge at least 23.5 um inside the outline
   * - Signal layers
     - Metal1 to Metal5
   * - Supply layers
     - Metal1 rails, Metal5 and TopMetal1
   * - TopMetal2
     - no shapes of the block

Orientation
~~~~~~~~~~~

The pins were placed for R0, with the receiver on the west, the record stream
on the east, and the register port, trigger, clocks, resets and scan on the
south. R0, MX, MY and R180 are allowed. They keep the TopMetal1 straps upright,
so that the horizontal TopMetal2 of the chip crosses them. MY exchanges the
west and east pin edges, and MX turns the south pins to the north. The
rotations R90, R270, MXR90 and MYR90 are not allowed, because the straps would
then run along TopMetal2 instead of across it, and TopMetal1 is a vertical
layer in the technology LEF.

Signal pin centres lie on multiples of 0.48 um in x (south pins, Metal2) and of
0.42 um in y (west and east pins, Metal3), counted from the origin. These are
the pitches of the block tracks, which start at the origin. The outline is not
a whole number of these pitches (2860 um leaves 0.16 um, 1910 um leaves 0.26
um), so a mirrored block needs its own offset to keep its pins on chip tracks
of the same pitch.

.. list-table:: Lower left corner of the placed block, against chip tracks on Metal2 and Metal3
   :header-rows: 1

   * - Orientation
     - x modulo 0.48 um
     - y modulo 0.42 um
   * - R0
     - 0
     - 0
   * - MY
     - 0.32
     - 0
   * - MX
     - 0
     - 0.16
   * - R180
     - 0.32
     - 0.16

Surroundings
~~~~~~~~~~~~

The block needs no halo for its own sake. Its cells and its ring keep the
margins of the outline table, but its signal wires run out to the pins on the
outline. In front of the pin groups they also run along the edge, with wire
edges 0.74 um from it on Metal3 (south) and 0.86 um on Metal4 (west).
Elsewhere they keep at least 3.26 um from it, a Metal4 wire along the west
edge being the nearest (final DEF of release 1.5). Chip shapes outside the
outline keep the spacing rules of the kit to it on Metal1 to Metal5. In front
of each pin group the chip must leave free tracks on the layer of the pins,
Metal2 below the south pins and Metal3 beside the west and east pins, so that
each pin is reached straight. TopMetal1 within the outline belongs to the
block. Its abstract leaves the gaps between the straps open, so the chip must
keep its own routing off TopMetal1 over the block with a routing blockage. Fill
is the exception (Density and fill).


Signal pins
-----------

The signal pins are fixed. The floorplan places each of them from
``flow/pins.tsv``, which holds the pins of release 1.0 (commit 926f6a3), so a
change of the netlist or an ECO leaves every pin where it is. The final DEF of
release 1.5 equals that file, shape for shape (``make check-pins``), and so do
the abstract LEFs written from the layouts of releases 1.0, 1.1, 1.3 and 1.5
(``make views``, ``runs/views_2.rst``, ``runs/views_5.rst``,
``runs/views_7.rst``).

Each signal pin is a rectangle on the outline, 0.72 um deep. South pins are on
Metal2 and 0.20 um wide. West and east pins are on Metal3 and 0.20 um high.
Neighbouring pins are at least two tracks apart, 0.96 um on the south edge and
0.84 um on the others. Positions are pin centres along the edge, in um from the
origin, for R0. The north edge has no pins.

.. list-table:: Pins by edge and layer (``flow/pins.tsv``, final DEF of release 1.5)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``rx_sample``, ``rx_valid``, ``rx_burst``
     - west
     - Metal3
     - 85
     - y = 915.18 to 994.14
   * - ``afc_word``, ``afc_update``
     - west
     - Metal3
     - 25
     - y = 648.06 to 696.78
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - east
     - Metal3
     - 67
     - y = 783.30 to 838.74
   * - ``s_axil_*``
     - south
     - Metal2
     - 106
     - x = 50.40 to 369.12
   * - ``scan_in``
     - south
     - Metal2
     - 16
     - x = 54.24 to 68.64
   * - ``scan_out``
     - south
     - Metal2
     - 16
     - x = 252.96 to 271.20
   * - ``clk``
     - south
     - Metal2
     - 1
     - x = 108.96
   * - ``aclk``
     - south
     - Metal2
     - 1
     - x = 283.68
   * - ``trig_pulse``, ``trig_prf``
     - south
     - Metal2
     - 2
     - x = 250.08, 251.04
   * - ``test_mode``, ``scan_en``
     - south
     - Metal2
     - 2
     - x = 252.00, 272.16
   * - ``rst_n``, ``aresetn``
     - south
     - Metal2
     - 2
     - x = 302.88, 303.84

All 146 south pins lie within the span of the ``s_axil_*`` pins, in the opening
west of the south SRAM row, and their groups are interleaved. Together with VDD
and VSS the block has 325 ports.

Each input pin enters one cell, a buffer or a hold delay cell, except the
byte-offset bits ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``, which are
not read and connect to nothing. ``clk`` and ``aclk`` enter an
``sg13g2_buf_16`` and ``test_mode`` an ``sg13g2_buf_8``. Each output is driven
by an ``sg13g2_buf_1``, so a
long chip wire, such as the wire of the stream to the formatter across the die,
needs a chip buffer near the pin. Sign-off timed the
ports with an ``sg13g2_buf_4`` driving each input and 10 fF on each output.


Supplies
--------

VDD and VSS are pins on TopMetal1 only. Each net has 37 straps 2.2 um wide at a
pitch of 75.6 um, and the two upright sides of its ring, 5.0 um wide. The
straps of the two nets alternate every 37.8 um. Below them the straps feed the
Metal1 rails of the rows, the horizontal sides of the ring on Metal5, and
Metal5 straps across the SRAMs' Metal4 supply pins. None of these is a pin.

.. list-table:: Supply pins (final DEF of release 1.5)
   :header-rows: 1

   * - Net
     - Shapes
     - Width (um)
     - Centres in x (um)
     - Extent in y (um)
   * - VDD
     - 37 straps
     - 2.2
     - 91.72 + 75.6 n, n = 0 to 36 (last 2813.32)
     - 25.08 to 1883.82
   * - VDD
     - 2 ring sides
     - 5.0
     - 26.32 and 2834.00
     - 25.08 to 1883.82
   * - VSS
     - 37 straps
     - 2.2
     - 53.92 + 75.6 n, n = 0 to 36 (last 2775.52)
     - 25.08 to 1883.82
   * - VSS
     - 2 ring sides
     - 5.0
     - 33.32 and 2827.00
     - 32.08 to 1876.82

Joining the chip grid
~~~~~~~~~~~~~~~~~~~~~

The chip grid crosses the block with horizontal TopMetal2 straps of both nets
and drops TopVia2 onto each TopMetal1 shape of the same net where they cross. A
2.2 um strap takes one column of TopVia2 (a 0.9 um cut with 0.5 um of enclosure
on each side) and a ring side takes two. All 39 shapes of each net must be
joined, because sign-off took each of them as a supply. TopMetal2 over the
block carries only chip shapes, and the kit rule TM2.bR applies to them, straps
included. It asks for 5 um between TopMetal2 lines where one is wider than 5 um
and they run side by side for over 50 um.

IR drop
~~~~~~~

The specification's limit is a static drop of 3% of the supply on each rail.
The drop inside the block adds to the drop of the chip up to the block pins, so
the two together must stay within 3%. Sign-off held the block alone to the
whole 3%, so no smaller share was set for it. It measured the block with every
TopMetal1 pin shape held at the ideal supply over its full length, at the
typical corner, with the power of the workload run.

.. list-table:: Static IR drop (``runs/release_1_5.rst``)
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Power, workload run, typical corner, 1.2 V
     - 72.3 mW, of which the SRAMs 9.3 mW, the clock network 16.1 mW and
       leakage 0.03 mW
     -
   * - Drop in the block, ideal supplies at its 39 TopMetal1 shapes
     - 0.125% (1.50 mV)
     - 0.091% (1.09 mV)
   * - Left for the chip, from its supply to the block pins
     - 2.87%
     - 2.91%

The ideal supply along each strap is the main assumption of the block. At the
power above, VDD carries about 60 mA (72.3 mW at 1.2 V), or about 1.6 mA for
each of its 37 straps. A strap is 1858.7 um long and has 17.7 ohm at 0.021 ohm
per square. Fed at its two ends only, with its current spread evenly, a strap
would drop ``I * R / 8``, about 3.6 mV (0.30%), at its middle. TopMetal2
crossings every p um reduce this by the square of p over the strap length, to
about 0.05 mV at p = 200 um. These are averages, and the drop near a busy
region is higher.


Clocks
------

``aclk`` is ``clk`` divided by two outside the block, and the rising edges of
the two are aligned at the block ports. Both clocks are defined on their ports
in one time base, so every path between them is timed as synchronous and none
carries a false path. The timing of the block takes the two edges as aligned at
the ports, within the clock uncertainty of its constraints (240 ps for setup,
50 ps for hold). That uncertainty is the margin set aside for jitter and for
skew between the ``clk`` and ``aclk`` pins, so the chip brings the two pins'
rising edges together.

Each clock runs from its pin in the south-west opening as a trunk of buffers to
the die centre, where its tree is built. The ``aclk`` trunk is padded so that
its registers are clocked close to those of ``clk``. Both modes use the same
tree.

.. list-table:: Insertion delay in ns (``make check-clocks``, final layout of release 1.5)
   :header-rows: 1

   * - Registers
     - Slow, 1.08 V, 125 C
     - Typical, 1.20 V, 25 C
     - Fast, 1.32 V, -40 C
   * - All on ``clk`` (the spares sit behind shut gates)
     - 2.361 to 2.601, mean 2.467
     - 1.537 to 1.703, mean 1.608
     - 1.067 to 1.194, mean 1.119
   * - All on ``aclk``
     - 2.483 to 2.527, mean 2.496
     - 1.614 to 1.645, mean 1.623
     - 1.130 to 1.154, mean 1.138
   * - ``rx_*`` ports
     - 2.370 to 2.477
     - 1.562 to 1.631
     - 1.104 to 1.154
   * - ``trig_*`` ports
     - 2.406 to 2.436
     - 1.575 to 1.596
     - 1.104 to 1.115
   * - ``afc_*`` ports
     - 2.401 to 2.445
     - 1.585 to 1.608
     - 1.120 to 1.127
   * - ``m_axis_*`` ports
     - 2.496 to 2.527
     - 1.625 to 1.645
     - 1.140 to 1.154
   * - ``s_axil_*`` ports
     - 2.483 to 2.497
     - 1.614 to 1.627
     - 1.130 to 1.145
   * - ``scan_in``, ``scan_out`` ports
     - 2.418 to 2.524
     - 1.587 to 1.644
     - 1.110 to 1.149

Clock gates stand at the centre of the registers that they drive, and their
branches are built before the main tree, which balances them against the free
registers. The spread of ``clk`` arrivals is 240 ps at the slow corner, with
27 gated branches, and that of ``aclk`` 44 ps. The slew at register and SRAM
clock pins is at most 90 ps at the slow corner, and no pin of either tree is
over a slew limit.

The check extracts the wires once with the nominal rules of the kit and uses no
derates. Sign-off timing adds 5% derates and the corners' RC, so its arrivals
differ from these by a few percent.

Port budgets
~~~~~~~~~~~~

Each port budget counts from the mean clock arrival at the block registers
behind the ports, at each corner. The chip register at the other end of a port
path is taken as clocked at that same moment. A budget is the chip share of the
path. It holds the clock-to-output or setup time of the chip register, its
wire, and any clock skew between its register and the block port registers. The
block share is the period less the budget and the setup uncertainty, and it
already covers the spread of the block port registers about their mean, which
at the slow corner is 86 ps on ``clk`` and 36 ps on ``aclk``
(``runs/release_1_5.rst``).

.. list-table:: Budgets of the constraints, ``func`` mode
   :header-rows: 1

   * - Ports
     - Clock
     - Dir
     - Chip share, max (ns)
     - Min (ns)
     - Block share (ns)
   * - ``rx_valid``, ``rx_sample``, ``rx_burst``, ``trig_pulse``, ``trig_prf``
     - ``clk``
     - in
     - 3.2
     - 0
     - 4.56
   * - ``afc_word``, ``afc_update``
     - ``clk``
     - out
     - 3.2
     - 0
     - 4.56
   * - ``m_axis_tready``
     - ``aclk``
     - in
     - 4.0
     - 0
     - 11.76
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``aclk``
     - out
     - 4.0
     - 0
     - 11.76
   * - ``s_axil_*`` inputs
     - ``aclk``
     - in
     - 7.2
     - 0
     - 8.56
   * - ``s_axil_*`` outputs
     - ``aclk``
     - out
     - 7.2
     - 0
     - 8.56
   * - ``scan_in``
     - ``clk``
     - in
     - 4.0
     - 0
     - 3.76
   * - ``scan_out``
     - ``clk``
     - out
     - 4.0
     - 0
     - 3.76

A minimum of 0 means that data at an input pin changes no earlier than the
clock edge at the block port registers, and that an output changes no earlier
than that edge. The chip covers the hold time of its own registers. The same
budgets hold in ``scan_shift``, at the shift period (Scan). ``rst_n`` and
``aresetn`` are bounded at one period of their clock from the pin, ignoring
clock latency, with no hold check. ``scan_en`` and ``test_mode`` are constant
in each mode.


Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each
is asserted asynchronously at its pin and released through a two-stage
synchronizer in its own domain. Both clocks must run while a reset is held,
because the synchronous part of each reset and the FIFO pointers act on clock
edges. The two resets may be asserted alone or together. The table takes its
figures from the specification, Clocks and resets, and from the interface
description, Registers.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone
     - First access after release
   * - ``rst_n``
     - 8 ``clk`` cycles (64 ns)
     - The input is ignored and no new record enters the FIFO. All ``clk``
       state returns to its reset value, counters and status included. The FIFO
       is emptied of whole records, and a record whose first beat is on the
       stream is finished. The configuration registers and the committed set
       are kept.
     - A word on the ports at the third ``clk`` edge after ``rst_n`` rises
       is accepted, and words at the first two edges are lost.
   * - ``aresetn``
     - 8 ``aclk`` cycles (128 ns)
     - The AXI4-Lite port accepts nothing and ``m_axis_tvalid`` is low. The
       configuration registers and the committed set return to their defaults.
       The FIFO is emptied of whole records, and a record in progress on the
       stream is cut.
     - The first AXI4-Lite transfer is taken at the fourth ``aclk`` edge after
       ``aresetn`` rises.

In ``scan_shift`` the synchronizers are bypassed by ``test_mode``, so both
resets act directly on the flip-flops and are held high while shifting.


Scan
----

Every flip-flop of the design, 14,168 in all, is on one of 16 scan chains, each within one
clock domain. The chains were stitched by location after global placement, so
their order follows the layout and is given only by the netlist. No chain ends
on the first stage of a synchronizer.

.. list-table:: Chains (``make scan-sim``, final netlist of release 1.5)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
     - Ports
   * - 0 to 14
     - ``clk``
     - 906 in chains 0, 2, 5, 7, 10 and 12, 905 in the others
     - ``scan_in[14:0]``, ``scan_out[14:0]``
   * - 15
     - ``aclk``
     - 587
     - ``scan_in[15]``, ``scan_out[15]``

For shifting, ``scan_en`` and ``test_mode`` are 1, ``rst_n`` and ``aresetn``
are high, and ``clk`` and ``aclk`` run in phase at 40 ns (25 MHz). A full load
takes as many shifts as the longest chain has flip-flops. ``scan_en`` selects
the scan input of every flip-flop and opens every clock gate, the 27 of the
design and the 120 of the spare groups. In ``func``,
``scan_en`` and ``test_mode`` are 0. Sign-off timed ``scan_shift`` at all three
corners, with a setup WNS of +28.247 ns at the slow corner
(``runs/release_1_5.rst``). The scan shift check (``make scan-sim``) shifts a
pattern through all 16 chains of the final netlist of release 1.5 and finds it
whole at each ``scan_out``. The 240 spare flip-flops are on no
chain (Spare cells).

A capture cycle (``scan_en`` = 0, ``test_mode`` = 1) has no mode of its own in
the constraints and was not signed off. The block comes with no test patterns,
and its fault coverage was not measured.


Spare cells
-----------

The block carries 120 groups of spare cells for logic fixes in the metal
layers alone. Each group holds two ``sg13g2_sdfrbpq_1``, one
``sg13g2_slgcp_1``, ``sg13g2_mux2_1``, ``sg13g2_xnor2_1``,
``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_2``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1`` and two ``sg13g2_inv_1``, with four ``sg13g2_tielo`` that
hold every spare logic input low. Outputs are open. From release 1.3 the two
flip-flops are clocked through their group's clock gate, whose clock pin sits
on the nearest leaf of the ``clk`` tree, whose test input is on ``scan_en`` and
whose ``GATE`` is tied low, so the spares draw no clock power outside shift.
The flip-flops are held in reset. The 1,920 cells take 32,877 um2, 1.48% of the
standard-cell area, and every point of the rows lies within 165 um of a spare
of each kind, 156.6 um at the worst (``make check-spares``, release 1.5
layout). The specification, Spare cells, gives the plan. The
cells are named ``spare_gNNN_KIND`` and placed FIXED, the groups numbered from
south-west to north-east, and the netlist and DEF list their places.

A fix is written as an ECO file of ``take``, ``new_net``, ``cut`` and
``connect`` lines and run by ``make metal-eco ECO_FILE=FILE`` on the routed
layout. The stage connects existing cells only, frees the taken spares from
their ties, destroys and reroutes the touched nets alone, and fails if any
cell moved or changed. Its output goes through finish and the GDS like the
main flow, so the hand-off views can be written again from it. A fix that
takes a spare flip-flop also takes its group's gate and ties ``GATE`` high
through one of the group's spare inverters, fed from the group's tie, or
connects it to an enable of the fix. The flip-flop's clock then arrives one
gate delay after the leaf, which the ECO's sign-off times. On the patched
layout, ``python3 scripts/check_spares.py --eco FILE build/eco/final.def``
checks the spares left and reports how far the rows now lie from each kind.

A rehearsal on the release 1.5 layout copied the register
``u_skid.queue[2][39]`` into spare flip-flop ``spare_g058_flop0``, moved one
of its two loads to the copy, opened the group's gate through
``spare_g058_inv0`` and put the register's reset pin and the copy's behind the
group's buffer, since each reset net already drives the fanout limit of
eight (``make rehearsal``, ``eco/rehearsal.eco``, ``runs/eco_rehearsal_4.rst``).
No cell moved, ten nets were rerouted, and sign-off's frozen items (base
layers, pins, outline, ports, clock tree), equivalence and timing passed,
with the release layout's slack. The edit changed seven masks, Metal1 to
Metal4 and Via1 to Via3 (``make check-masks``). Every spare-cell
edit opens Metal1 and Via1, where the cells' pins are reached; the rest
follows the router, which reroutes each touched net whole. The release 1.3
rehearsal's eight nets stayed on Metal2 to Metal4 (``runs/eco_rehearsal_2.rst``),
while the release 1.2 change, with 43 rerouted nets, also took Metal5 and
Via4. The base layers and the supply layers (TopMetal1 and above) stay as
they are.


Revisions
---------

Release 1.2 is the layout of release 1.1 with a change in the metal and via
layers alone: ``STATUS`` bit 6 and the metal revision ``REV`` in ``ID`` bits
7:4 (``doc/interface.rst``). Software tells the parts apart by ``ID``, which
reads 0x52435002 on releases 1.0 and 1.1 and 0x52435012 on release 1.2 at
``TRIPS`` = 2, and must not rely on ``STATUS`` bit 6 where ``REV`` is 0.

.. list-table:: What changed from release 1.1
   :header-rows: 1

   * - Item
     - Release 1.2
   * - Base layers, cells and their places, outline, pins
     - unchanged (sign-off's ``frozen`` check, ``make check-masks``)
   * - Masks
     - nine: Metal1 to Metal5 and Via1 to Via4
   * - Abstract LEF (pins and obstructions)
     - the same file, byte for byte, written from each layout by the same
       script (``make views``)
   * - Timing models
     - written again; the register port gains checks against ``clk`` at the
       two spare flip-flops of the multicycle paths
   * - Netlist, SPEF, SDC
     - written again; the SDC carries the multicycle paths of
       ``constraints/register_capture.sdc``
   * - Clock tree
     - the same cells, places and sinks; the router moved wires of one
       ``clk`` leaf net

``runs/eco_1_2.rst`` lists the spare cells taken and the shapes changed on
each layer. The spare cells left keep the reach of the plan except near the
five groups that the change used, where a spare of some kinds now lies up to
299 um away.

Release 1.3 is a new layout of the release 1.2 function, built from
synthesis to GDS on the same floorplan, outline and pins, with clock gates that
cut the workload's power from 91.1 mW to 70.0 mW (``runs/power_1_3.rst``).
Everything seen at the ports and registers is that of release 1.2, ``ID``
included, so software cannot tell the two apart. A chip team tells them apart
by the hand-off files: the GDS, netlist, SPEF and timing models differ from
release 1.2's, and the netlist of release 1.3 holds 27 clock gates of the
design (``sg13g2_slgcp_1`` outside the ``spare_`` groups) where release 1.2
holds five. The release record gives the SHA-256 of its final DEF and GDS.

.. list-table:: What changed from release 1.2
   :header-rows: 1

   * - Item
     - Release 1.3
   * - Outline, signal pins, supply pins, floorplan
     - unchanged (``make check-pins``, the die goal)
   * - Cells, places, wires, every mask
     - new, from synthesis of the release 1.3 RTL
   * - Registers and their values at every clock
     - unchanged (``make prove-release``)
   * - Power in the workload, typical corner
     - 70.0 mW, against 91.1 mW
   * - Abstract LEF
     - the same pins, new obstructions (``make views``)
   * - Timing models, netlist, SPEF, SDC
     - written again (``make views``)

Release 1.5 mends a hazard at the clock-domain crossings when either reset is
asserted alone near a clock edge (design review DR-12, specification "Clocks
and resets"), at both levels. ``ID`` is unchanged. Software sees the same
registers and the same ``COMMIT``, copy, ``STATUS`` clear and reset edges; a
few status registers take their events later (interface description,
Registers).

.. list-table:: What changed from release 1.4
   :header-rows: 1

   * - Item
     - Release 1.5
   * - Outline, signal pins, supply pins, macro places
     - unchanged at both levels (``make check-pins``, the die goals);
       ``sagato_rcp_t1`` is placed at a target density of 0.50 instead of 0.56
   * - Cells, places, wires, every mask
     - new at both levels, from synthesis of the release 1.5 RTL
   * - Flip-flops on the scan chains
     - 14,168, against 13,848 (``sagato_rcp_t1``: 9,854, against 9,566)
   * - Longest scan chain
     - 906 flip-flops, against 894 (``sagato_rcp_t1``: 625, against 613)
   * - Registers
     - those of ``scripts/prove_release_changes.txt`` changed or added; every
       other register keeps release 1.4's next-state function (``make
       prove-release``)
   * - Status registers
     - ``DROPPED_WORDS``, ``REJECTED_TRIGGERS`` and ``RADIALS`` take an event
       one ``clk`` edge later, ``SKID_HIGH_WATER`` and ``RELEASE_LATENCY`` two
   * - Records
     - enter the FIFO one ``clk`` cycle later; while ``aresetn`` holds, the
       FIFO stays full until the synchronous reset acts
   * - Timing exceptions
     - the multicycle paths to the ``clk`` capture of ``COMMIT`` and
       ``STATUS`` writes are gone with those registers; every path between
       ``aclk`` and ``clk`` is timed in one ``clk`` period
   * - Power in the workload, typical corner
     - 72.3 mW against 70.0 (``sagato_rcp``), 54.3 mW against 51.9
       (``sagato_rcp_t1``)
   * - Abstract LEF, timing models, netlist, SPEF, SDC
     - to be written again from the release 1.5 layouts (``make views``)


Density and fill
----------------

The GDS holds no metal fill, and the rows are filled with filler cells of the
kit only. Sign-off DRC ran the main deck of the kit (590 rules) without the
density rules and without the extra rules of the kit, which the sign-off
configuration leaves out as a release of over 10,000 cells does
(``runs/release_1_5.rst``). Runs of the whole deck with its extra rules, 862
rules in all, on the release 1.1, 1.2 and 1.3 layouts are recorded in
``runs/full_deck_2.rst``, ``runs/full_deck_3.rst`` and ``runs/full_deck_4.rst``,
and on the release 1.5 layout in ``runs/full_deck_6.rst``: 0 markers in each.
Density was not checked in any of them, so density over the block is left to chip fill
on every layer. The density rules of the kit are global for every metal, and
also apply to each 800 x 800 um window for Activ and Metal1 to Metal5, of which
the block holds several. On TopMetal1 the straps, two in each strap pitch,
cover 5.8% of the block against the global minimum of 25% (TM1.c), so chip fill
on TopMetal1, over the block or elsewhere on the die, must make up the
difference.

Fill inside the outline adds capacitance that the block extraction did not see.
The smallest slacks of the block are +0.378 ns for setup at the slow corner in
``func`` and +0.060 ns for hold at the fast corner in both modes
(``runs/release_1_5.rst``), and the filled layout must be extracted and timed
against them.


SRAM views and corners
----------------------

The block uses the kit SRAMs ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (seven, 784.5
x 191.3 um) and ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (two, 702.8 x 137.0 um).
The kit gives Liberty for both at three corners: slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -55 C). It has no SRAM view at -40 C, so the
fast corner pairs cells at -40 C with SRAMs at -55 C.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Used by
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - synthesis, layout, sign-off, clock tree check
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - sign-off (timing, clock slew, power, IR drop), clock tree check
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - layout, sign-off, clock tree check

Timing at every corner rests on the SRAMs' own view for that corner. These
figures rest on a typical-only or abstract SRAM view and are estimates:

* Power, whose SRAM share comes from the typical view alone.
* IR drop, which places the current of each SRAM at its abstract pins and
  leaves out the drop inside it.
* DRC and LVS, which took the SRAM layouts as black boxes of the kit and did
  not check inside them.


Hand-off views
--------------

``make views`` builds the views into ``build/views``. The views described
here were built from the release 1.5 layout (``runs/views_7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Holds
     - Leaves out
   * - GDS
     - The routed block, with the cell and SRAM layouts of the kit merged in.
     - Metal fill and a seal ring. It has no TopMetal2 shapes, and its density
       was not checked.
   * - Abstract LEF
     - The outline, the TopMetal1 supply pins, the signal pins on their edges,
       and obstructions over Metal1 to Metal5 across the block.
     - Any obstruction on TopMetal1, so the gaps between the straps are open to
       a router (Surroundings). The Metal5 ring and straps appear only as
       obstruction.
   * - Liberty, ``func`` and ``scan_shift``, slow, typical and fast
     - The ports' timing in one mode at one corner each, written in its own
       session from an SDC without ``set_driving_cell``, and corrected against
       the flat block so that no check is more than 10 ps optimistic or 0.10
       ns pessimistic (Timing models).
     - The paths inside the block, and the alignment of ``clk`` and ``aclk`` at
       the pins, which the chip must hold (Clocks). Power, noise and crosstalk
       figures. A capture cycle (``scan_en`` = 0, ``test_mode`` = 1).
   * - Final netlist
     - The routed netlist, with scan, the clock tree, repair and hold buffers
       and filler cells. The SRAMs are macros of the kit.
     - Supply connections.
   * - SPEF
     - One for each extraction corner: maximum RC for slow, nominal for
       typical, minimum RC for fast. The extraction rules of the kit are
       nominal only, so maximum and minimum scale the capacitance by 1.12 and
       0.88 and keep the resistance, as sign-off does.
     - Coupling to chip wires and fill.
   * - SDC, ``func`` and ``scan_shift``
     - Clocks, case analysis, uncertainty, derates, the port budgets of the
       constraints, and the driver and load that sign-off assumed at the ports.
       It reads without the sign-off tool's helper file. Each port budget
       counts from the clock pin of one ``clk`` or ``aclk`` register, the one
       nearest the mean arrival of its clock's registers over the three
       corners, chosen by ``scripts/views_sdc.tcl``, so the SDC is read with
       the final netlist and its SPEF.
     - The constraints of the layout flow, in which ``scan_en`` and
       ``test_mode`` are left free.


Timing models
~~~~~~~~~~~~~

``make views`` writes a Liberty model of the ports for each mode (``func`` and
``scan_shift``) at the slow, typical and fast corners, such as
``sagato_rcp_scan_shift_fast.lib``. Each is written in its own session from
the mode's SDC without ``set_driving_cell``. The raw model leaves out the
SDC's 5% derates, which a top cannot add to a check arc, so it is timed under
a top of wires only with the same SDC and compared with the flat block
(netlist and SPEF) at the same corner, port by port, for setup and hold and
for a rising and a falling transition. Every setup, hold and reset arc is then
moved by its difference plus 20 ps, so the model's slack lies 20 ps below the
block's. A clock-to-output arc carries both the setup and the hold arrival, so
it is moved to split the two differences evenly and matches the block without
an allowance. The models' comment names the raw model and the table of
differences that they were generated from. ``make views`` fails if any check
of a written model is more than 10 ps optimistic or 0.10 ns pessimistic
against the block, and it measures the margins again on every layout
(``runs/views_2.rst``; release 1.5 in ``runs/views_7.rst``, within +0.0003 /
-0.0201 ns).

The ``rst_n`` and ``aresetn`` arcs hold the reset path and the recovery time,
without the clock latency of the block. A chip that bounds the two resets with
``set_max_delay -ignore_clock_latency``, as the block's SDC does, gets the
block's slack less 20 ps. A chip that times them against the clock at the
block's pin gets them pessimistic by the block's clock latency, 2.4 to 2.6 ns
at the slow corner.

The margins are measured in the environment of the SDC: an ideal transition
at each input and 10 fF on each output. The check arcs are single values,
taken at an ideal input transition. The clock-to-output tables keep the slope
of the output buffer's own table: with 0, 20 and 100 fF on every output, each
model stays within the bar at every corner in both modes, output setup at
most 0.0039 ns optimistic and output hold at most 0.0007 ns
(``make views-loads``, ``runs/views_3.rst``; on release 1.5 at most +0.0043
ns, ``runs/views_7.rst``). Loads above 100 fF were not compared.

Derivative sagato_rcp_t1
------------------------

``sagato_rcp_t1`` is the one-trip block (specification, "Derivative
sagato_rcp_t1"). It is integrated as ``sagato_rcp`` is, with the same ports,
pin edges, pin order, supply layers, clocks, modes, port budgets and views,
and it can sit on one chip beside ``sagato_rcp``: its GDS, LEF and Liberty
cell and its netlist carry the name ``sagato_rcp_t1``, and every instance
below it starts with ``u_rcp.``. Its layout figures below come from its own
checks on the release 1.5 layout, which was built with a placement density of
0.50. Its power and IR drop come from its release run
(``runs/release_1_5.rst``), and its views, built by ``make views
LEVEL=sagato_rcp_t1`` into ``build/sagato_rcp_t1/views``, are checked as
``sagato_rcp``'s are (all six models within +0.0003 and -0.0201 ns of the flat
block, ``runs/views_7.rst``).

.. list-table:: What differs from sagato_rcp
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``sagato_rcp``
     - ``sagato_rcp_t1``
   * - Trips, ``ID``
     - 2, 0x52435012
     - 1, 0x52435011; trip 2's range-delay words read 0 and ignore writes
   * - SRAMs
     - nine
     - six: the skid pair, trip 1's three stores, the velocity store
   * - Outline
     - 2860 x 1910 um (5.463 mm2)
     - 2380 x 1580 um (3.760 mm2)
   * - Core rows and cells
     - (40.32, 41.58) to (2820.00, 1867.32) um
     - (40.32, 41.58) to (2340.00, 1538.46) um
   * - West pins (Metal3)
     - 647.96 to 994.24 um in y
     - 164.64 um lower, 483.32 to 829.60 um
   * - East pins (Metal3)
     - 783.20 to 838.84 um in y
     - 300.20 to 355.84 um, above the velocity store
   * - South pins (Metal2)
     - 50.30 to 369.22 um in x
     - the same x
   * - Outline against the track pitches
     - 0.16 um over a whole number of 0.48 um in x, 0.26 um of 0.42 um in y
     - 0.16 um in x, 0.38 um in y
   * - Power, workload run, typical corner
     - 72.3 mW
     - 54.3 mW, of which the SRAMs 9.3 mW and the clock network 12.6 mW

Supplies
~~~~~~~~

The grid is that of ``sagato_rcp`` on the smaller outline: TopMetal1 straps
2.2 um wide at a pitch of 75.6 um, the two nets alternating every 37.8 um,
and the upright sides of the ring, 5.0 um wide. TopMetal2 above the block
belongs to the chip, which joins every TopMetal1 shape as Joining the chip
grid says.

.. list-table:: Supply pins of sagato_rcp_t1 (final DEF of release 1.5)
   :header-rows: 1

   * - Net
     - Shapes
     - Width (um)
     - Centres in x (um)
     - Extent in y (um)
   * - VDD
     - 30 straps
     - 2.2
     - 91.72 + 75.6 n, n = 0 to 29 (last 2284.12)
     - 25.08 to 1554.96
   * - VDD
     - 2 ring sides
     - 5.0
     - 26.32 and 2354.00
     - 25.08 to 1554.96
   * - VSS
     - 31 straps
     - 2.2
     - 53.92 + 75.6 n, n = 0 to 30 (last 2321.92)
     - 25.08 to 1554.96
   * - VSS
     - 2 ring sides
     - 5.0
     - 33.32 and 2347.00
     - 32.08 to 1547.96

Static IR drop at the typical corner, with the workload's power and ideal
supplies at the 32 VDD and 33 VSS shapes, is 0.077% (0.92 mV) on VDD and
0.073% (0.87 mV) on VSS, which leaves 2.92% and 2.93% of the 3% for the chip
up to the block pins (``runs/release_1_5.rst``).

Clocks and scan
~~~~~~~~~~~~~~~

The clock trunks climb from the south-west opening as in ``sagato_rcp``. The
record FIFO's gates stand at their registers' centroid in open rows above the
velocity store, and the ``clk`` skew is lower than ``sagato_rcp``'s
(``runs/clock_skew_1_3.rst``, In the derivative).

.. list-table:: Insertion delay of sagato_rcp_t1 in ns (``make check-clocks LEVEL=sagato_rcp_t1``, release 1.5)
   :header-rows: 1

   * - Registers
     - Slow, 1.08 V, 125 C
     - Typical, 1.20 V, 25 C
     - Fast, 1.32 V, -40 C
   * - All on ``clk``
     - 2.001 to 2.206, mean 2.079
     - 1.291 to 1.450, mean 1.355
     - 0.890 to 1.018, mean 0.941
   * - All on ``aclk``
     - 2.077 to 2.130, mean 2.097
     - 1.352 to 1.387, mean 1.366
     - 0.945 to 0.972, mean 0.956

Scan has 16 chains as in ``sagato_rcp``, each within one clock domain: 15 on
``clk`` of 624 or 625 flip-flops (``scan_in[14:0]``, ``scan_out[14:0]``) and
one on ``aclk`` of 491 (``scan_in[15]``, ``scan_out[15]``), 9,854 flip-flops
in all. A full load takes 625 shifts. ``make scan-sim LEVEL=sagato_rcp_t1``
flushes all 16 on the final netlist.

Spare cells
~~~~~~~~~~~

The derivative carries 93 groups of the same mix, 1,488 cells of 25,480 um2,
1.74% of its standard-cell area: the lattice keeps the pitch of 150 um, so
that every point of the rows lies within 165 um of a spare of each kind
(151.0 um at the worst, ``make check-spares LEVEL=sagato_rcp_t1``, release
1.5), and on
the smaller core this takes a larger share of the cells than 1.5%. The flip-flops sit behind
their group's gate as in ``sagato_rcp``.

A rehearsal on the derivative's release 1.5 layout copied
``u_rcp.u_skid.queue[2][16]`` into ``spare_g033_flop0`` in the same way, the
reset pins behind the group's buffer (``make rehearsal LEVEL=sagato_rcp_t1``,
``eco/sagato_rcp_t1_rehearsal.eco``, ``runs/eco_rehearsal_4.rst``). No cell
moved and ten nets were rerouted. The edit changed seven masks, Metal1 to
Metal4 and Via1 to Via3. The ECO stage's own timing after the edit read setup
+0.472 ns and hold +0.081 ns, and sign-off's frozen items, equivalence and
timing passed.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Limit
     - What it means at the chip
   * - Fit accuracy
     - The fitted frequency is unambiguous within an eighth of the sample rate
       of the fit IF. The phase is right while the carrier lies within 1/64 of
       the sample rate of the IF (3.125 MHz at 200 MS/s). A single fit's
       frequency error depends on the burst phase, up to 1.7% of the offset at
       1 MHz for burst amplitudes of 700 and more (2.1% at 100), and averages out over bursts of random phase. The burst image is
       at least 30 dB down for carriers within 2 MHz of an IF of 50 MHz. A
       burst with no energy at the carrier gives a large AFC step (``afc_word``
       = 1,163,700 at the reset IF), so the receiver controller must ignore the
       AFC word of a pulse that it did not transmit. The specification, Burst
       fitter, gives the details.
   * - Skid buffer drop guard
     - Occupancy never exceeds 104 of the 256 words at any input rate, which
       every bench run asserts from ``SKID_HIGH_WATER``, so the drop logic
       cannot be reached from the ports. ``DROPPED_WORDS`` and
       ``STATUS`` bit 3 stay 0, and a test at the chip cannot set them.
   * - IR drop
     - Static only, with ideal supplies at the TopMetal1 pins. Dynamic drop was
       not analysed.
   * - Power
     - Activity comes from a simulation without cell delays, so glitch power is
       left out. The 72.3 mW of release 1.5 is the bench's workload at the
       typical corner; a chip's traffic with longer idle stretches or more
       records gates differently.
   * - Clock gates
     - Every gate opens with ``scan_en``. In a capture cycle (``scan_en`` = 0,
       ``test_mode`` = 1) the gates follow their enables, which no mode of the
       constraints times, and the spare flip-flops stay unclocked.
