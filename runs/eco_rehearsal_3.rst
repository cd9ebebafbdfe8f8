Metal-only ECO rehearsal on sagato_rcp_t1
=========================================

``make rehearsal LEVEL=sagato_rcp_t1`` ran ``eco/sagato_rcp_t1_rehearsal.eco``
through the metal-only ECO stage on the derivative's layout, built from a
clean clone of commit 09e24b2 (final DEF sha256 26e20870..., the layout of
``signoff_7.rst``), and judged the result with
``signoff/sagato_rcp_t1_rehearsal.toml`` on ``frozen``, ``equiv`` and the
timing group, in 15 min 41 s. It is the first run of the stage with its own
timing fixed (``metal_eco_timing.rst``).

The edit is the one of ``eco_rehearsal_2.rst`` on the derivative's names: a
copy of ``u_rcp.u_skid.queue[2][16]`` on ``spare_g044_flop0``, the nearest of
the skid queue's registers to a group (17 um), which takes ``_134435_/B1``,
one of the register's two loads besides its scan successor. The group's gate
is opened by ``spare_g044_inv0`` on the group's tie.

.. code-block:: text

   nets rerouted: 8
   cells added 0, removed 0, resized 0, moved 0
   router DRC violations: 0, antenna violations: 0

   after the edits
   mode        corner  setup WNS  setup TNS   hold WNS   hold TNS   slew    cap fanout
   func        slow        0.322      0.000      0.181      0.000      0      0      0
   func        fast        2.904      0.000      0.087      0.000      0      0      0
   scan_shift  slow       28.382      0.000      0.181      0.000      0      0      0
   scan_shift  fast       30.870      0.000      0.087      0.000      0      0      0

     net                                       setup before   hold before   setup after    hold after
     _066236_                                         3.868         0.255         3.752         0.249
     eco_rehearsal_copy                                   -             -         6.767         0.196
     u_rcp.u_skid.queue\[2\]\[16\]                    6.748         0.189         6.698         0.182

   masks changed: Metal1, Via1, Metal2, Via2, Metal3
   base layers: unchanged
   metal-only: pass

   PASS  frozen       5 of 5 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 287 s
   PASS  slack        39 of 39 items passed, 427 s
   PASS  clocks       16 of 16 items passed, 732 s
   figures: period_ns=8 setup_slack_ns=0.2911 hold_slack_ns=0.086212 ...

The stage's own figures after the edit are those of the layout before it
(the flow's ECO stage read +0.322 and +0.087 ns), and sign-off's slack on the
edited layout equals the record's (+0.291 and +0.086 ns), so the copy costs
nothing at the block's worst paths. The edit changed five masks, Metal1 to
Metal3 and Via1 and Via2, two fewer than on ``sagato_rcp`` (``eco_rehearsal_2.rst``),
since all eight nets stayed on Metal2 and Metal3.

``make check-spares`` on the edited layout passes and notes that, with three
spares taken, the nearest gate cell is now 230.6 um from one point of the rows,
against the plan's 165 um. Sign-off's whole run, ``make equiv`` with register
names and the scan shift check were not run on the edited layout.
