The kit's whole DRC deck on the release 1.5 layouts of both levels
===================================================================

Each level's release 1.5 layout ran the kit's whole DRC deck, extra rules
included, in a run of its own, in the clean clone of 2ee7edd that its release
run had used (``release_1_5.rst``), on that run's layout:

.. code-block:: text

   signoff run signoff/full_deck.toml -j 4 --only drc --out .../rcp
   signoff run signoff/sagato_rcp_t1_full_deck.toml -j 4 --only drc --out .../t1

The two runs, sign-off 1.6d, went side by side, with single tries of the
equivalence proof beside them (``tools/README.rst``). The configurations are
those of ``full_deck_4.rst`` and ``full_deck_5.rst``: the kit's extra rules
beside the main deck. The inputs, as the reports give them:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF sha256
     - GDS sha256
   * - ``sagato_rcp``
     - ddefd390fb994531...
     - 58a82be70ca92f5e...
   * - ``sagato_rcp_t1``
     - 5000104b8351ce2c...
     - f28cb50a4233f971...

``sagato_rcp``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5656 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL sagato_rcp-full_deck (not signed off): 1 passed; not run: lock, design, ...

``sagato_rcp_t1``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3574 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL sagato_rcp_t1-full_deck (not signed off): 1 passed; not run: lock, design, ...

At each level the items were ``gds/wires`` (0 shapes of the database missing
from the GDS), ``gds/cells`` (0 cells differ) and ``deck``: "ran 862 KLayout
rules", with ``drc_violations`` 0. The runs took 94 min 21 s and 59 min 39 s
of wall time.

As in the earlier runs, the SRAMs were checked as the kit's black boxes, and
density was not checked, since the block carries no fill. The whole
sign-off of each release run checked the main deck's 590 rules on the same
layouts with 0 markers.
