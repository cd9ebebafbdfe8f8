The kit's whole DRC deck on the release 1.1 layout, second run
==============================================================

``signoff run signoff/full_deck.toml -j 4 --only drc -D
flow=/var/cache/fulldeck/flow --out build/signoff/full_deck``, sign-off 1.6d,
on copies of the layout of ``signoff_4.rst``: final DEF sha256
b07a623faa5c6c77..., the file that the release 1.1 run built, and its GDS,
sha256 122f615ba90500ec... (``strmcmp`` had found that GDS equal to the record
run's, ``full_deck_1.rst``). ``signoff/full_deck.toml`` differs from the main
configuration only in leaving ``[decks]`` at the default, so the kit's extra
rules run with the main deck. In its first 70 minutes up to seven one-thread
timing sessions (the load comparison of ``views_3.rst``), the layout picture
and about a minute of the metal-only stage ran beside it; after that it had
the machine to itself.

Verdict
-------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7643 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL sagato_rcp-full_deck (not signed off): 1 passed; not run: lock, design, ...

The items were ``gds/wires`` (0 shapes of the database missing from the GDS),
``gds/cells`` (0 cells differ) and ``deck``: "ran 862 KLayout rules", with
``drc_violations`` 0. The run took 2 h 7 min 30 s of wall time and 6.5 h of
CPU time, and its largest process held 7.2 GB.

.. list-table::
   :header-rows: 1

   * - Part of the deck
     - Rule categories
     - Markers
     - Ran
     - Time (s)
   * - extra rules, part 0 (``NW`` to ``Seal`` and the device rules)
     - 179
     - 0
     - 11:35 to 13:28
     - 6,769
   * - extra rules, part 1 (``LU.a``)
     - 1
     - 0
     - 11:35 to 11:54
     - 1,138
   * - extra rules, part 2 (``LU.d``)
     - 1
     - 0
     - 11:35 to 12:20
     - 2,712
   * - extra rules, part 3 (``LU.d1``)
     - 1
     - 0
     - 11:54 to 12:39
     - 2,684
   * - extra rules, part 4 (``LU.c``, ``LU.c1``)
     - 2
     - 0
     - 11:35 to 12:51
     - 4,543
   * - extra rules, part 5 (``M1.c`` to ``Slt``)
     - 88
     - 0
     - 12:20 to 12:46
     - 1,534
   * - wells (``nwell``, ``nbulay``)
     - 9
     - 0
     - 12:39 to 12:52
     - 783
   * - front end (Activ to the latch-up rules)
     - 41
     - 0
     - 12:46 to 13:03
     - 1,027
   * - back end (``main``, metals and vias)
     - 540
     - 0
     - 12:52 to 13:10
     - 1,055

The extra rules are the 272 categories of ``sg13g2_maximal.drc`` with its
recommended rules, flat, one thread a part; this version of sign-off splits
them into six parts and runs them four at a time, where the version of
``full_deck_1.rst`` ran them in one process that had not ended after 5 h
10 min. The main deck's 590 categories gave no marker, as in every whole
sign-off.

Not checked
-----------

Density (no fill is drawn; ``doc/integration.rst``, "Density and fill"), and
the SRAMs' insides, which sign-off takes as the kit's black boxes.
