Timing of the metal-only ECO stage
==================================

The metal-only ECO stage (``flow/metal_eco.tcl``) times the layout on its
own extraction before and after the edits, in both modes at both corners,
through ``time_extracted`` and ``report_slack`` of ``flow/eco_timing.tcl``.
On the release 1.3 rehearsal (``eco/rehearsal.eco`` on the release layout,
final DEF sha256 575a61c6..., ``eco_rehearsal_2.rst``) its figures after the
edits read -0.843 ns of setup and -2.076 ns of hold in ``func`` at the slow
corner. A new session on the database that it wrote, the finish stage and
sign-off all read the layout's own slack. The stage only warned, so its
figures could not be trusted to judge the next edit.

Cause
-----

``time_extracted`` reads ``constraints/func.sdc`` and
``constraints/scan_shift.sdc`` at every call. Their port budgets count from
the clock arrival at one reference register, the one nearest the mean
arrival, which sign-off's SDC procedures pick while the file is read. Under
the router these procedures take that mean over every scene of the session,
those of the other mode included. At the first read the shift mode has no clocks yet,
so ``func`` picks one of its own registers. At the second read, after the
edits, the shift mode's clocks were in place, and the pick for ``clk`` fell on
``spare_g103_flop0/CLK``, a spare flip-flop whose group's gate is shut in
``func``. That pin has no arrival in ``func``, so the 288 ``clk`` port delays
counted from the ideal clock edge, about 2.35 ns early at the slow corner.
``aclk`` has no spare flip-flops and kept its register. The pins below are
those that the ``func`` SDC written from each session names.

.. list-table:: Reference registers of the port budgets in ``func``
   :header-rows: 1

   * - Read
     - ``clk`` (288 port delays)
     - ``aclk`` (346 port delays)
   * - First read of a session
     - ``u_trip[2].u_lane.gate_qv[9]$_DFFE_PN0P_/CLK``
     - ``u_regs.cfg_range_delay[8]$_SDFFE_PP0P_/CLK``
   * - Second read, same session
     - ``spare_g103_flop0/CLK``
     - ``u_regs.cfg_range_delay[8]$_SDFFE_PP0P_/CLK``

The edit itself played no part. The same two reads on the release layout,
with no edit in between (``7_eco.odb``), gave exactly the stage's wrong
figures at the second read (-0.843 ns setup, -2.076 ns hold, TNS -9.873 and
-187.669 ns). All of its failing endpoints in ``func`` (103 on hold at each
corner, 16 on setup at the slow one) had a port at one end of the path. In the
editing session the worst hold path at the slow corner was:

.. code-block:: text

   Startpoint: rx_sample[18] (input port clocked by clk)
   Endpoint: u_skid.in_sample[18]$_DFF_PN0_
      0.000    0.000   clock network delay (propagated)
      0.000    0.000 v input external delay
               0.320   data arrival time
               2.397   data required time
              -2.076   slack (VIOLATED)

In a new session on the written database the same path launches at the
reference register:

.. code-block:: text

      0.000    2.355 ^ u_trip[2].u_lane.gate_qv[9]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
      0.000    2.355 v input external delay
               2.675   data arrival time
               2.397   data required time
               0.278   slack (MET)

The worst setup path in the editing session ended at an output,
``u_trip[1].u_corr.acc_b_word[0]$_DFF_PN0_/Q`` to ``scan_out[10]``, -0.843 ns.
The new session's worst is the read data of ``u_trip[1].u_corr.u_prev``,
+0.361 ns, as in the release.

The copy was timed alike in both sessions, so the clock through the opened
gate and the wires of the touched nets were up to date. At the slow corner
``spare_g059_gate/GCLK`` and ``spare_g059_flop0/CLK`` were reached at 2.330 ns
early and 2.575 ns late in both. Hold into the copy was +0.696 ns at the slow
corner and +0.256 ns at the fast one, setup into it from
``u_skid.queue_count[1]`` +2.621 ns, and setup from it to
``u_skid.queue[2][39]`` +6.767 ns, the same in both sessions.

Fix
---

