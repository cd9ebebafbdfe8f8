Power by unit of release 1.5, both levels
=========================================

``scripts/power_breakdown.py`` split the power of each level's release 1.5
sign-off by unit, as ``power_1_2.rst`` and ``power_1_3.rst`` did for earlier
releases. The inputs are the sign-off folders of the release runs of
``release_1_5.rst``, each in its clean clone of 2ee7edd: final DEF sha256
ddefd390fb994531... (``sagato_rcp``) and 5000104b8351ce2c...
(``sagato_rcp_t1``). The scripts are those of 2ee7edd. For each level:

.. code-block:: text

   S=build/signoff/LEVEL        # in the release run's clean clone of 2ee7edd
   LIB=/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
   POWER_SHARE_DB=$S/layout/final.odb POWER_SHARE_SPEF=$S/parasitics/typ_1p20V_25C.spef \
   POWER_SHARE_ACTIVITY=$S/activity/activity.tcl POWER_SHARE_PORT_SDC=$S/power/ports.sdc \
   POWER_SHARE_LIBERTY="$LIB $S/power/macro0.lib $S/power/macro1.lib" POWER_SHARE_OUT=clock_share.tsv \
     openroad -no_init -no_splash -threads 4 -exit scripts/power_clock_share.tcl
   LEVEL=LEVEL HIERARCHY_PREFIX=PREFIX python3 scripts/power_breakdown.py --power $S/power \
     --activity $S/activity/activity.tcl --netlist $S/layout/final.v --liberty $LIB \
     --clock-share clock_share.tsv --clock-port clk --clock-port aclk --duration-ns END --out out

``PREFIX`` is empty for ``sagato_rcp`` and ``u_rcp.`` for the derivative.
``END`` is the end of the workload run, the second figure of the ``SIGNOFF
reset`` line of ``activity/run.log``: 75880 ns and 75304 ns. The two runs
took 2 min 34 s and 1 min 5 s. Both close on the power table: the unit rows
and the kind rows each add up to 72.3196 mW and 54.2715 mW, 0.0000% from
the sign-off's total, and the script's own power session gives the same
totals. The eight tables that the script wrote for ``sagato_rcp`` are equal,
byte for byte, to those of the earlier run on the record run's layout
(the same final DEF) that ``release_1_5.rst`` quotes.

.. list-table:: Power by unit, mW, typical corner, workload run
   :header-rows: 1

   * - Unit
     - ``sagato_rcp`` 1.3 and 1.4
     - ``sagato_rcp`` 1.5
     - ``sagato_rcp_t1`` 1.4
     - ``sagato_rcp_t1`` 1.5
   * - Skid buffer, with its two SRAMs
     - 11.98
     - 12.08
     - 12.20
     - 12.32
   * - Burst fitter
     - 11.65
     - 11.85
     - 11.71
     - 11.85
   * - Lane control
     - 1.03
     - 1.04
     - 0.85
     - 0.85
   * - Trip lanes, 1 and 2
     - 12.73, 12.49
     - 12.64, 12.64
     - 12.67
     - 12.64
   * - Correlators, 1 and 2, with their SRAMs
     - 1.61, 1.54
     - 1.60, 1.55
     - 1.61
     - 1.61
   * - Moment estimators, 1 and 2
     - 0.12, 0.13
     - 0.12, 0.13
     - 0.12
     - 0.13
   * - Unfolder, with its SRAM
     - 0.09
     - 0.09
     - 0.04
     - 0.04
   * - Stream output
     - 0.37
     - 1.01
     - 0.38
     - 1.02
   * - Registers
     - 0.90
     - 1.26
     - 0.73
     - 1.00
   * - Reset synchronizers
     - 0.03
     - 0.03
     - 0.03
     - 0.03
   * - Spares
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Clock tree, clock gates included
     - 15.34
     - 16.28
     - 11.57
     - 12.79
   * - Total
     - 70.00
     - 72.32
     - 51.89
     - 54.27

The earlier columns are those of ``README.rst`` (release 1.3, and the
derivative's release 1.4 record run).

Where the 2.4 mW of the derivative went
---------------------------------------

The derivative's rise has the make-up of ``sagato_rcp``'s. Three rows carry
2.13 mW of it:

* Stream output, +0.64 mW: the record stage's data register
  (``u_rcp.u_stream.stage_data``, 128 flip-flops) draws 0.637 mW, all of it
  at its clock pins. The clock reaches it every cycle, and its outputs
  change in 0.03% of cycles per bit.
* Registers, +0.27 mW: the committed set's two banks
  (``u_rcp.u_regs.committed_bank``, 202 flip-flops on ``aclk``) draw 0.543
  mW, again at their clock pins. Their content changes only at a write or a
  ``COMMIT``.
* Clock tree, +1.22 mW. The script gives the tree as one row, so it does not
  say which branches grew. The tree now also drives the 330 flip-flops
  above, and the derivative's layout is new (a placement density of 0.50).

The skid buffer (+0.12 mW) and the burst fitter (+0.14 mW) take the rest;
the script does not split those two rises further. In ``sagato_rcp`` the
same two banks hold 266 flip-flops and draw 0.719 mW, and the stage 0.624
mW.

Neither bank has a clock gate. Synthesis inferred none for the enable that
refreshes the bank not in use, and the record stage loads on every cycle.
Their clock pins draw 1.34 mW at ``sagato_rcp`` and 1.18 mW at the
derivative, which a clock gate in front of each would save in part, with
part of the tree's power on top. Gating them would change the RTL and the
layout, so it stays a power candidate in ``README.rst``. It was not tried.

Other figures of the derivative's run
-------------------------------------

.. code-block:: text

   register clock pins, internal             15.706 mW  (28.9%)
   clock tree cells, internal and switching  12.785 mW  (23.6%)
   SRAM, internal and switching               9.283 mW  (17.1%)
   FIGURE ungated clk flops 2618, clock-pin power per flop 4.470 uW
   FIGURE ungated banks changing in at most 1% of cycles: 72 banks, 770 bits, 3.195 mW, clock pins 3.176 mW

69.0% of its 10,040 flip-flops sit behind a clock gate. In ``sagato_rcp``
the ungated banks that change in at most 1% of cycles are 86 banks of 1,153
bits, 4.973 mW.
