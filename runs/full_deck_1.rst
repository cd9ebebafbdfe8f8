The kit's whole DRC deck on the release 1.1 layout
==================================================

.. note::

   ``full_deck_2.rst`` ran the same configuration on the same layout to the
   end, with a later version of sign-off: 862 rules, no marker.

``signoff run signoff/full_deck.toml --only drc -j 2`` with its own ``--out``,
on a copy of the layout of ``signoff_4.rst`` (final DEF sha256 b07a623f...,
the same file that the release 1.1 run built; ``strmcmp`` found its GDS equal
to the record run's). ``signoff/full_deck.toml`` differs from the main
configuration only in leaving ``[decks]`` at the default, so the kit's extra
rules run with the main deck.

The run started at 05:41 and had not ended when the session stopped, after
about 5 h 10 min. Sign-off gave no verdict, so this run is not a pass.

.. list-table::
   :header-rows: 1

   * - Part of the deck
     - Rule categories
     - Markers
     - Time
   * - wells (``nwell``, ``nbulay``)
     - 9
     - 0
     - 1,921 s
   * - front end (Activ to the latch-up rules)
     - 41
     - 0
     - ended 06:48
   * - back end (``main``, metals and vias)
     - 540
     - 0
     - 1,019 s
   * - extra rules (``sg13g2_maximal.drc``, one thread, flat)
     - not reported
     - not reported
     - still running, about 4 h 40 min of CPU time

The main deck's 590 rule categories gave no marker, as in the whole sign-off.
The extra rules ran in one KLayout process on one thread with a flat run mode,
which is how sign-off starts them, and held about 9 GB. For most of the run a
whole sign-off shared the machine. They had taken 2.5 h of the whole run of
``signoff_2.rst`` on the frozen layout, where they passed.

Open
----

The extra rules have no verdict on the release 1.1 layout. They need a run of
their own of more than five hours, started alone at the beginning of a
session.
