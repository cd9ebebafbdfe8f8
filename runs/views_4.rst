Hand-off views of release 1.2
=============================

``make views`` (commit 59c41bd, with the layout of ``eco_1_2.rst``, final DEF
sha256 00242532...) wrote the views of release 1.2 into ``build/views`` and
read each back. It took 33 minutes beside a sign-off run and a DRC run.

Abstract
--------

The abstract LEF of release 1.2 and one written by the same script from the
base's final DEF (release 1.1, sha256 b07a623f...) are the same file, byte for
byte (``cmp``), so the pins and obstructions are those of release 1.1:
325 pins, two of them the TopMetal1 supply pins, with blockages on Metal1 to
Metal5. The script is unchanged since the release 1.1 commit, so this LEF also
equals the one of ``views_2.rst``. The 323 signal pins equal ``flow/pins.tsv``
(``check_pins.py`` on the LEF).

Timing models
-------------

The first run stopped in the comparison of the models: the block SDC now
names two spare flip-flops' scan inputs for the multicycle paths of
``constraints/register_capture.sdc``, and the top under which a model is
read has no such pins. ``scripts/compare_views.tcl`` now leaves lines that
name the block's own pins to the model and counts them in its report (three
lines in ``func``).

.. code-block:: text

   func slow: 1240 checks, most optimistic +0.0001 ns (afc_word[8] rise output hold), most pessimistic -0.0201 ns (rx_burst[5] rise input hold), 0 outside the limits: PASS
   func typ: 1240 checks, most optimistic +0.0001 ns (afc_word[20] rise output hold), most pessimistic -0.0201 ns (rx_burst[17] fall input hold), 0 outside the limits: PASS
   func fast: 1240 checks, most optimistic +0.0001 ns (afc_word[9] rise output hold), most pessimistic -0.0201 ns (rx_burst[8] rise input hold), 0 outside the limits: PASS
   scan_shift slow: 1240 checks, most optimistic +0.0001 ns (afc_word[3] rise output hold), most pessimistic -0.0201 ns (rx_burst[5] rise input hold), 0 outside the limits: PASS
   scan_shift typ: 1240 checks, most optimistic +0.0001 ns (afc_word[17] rise output hold), most pessimistic -0.0201 ns (rx_burst[17] fall input hold), 0 outside the limits: PASS
   scan_shift fast: 1240 checks, most optimistic +0.0001 ns (afc_word[7] fall output hold), most pessimistic -0.0201 ns (rx_burst[8] rise input hold), 0 outside the limits: PASS

Every check of every model lies within +0.0001 / -0.0201 ns of the flat
block, inside the bar of +0.010 / -0.100 ns. The raw ``func`` models, before
their margins, were up to 7.65 ns pessimistic at ``s_axil_wdata[6]`` (fast
corner): the register port now has setup and hold arcs to ``clk`` at the
two spare flip-flops, which the model writer times on the next ``clk`` edge,
without the multicycle path. The margins move those arcs by the measured
difference, as they do every arc.

Other output loads
------------------

``make views-loads`` (commit 874df98, 22 minutes, six sessions side by side
on one thread each) timed the release 1.2 block and read back the six models
above with 0, 20 and 100 fF on every output, in place of the SDC's 10 fF.
All 18 comparisons passed the bar (+0.010 / -0.100 ns), 1,240 checks each.
Difference of slack, model minus flat, in ns, over both modes and all three
corners; a positive difference is optimistic.

.. list-table::
   :header-rows: 1

   * - Output load
     - Output setup
     - Output hold
     - Input setup and hold
     - ``rst_n``, ``aresetn``
   * - 0 fF
     - -0.0008 to +0.0001
     - -0.0001 to +0.0007
     - -0.0201 to -0.0199
     - -0.0200
   * - 20 fF
     - +0.0000 to +0.0010
     - -0.0008 to +0.0000
     - -0.0201 to -0.0199
     - -0.0200
   * - 100 fF
     - +0.0006 to +0.0039
     - -0.0035 to -0.0005
     - -0.0201 to -0.0199
     - -0.0200

The worst, +0.0039 ns, is output setup of ``s_axil_rdata[20]`` rising at
100 fF, slow corner, ``scan_shift`` mode; the ranges are those that
``views_3.rst`` gives for release 1.1 to within 0.0001 ns.
