The kit's whole DRC deck on the layout of sagato_rcp_t1
=======================================================

``signoff run signoff/sagato_rcp_t1_full_deck.toml -j 4 --only drc --out
build/sagato_rcp_t1/signoff/full_deck``, sign-off 1.6d, on the derivative's
layout of ``signoff_7.rst`` (final DEF sha256 26e20870..., GDS sha256
6b4661c1934feba8..., built at commit 70f1a21; a clean clone of 09e24b2 and
the release run rebuild the same final DEF). The configuration is that of
``full_deck_4.rst`` for the level: the kit's extra rules beside the main deck.
The views, their check at other loads, the rehearsal and the derivative's own
checks ran beside it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4516 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL sagato_rcp_t1-full_deck (not signed off): 1 passed; not run: lock, design, ...

The items were ``gds/wires`` (0 shapes of the database missing from the GDS),
``gds/cells`` (0 cells differ) and ``deck``: "ran 862 KLayout rules", with
``drc_violations`` 0. The run took 75 min 22 s of wall time, against 2 h 7 min
for ``sagato_rcp``'s larger layout.

As for ``sagato_rcp``, the SRAMs were checked as the kit's black boxes, and
density was not checked, since the block carries no fill.