``time_extracted`` now deletes the clocks of both modes before it reads the
constraints a second time in a session, so that they are read as in a new
session. The first read in a session runs as before. The 7_eco stage decides
on repair from its first read and times a second time only for its report.
Run on a copy of the release ``6_route.odb`` with the change, it found
nothing to fix and wrote a ``7_eco.odb`` byte-identical to the release's,
with ``7_eco.def`` at sha256 575a61c6... and the same ``eco.rpt``. The
database does not hold the timing constraints either: the stage's
``8_metal_eco.odb`` was byte-identical with and without the fix.

The stage now stops with exit 1 when the setup or hold WNS after the edits is
below 0 in any of its four scenes. It lists each missed check with its WNS,
TNS and worst path, and writes neither ``8_metal_eco.odb`` nor its DEF. The
report lines ``nets rerouted``, ``cells added`` and ``router DRC`` are kept.

Figures
-------

"Stage before" is the stage at commit c872797, "new session" a session that
read the stage's database, extracted it and read both constraint files once,
as ``time_extracted`` does, and "stage after" the stage with the fix. All
three ran on the release layout with ``eco/rehearsal.eco`` and wrote the same
DEF (sha256 5e6d00a4...), the one that ``eco_rehearsal_2.rst`` signed off.

.. list-table:: Setup and hold WNS after the edits, in ns
   :header-rows: 1

   * - Mode, corner
     - Setup, stage before
     - Setup, new session
     - Setup, stage after
     - Hold, stage before
     - Hold, new session
     - Hold, stage after
   * - ``func`` slow
     - -0.843
     - +0.361
     - +0.361
     - -2.076
     - +0.182
     - +0.182
   * - ``func`` fast
     - +1.762
     - +2.827
     - +2.827
     - -0.944
     - +0.064
     - +0.064
   * - ``scan_shift`` slow
     - +27.628
     - +27.628
     - +27.628
     - +0.182
     - +0.182
     - +0.182
   * - ``scan_shift`` fast
     - +30.533
     - +30.533
     - +30.533
     - +0.064
     - +0.064
     - +0.064

TNS is 0 in every scene of the new session and of the stage after the fix.
Beyond the table, a trial of the same clock deletion in the editing session
was compared with the new session path by path: the worst three paths of each
path group, kind and corner and the paths to and from the copy (52 paths) had
equal slack to 0.1 ps, and the SDC written from each mode was the same file. The fast hold of +0.064 ns is the stage's extraction; sign-off
reads +0.051 ns.

Self-test
---------

``tests/cases/metal_eco/late_copy.eco`` is the rehearsal's edit with the
copy's data taken through two spare inverters of group g011 at the east edge.
The function stays as it was, and ``_094596_`` and the inverters' output net
each get about 2.7 mm of wire. Fed to the stage on the release layout, it
routed with 0 violations and then stopped with exit 1, writing no database:

.. code-block:: text

   nets rerouted: 11
     _094596_                                     3     2691.3
     eco_far_data                                 2     2665.4
   cells added 0, removed 0, resized 0, moved 0
   router DRC violations: 0, antenna violations: 0
   metal_eco: FAIL, timing after the edits misses in these scenes, so nothing is written:
     func        slow   setup WNS   -0.737 TNS     -0.737, worst path u_skid.queue_count[1]$_DFF_PN0_/Q to spare_g059_flop0/D

``tests/cases/metal_eco/faults.eco`` still stops the stage before routing
with all 17 faults listed.

Not checked
-----------

The stages were run directly, not through make, with three threads or fewer.
The repair branch of the 7_eco stage, where the second read now follows the
repair, did not run, because the release layout has nothing to repair.
Sign-off was not run again, since the rehearsal's DEF is the one that it
passed. The stage fails on setup and hold only: slew, capacitance and fanout
violators are still just counted in its table. A spare flip-flop taken with
its gate left shut has no clock and so no failing path, and the stage does not
catch it. In a new session the shift mode's reference register is also picked
over the scenes of both modes (``spare_g103_flop0/CLK``, which shift mode
clocks). Whether sign-off, which times each mode in a session of its own,
picks the same register was not checked.
