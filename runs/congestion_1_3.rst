Global route congestion of release 1.3
======================================

Global routing of the release 1.3 layout (commit 8c52c8d, run
``release_1_3``, final DEF sha256 575a61c6...) ends with seven gcell edges
over the capacity that ``flow/route.tcl`` leaves after its layer adjustments
(Metal2 65%, Metal3 50%, Metal4 and Metal5 15% held back). The first pass left
nine edges over by 11 tracks in all, and after the incremental pass that
repairs hold it left seven, over by 8 tracks in all
(``build/flow/logs/route.log``). Each edge is over by 1 or 2 tracks, not by
up to 8 as the README and the pending list say.

Where they are
--------------

``build/flow/reports/congestion.rpt`` lists the seven edges. Its gcells are
7.2 um square, and it gives no layer, so a horizontal edge counts the Metal3
and Metal5 tracks together and a vertical one those of Metal2 and Metal4.

.. list-table:: Edges over the adjusted capacity
   :header-rows: 1

   * - Direction
     - Gcell, x by y (um)
     - Capacity
     - Usage
     - Over
   * - Horizontal
     - 2,052.0 to 2,059.2 by 835.2 to 842.4
     - 19
     - 20
     - 1
   * - Horizontal
     - 2,030.4 to 2,037.6 by 849.6 to 856.8
     - 22
     - 23
     - 1
   * - Vertical
     - 2,030.4 to 2,037.6 by 856.8 to 864.0
     - 11
     - 13
     - 2
   * - Vertical
     - 2,030.4 to 2,037.6 by 849.6 to 856.8
     - 11
     - 12
     - 1
   * - Vertical
     - 2,023.2 to 2,030.4 by 849.6 to 856.8
     - 17
     - 18
     - 1
   * - Vertical
     - 2,023.2 to 2,030.4 by 856.8 to 864.0
     - 17
     - 18
     - 1
   * - Vertical
     - 2,023.2 to 2,030.4 by 864.0 to 871.2
     - 17
     - 18
     - 1

All seven lie in one window of 36 by 36 um at the south-west corner of the
velocity store (``u_unfold.u_vel[0].u_mem``, placed at (2,035.2, 858.8) um,
784 by 191 um). The store reaches the east edge of the core, and it blocks
Metal1 to Metal4, so every vertical wire between the north and the south half
of the east end passes west of it, through the 40 um halo at its west end.
The vertical edges lie in that halo and on the store's west edge, where only
part of the Metal2 and Metal4 tracks are free. The horizontal edges lie just
south of the store's west end, below its first pins: the Metal2 pins of data
bits 0 and 1 (``A_DIN``, ``A_DOUT``, ``A_BM`` and the tied BIST pins) sit at
x 2,038 to 2,058 um on its bottom edge.

The report names 38 nets. Nineteen are clock nets: 14 of the trees below 11
record FIFO entry gates, the root of the unfolder's gated tree and four of the
main ``clk`` tree. The FIFO entries' registers lie on both sides of the store,
their gates south of it, so their subtrees turn this corner
(``runs/clock_skew_1_3.rst``). The other 19 are signal nets of the FIFO, the
unfolder, the stream and trip 2's moment estimator.

.. figure:: ../doc/figures/congestion_1_3.png
   :width: 480
   :alt: east end of the block around the velocity store, with the clock nets of the FIFO entries and of the unfolder

   East end of the block, x 1,850 to 2,850 um and y 280 to 1,450 um
   (``save_image`` on the final DEF). The velocity store is the long filled
   bar. Green are the clock nets below the 16 record FIFO entry gates, yellow
   those below the unfolder's gate. The small box at the store's south-west
   corner (50.4 um) holds the seven edges.

Whether they matter
-------------------

The detailed router cleared them. ``build/flow/reports/route_drc.rpt`` and
``route_check.rpt`` are empty, the ECO stage's routing ended with 0
violations, and sign-off's ``drc`` and ``lvs`` passed on the same layout, as
did the kit's whole DRC deck (``runs/full_deck_4.rst``).

The routed wires of the final DEF were counted where they cross the
boundaries of the seven gcells, with each clock wire under the tree's
spacing rule (``CTS_NDR_0``, double spacing) counted as two tracks. The
detailed router put at most 21 tracks across the boundaries of the first
horizontal edge, where Metal3 and Metal5 hold 34 in a gcell and the adjusted
capacity is 19, and 12 across those of each of the two vertical edges on the
store's corner, against a capacity of 11. The router used part of the tracks that
the adjustments hold back for pin access, and found access to every pin.

126 nets cross a gcell boundary in a window of 50 by 50 um around the seven
edges: 33 clock nets, 25 of them under the spacing rule, and 93 signal nets.
The 77 signal nets longer than 20 um have a median routed length of 1.04
times their half-perimeter. Ten are longer than twice it, the worst
``u_unfold.store_q[30]`` at 1,142 um against 262 um. Each of these ten joins
cells north and south of the store, and its route goes round the store's
west end, as every such route must, whatever the congestion.

No path through these nets is near the block's worst. The worst setup and
hold slack through each of the 93 signal nets was taken in the ``func``
mode, at the slow corner and at the fast one, on sign-off's wires of the
release run (one OpenROAD session a corner). Eight of them carry no timed
path (``scan_en`` branches, which are constant in ``func``, and the tied
BIST inputs of the store).

.. list-table:: Worst slack through the nets of the window, ``func``, ns
   :header-rows: 1

   * - Nets
     - Setup, slow
     - Hold, fast
   * - The 17 timed signal nets of the report
     - +1.096 (``u_unfold.store_q[34]``)
     - +0.152 (``net28080``)
   * - All 85 timed signal nets of the window
     - +0.635 (``net18501``)
     - +0.088 (``u_unfold.store_value[11]``)
   * - The ten longest detours
     - +2.253 (``_001408_``)
     - +0.265 (``u_unfold.store_q[30]``)
   * - Whole block (``release_1_3``)
     - +0.366
     - +0.051

The overflow is therefore a shortfall in the global router's estimate for a
channel that the floorplan makes: the store's west end is the only way north
or south for the east end's Metal2 and Metal4 wires. It costs no violation,
no detour beyond the one the store forces, and no timing.

For ``sagato_rcp_t1``, whose plan keeps the velocity store at the east end
beside the unfolder and the stream pins, the channel will be short again
unless the floorplan leaves a second one. Either keep a channel of about 40 um between
the store and the east edge of the core, or keep the record FIFO and the
unfolder on one side of the store, and split the FIFO entry gates by side as
``runs/clock_skew_1_3.rst`` recommends.

Not checked
-----------

Global routing was not run again, so its usage is known only from the report
of the release run, without the share of each layer. The half-perimeters use
cell origins, and the SRAM pins' own places, so they are a few microns off
for the standard cells. The timing through these nets is from sign-off's
wires in OpenROAD sessions of this record, not from sign-off's own reports.
The detailed router's first pass had 794 violations over the block and
cleared them in five passes; where they lay is not recorded.
