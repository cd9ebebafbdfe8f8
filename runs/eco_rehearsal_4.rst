Metal-only ECO rehearsal on release 1.5
=======================================

The rehearsal edits of releases 1.3 and 1.4 name gates and nets of those
netlists, so ``make rehearsal`` stopped at the edit on the release 1.5 layouts
(``sg13g2_xor2_1 _207119_ has no pin B1``). The edits were written again for
the release 1.5 netlists, on the same registers: a copy of
``u_skid.queue[2][39]`` on ``spare_g058_flop0`` (``sagato_rcp``, 68 um from the
register) and of ``u_rcp.u_skid.queue[2][16]`` on ``spare_g033_flop0``
(``sagato_rcp_t1``, 73 um), each taking one of the register's two loads, with
the group's gate opened by its spare inverter.

The first try joined the copy's reset pin to the register's reset net. Each
such net already drives eight pins, the fanout limit that repair fills, so
sign-off's electrical check failed both levels on the reset buffer (9 of 8).
In the edits as committed, the group's spare buffer takes the register's reset
pin and the copy's off that net, which keeps its count at eight.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sagato_rcp``
     - ``sagato_rcp_t1``
   * - Cells moved, added, removed
     - 0
     - 0
   * - Nets rerouted, router DRC
     - 10, 0
     - 10, 0
   * - Masks
     - seven: Metal1 to Metal4, Via1 to Via3
     - seven: Metal1 to Metal4, Via1 to Via3
   * - ``func`` setup / hold after the edits, slow / fast (the stage's own timing)
     - +0.409 / +0.061 ns
     - +0.472 / +0.081 ns
   * - Sign-off ``--only frozen,equiv,timing``
     - 10 passed (the same checks)
     - 10 passed (frozen, equiv, parasitics, electrical, slack, corners,
       exceptions, clocks, constrained, sdc)

As before, the rehearsal runs sign-off's frozen, equivalence and timing
checks on the edited layout, not the whole sign-off.
