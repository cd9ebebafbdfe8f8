Equivalence of the release 1.2 layout with its synthesis
=========================================================

Sign-off's ``equiv`` compares the final netlist with ``files.synth``, the
synthesis of the release 1.2 RTL. In ``signoff_5.rst`` (clean clone of
53a7646) and in run ``try1`` it left the next states of 104 registers
undecided: bits 6 to 31 of the four products of trip 1's correlator
(``u_trip[1].u_corr.product[0..3]``). These runs find the cause and mend it
in the synthesis script; the layout, the ECO file and the RTL are unchanged.
All ran on the release 1.2 layout of ``eco_1_2.rst`` (final DEF sha256
00242532...), from the project's root at commit 874df98 and its successors.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - Last step of the proof, alone
     - the prover's command that ``equiv`` runs last, on the miter that the
       record run left in its ``equiv`` folder (14,008 inputs, 12,282
       outputs, 14,881 AND nodes), with no time limit
     - no answer after 105 minutes; stopped. A longer time limit (a larger
       ``patience``) would not have mended the check
   * - Operator records
     - the synthesis writes how it built each operator, under a key; release
       1.1's build and the flat release 1.2 build compared line by line
     - 388 of 392 operators alike; the four 16 x 16 multipliers of one
       correlator listed under new keys. Trip 2's multipliers kept their
       keys, and ``equiv`` had proved trip 2's products although their cells
       differ from release 1.1's
   * - 46 builds of variants, 11 to 26 s each, none committed
     - release 1.1's RTL with single parts of the change or other new
       registers added; the release
       1.2 RTL with parts left out; eight spellings of the release 1.2 change
       with the same function (one or four ``always_ff`` blocks, ``if``
       chains, the block moved in the file)
     - the keys follow what the change computes, not how it is written: the
       eight spellings gave the same new keys. Release 1.1's RTL with only the
       new ``ID`` kept release 1.1's keys
   * - ``v1``: sign-off's ``equiv`` (``--only equiv``) on a scratch copy of the
       configuration whose ``files.synth`` is release 1.1's RTL with only the
       new ``ID``, synthesized
     - probe: same multiplier keys as release 1.1, but every one of the 256
       product registers' cones has other cells than the layout's
     - all 256 product registers proved, 234 s; one register differs,
       ``u_regs.s_axil_rdata[6]``, as that RTL has no ``STATUS`` bit 6; the
       five new flip-flops have no partner. So the keys, not the cells, decide
   * - ``k1``: the same, with the release 1.2 RTL synthesized with the
       register block ``rcp_regs`` kept as a module of its own
     - all eight multipliers under release 1.1's keys; one operator inside
       the register block has a new key
     - ``equiv`` PASS, 6 of 6 items, 95 s
   * - ``quick``: ``signoff run signoff/sagato_rcp.toml --only
       equiv,gatesim,size,design,structure,bench`` after ``make synth`` with
       the committed script (commit fc33cc2), netlist byte-identical to
       ``k1``'s
     - the checks that read ``files.synth``
     - all six PASS in 5 min 19 s: equiv 123 s, gatesim 24 of 24 runs on
       both netlists, size with ``synth_cells`` 127,128 and 13,848
       registers

Sign-off printed, on the ``quick`` run, that nothing failed under the pending
row ``sagato_rcp:equiv:registers``; the row was removed (commit 8cf0855).

What changed
------------

The synthesis script keeps ``rcp_regs`` as a module of its own and builds the
rest flat, as release 1.1 did (``tools/README.rst``). The base layout is still
built by release 1.1's own script from its commit, so the layout does not
change. The netlist in ``files.synth`` now has two modules, ``rcp_regs`` and
``sagato_rcp``; the synthesis counts 127,137 cells in it, against 127,261 built flat.

What was not run
----------------

The whole sign-off with this synthesis is the release run
(``release_1_2.rst``). The flat build's failure was not reported to the
prover's authors; no setting of the prover was changed.
