Release 1.2 metal-only ECO
==========================

Release 1.2 adds ``STATUS`` bit 6 and the metal revision in ``ID`` bits 7:4
(``doc/interface.rst``) to release 1.1 on its spare cells. ``make base``
extracted the release 1.1 commit (9dda564) with ``git archive``, built its
layout in ``build/base`` in 4.5 minutes and found the recorded final DEF
(sha256 b07a623f...). ``make gds`` then ran the edits of
``eco/release_1_2.eco`` through the metal-only ECO stage
(``flow/metal_eco.tcl``), finish and the GDS. The final DEF has sha256
00242532...; two builds from the same files gave the same file.

The change in gates
-------------------

The nets that the edits join were found by function in the release 1.1
netlist. The read-address decodes for ``ID`` and ``STATUS`` were found by
evaluating every net whose cone holds only ``s_axil_araddr`` over the 1,024
word addresses; ``commit_take``, the ``STATUS`` write, ``block_load`` and the
resets were traced from the registers that they enable or clear. Each edit
block in the ECO file names the register of ``rtl/rcp_regs.sv`` that it
builds.

.. list-table:: Spare cells taken
   :header-rows: 1

   * - Group, place (um)
     - Cells
     - Function
   * - g001 (306, 42), beside the write port
     - ``flop0``, ``flop1``, ``nand2``, ``nor2``, ``buf``
     - ``awready_seen``, ``clear6_seen`` and its write decode, repeater
   * - g004 (504, 246)
     - ``buf``, ``inv0``, ``inv1``
     - repeaters of ``awready_seen`` and ``clear6_seen``
   * - g026 (804, 488), beside the commit decode
     - ``flop0``, ``flop1``, ``inv0``, ``oai21``, ``aoi22``
     - ``commit_seen``, ``config_waiting_n`` and its next state,
       ``config_taken``
   * - g005 (804, 246), beside the read multiplexer
     - ``flop0``, ``inv0``, ``oai21``, ``mux2``
     - ``status6`` and its next state, read value of bit 4 at ``ID``
   * - g014 (654, 336)
     - ``mux2``
     - read value of bit 6 at ``STATUS``

The flip-flops of ``commit_seen``, ``clear6_seen`` and
``config_waiting_n`` use their scan multiplexer as a gate: the scan enable
takes ``awready_seen`` or ``arst_sync_n``, the scan input the data, and ``D``
a tie. The clocks stay as they were, since every spare flip-flop was already
on a ``clk`` leaf. ``status6`` is cleared by ``rst_sync_n`` like bits 0 to 5,
the others by ``rst_async_n``. The three longest new nets are 386 to 519 um,
driven through the repeaters of g001 and g004.

.. code-block:: text

   spares taken: spare_g001_flop0, spare_g001_nand2, spare_g001_nor2, spare_g001_flop1,
     spare_g001_buf, spare_g004_buf, spare_g004_inv0, spare_g004_inv1, spare_g026_flop0,
     spare_g026_flop1, spare_g026_inv0, spare_g026_oai21, spare_g026_aoi22, spare_g005_flop0,
     spare_g005_inv0, spare_g005_oai21, spare_g005_mux2, spare_g014_mux2
   tie nets left without loads: spare_g026_low2
   nets rerouted: 43
   other nets whose wires changed: 3
     net2537
     clknet_leaf_297_clk_tap
     net29658
   cells added 0, removed 0, resized 0, moved 0
   router DRC violations: 0, antenna violations: 0

Of the 43 nets, 18 are new, 15 are nets of release 1.1 that gained or lost
a pin, and 10 are tie nets of the taken groups. The router also moved wires of
three nets that the edits did not touch, one of them the ``clk`` leaf net of
group g001. Its cells, places and sinks are unchanged, which sign-off's
``frozen`` check confirms, but a clock wire changed.

The new flip-flops are not on a scan chain. Three of them use the scan
multiplexer for their function, and adding the other two would change the
length and order of chains that the test program of release 1.1 already
uses. The 18 cells carry 69 pins, 138 stuck-at faults of about 1,007,500 in
the block (0.014%), which scan can't set or observe directly. No ATPG run
measured the loss.

Timing
------

``commit_seen`` and ``clear6_seen`` take the register port only on the
``clk`` edges that are also ``aclk`` edges, so their paths from ``aclk`` get
one ``aclk`` period (``constraints/register_capture.sdc``). ``make
prove-capture`` proves the property on ``rcp_regs`` by k-induction and fails,
as it must, with ``aclk`` shifted by one ``clk`` cycle. Without the exception
these paths missed by 2.37 ns at the slow corner.

