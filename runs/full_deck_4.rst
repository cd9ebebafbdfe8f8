The kit's whole DRC deck on the release 1.3 layout
==================================================

``signoff run signoff/full_deck.toml -j 3 --only drc -D
flow=/var/cache/fulldeck13/flow --out build/signoff/full_deck_4``, sign-off
1.6d, on copies of the release 1.3 layout: final DEF sha256 575a61c6..., the
file of the record and release runs (``signoff_6.rst``, ``release_1_3.rst``),
and its GDS, sha256 9f873f85cfcd226c.... The release run's GDS differs from
this one only in its header's date (byte 18): ``scripts/gds_layer_diff.py``
finds every cell and every layer of the two equal. The configuration is that of
``full_deck_2.rst``, with the kit's extra rules run beside the main deck. The
record run, then the release run, a rehearsal sign-off and views went beside
it for most of its time.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7614 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL sagato_rcp-full_deck (not signed off): 1 passed; not run: lock, design, ...

The items were ``gds/wires`` (0 shapes of the database missing from the GDS),
``gds/cells`` (0 cells differ) and ``deck``: "ran 862 KLayout rules", with
``drc_violations`` 0. The run took 2 h 7 min of wall time.

As on releases 1.1 and 1.2, the SRAMs were checked as the kit's black boxes,
and density was not checked, since the block carries no fill.
