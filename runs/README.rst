Runs
====

One row for each run that decided something. Slack is at the slow corner in
the ``func`` mode, from the flow's own timing (``constraints/flow.sdc``)
unless the row names sign-off. Area is the standard-cell area without fill.
Each run has its record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - `synthesis_trips <synthesis_trips.rst>`_
     - aa77b11
     - synthesis, TRIPS = 1, 2, 3
     - -2.15 (ideal clock, fan-out wires)
     - -937
     -
     -
     -
     - 1.115, 1.720, 2.334
   * - `place_1 <place_1.rst>`_
     - 56b8bb5
     - placement, scan stitched
     - +0.161
     - 0
     - -0.666 (before the tree)
     -
     -
     - 1.979