.. list-table:: Sign-off slack in ns, release 1.1 (``signoff_4``) and the release 1.2 layout (run ``eco_1_2_try1``)
   :header-rows: 1

   * - Mode, corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - ``func`` slow
     - +0.378
     - +0.378
     - +0.082
     - +0.082
   * - ``func`` fast
     - +2.867
     - +2.868
     - +0.056
     - +0.056
   * - ``scan_shift`` slow
     - +27.690
     - +27.639
     - +0.082
     - +0.082
   * - ``scan_shift`` fast
     - +30.654
     - +30.637
     - +0.056
     - +0.056

Through the drivers of the rerouted nets the worst setup slack is +3.122 ns
(``block_load`` to ``config_taken``) and the worst hold slack +0.167 ns
(``s_axil_awready`` to ``awready_seen``), over both modes and corners on the
ECO stage's own extraction.

Masks
-----

``make check-masks`` compares the GDS of the base and of release 1.2 with
``scripts/gds_layer_diff.py``: every child cell equal, the top cell's
instances equal, and the top cell's shapes counted by layer.

.. code-block:: text

   layer                         gds   old only   new only
   Metal1.drawing                8/0         13         30
   Via1.drawing                 19/0         13         30
   Metal2.drawing               10/0        160        264
   Via2.drawing                 29/0         53         93
   Metal3.drawing               30/0        139        264
   Via3.drawing                 49/0         20         57
   Metal4.drawing               50/0         63        180
   Via4.drawing                 66/0         10         40
   Metal5.drawing               67/0         21         76
   masks changed: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   base layers: unchanged
   metal-only: pass

The change needs nine masks, Metal1 to Metal5 and Via1 to Via4. A trial that
limited the ECO's routing to Metal2 and Metal3, which would have left four of
them out, failed: the router's layer limit holds for every net, so 32,408
nets lost their upper-layer wires and 66,901 violations remained. A net-by-net
layer limit was not tried.

Spare cells left
----------------

``make check-spares`` passes with the ECO file and fails without it on the
first taken spare. With 18 spares taken, the rows near g001, g005 and g026
lie farther from some kinds than the plan's bound of 165 um. The check
reports this as notes:

.. code-block:: text

   NOTE sg13g2_buf_2: largest distance 272.4 um at (339.4, 41.6)
   NOTE sg13g2_inv_1: largest distance 249.0 um at (514.3, 245.7)
   NOTE sg13g2_mux2_1: largest distance 276.1 um at (790.2, 245.7)
   NOTE sg13g2_nand2_1: largest distance 276.5 um at (339.4, 41.6)
   NOTE sg13g2_nor2_1: largest distance 274.5 um at (339.4, 41.6)
   NOTE sg13g2_o21ai_1: largest distance 299.1 um at (830.2, 491.4)
   NOTE sg13g2_sdfrbpq_1: largest distance 269.5 um at (816.2, 504.6)

Sign-off on the layout
----------------------

Run ``eco_1_2_try1`` ran sign-off's structure, crossings, slack, frozen,
exceptions, constrained, sdc and equiv checks on this layout. ``frozen``
passed on base layers, pins, outline, ports and clock tree, with 0 cells
added, removed, resized or moved and 47 nets rerouted by its own count.
``crossings`` failed in ``scan_shift`` on 11,370 crossings from ``rst_n``
and ``aresetn``: the new flip-flops, off the chains, read them as data in that
mode, where ``test_mode`` bypasses the synchronizers. They are now listed as a
crossing of scheme other for that mode (``signoff/block.toml``).

``equiv`` proved every register against the resynthesised release 1.2 RTL
but 104: bits 6 to 31 of trip 1's four correlator products, undecided after
2,248 s. The layout's multipliers come from release 1.1's synthesis and those
of the new netlist from a synthesis of the changed text, which maps them
anew: the cone of one product bit holds 817 cells in release 1.1's synthesis
and 799 in that of release 1.2. A second
synthesis told to build the operators as the first had built them built all
392 operators as before and gave the same netlist. The item stays open in
``signoff/pending`` with a reason that starts with 'tool:'. (Later:
``equiv_1_2.rst`` found the cause, four multipliers drawn anew under new
keys, and mended it by building the register block apart in synthesis;
``equiv`` then passed and the row was removed.) ``make equiv``
proves the final netlist equal to the release 1.2 RTL, whose products the
prover reads as words, in 148 s, once ``eco/release_1_2.registers`` gives
the spare flip-flops the names of the RTL registers that they hold. Without
those names the proof searched for over 20 minutes without an answer and was
stopped.
