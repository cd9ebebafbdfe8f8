Hand-off views of release 1.5
=============================

``make views`` and ``make views LEVEL=sagato_rcp_t1`` (commit a2df360, on the
release 1.5 layouts, final DEF sha256 ddefd390... and 5000104b...) wrote the
views of both levels into ``build/views`` and ``build/sagato_rcp_t1/views``
and read each back, side by side, in 23 min 6 s and 12 min 21 s. The abstract
LEFs' 323 signal pins equal each level's pin file (``check_pins.py`` on the
LEF). The constraints name no instance now, so the models carry only the
exceptions of the reset ports.

Every model was measured against the flat block at 10 fF on each output, and
all 12 stay within the bar of +0.010 / -0.100 ns:

.. code-block:: text

   sagato_rcp
   func slow: 1240 checks, most optimistic +0.0003 ns (scan_out[12] fall output hold), most pessimistic -0.0201 ns (rx_burst[22] rise input hold), 0 outside the limits: PASS
   func typ: 1240 checks, most optimistic +0.0002 ns (m_axis_tdata[5] rise output setup), most pessimistic -0.0201 ns (rx_burst[11] fall input hold), 0 outside the limits: PASS
   func fast: 1240 checks, most optimistic +0.0001 ns (afc_word[8] rise output hold), most pessimistic -0.0201 ns (rx_burst[10] rise input hold), 0 outside the limits: PASS
   scan_shift slow: 1240 checks, most optimistic +0.0003 ns (scan_out[12] fall output setup), most pessimistic -0.0201 ns (rx_burst[22] rise input hold), 0 outside the limits: PASS
   scan_shift typ: 1240 checks, most optimistic +0.0002 ns (m_axis_tdata[5] rise output hold), most pessimistic -0.0201 ns (rx_burst[11] fall input hold), 0 outside the limits: PASS
   scan_shift fast: 1240 checks, most optimistic +0.0001 ns (afc_word[9] fall output hold), most pessimistic -0.0201 ns (rx_burst[10] rise input hold), 0 outside the limits: PASS
   sagato_rcp_t1
   func slow: 1240 checks, most optimistic +0.0003 ns (m_axis_tdata[1] rise output hold), most pessimistic -0.0201 ns (rx_burst[22] rise input hold), 0 outside the limits: PASS
   func typ: 1240 checks, most optimistic +0.0001 ns (afc_word[22] fall output hold), most pessimistic -0.0201 ns (aresetn fall input max_delay), 0 outside the limits: PASS
   func fast: 1240 checks, most optimistic +0.0001 ns (afc_word[3] rise output hold), most pessimistic -0.0201 ns (rst_n rise input max_delay), 0 outside the limits: PASS
   scan_shift slow: 1240 checks, most optimistic +0.0003 ns (m_axis_tdata[1] rise output setup), most pessimistic -0.0201 ns (rx_burst[22] rise input hold), 0 outside the limits: PASS
   scan_shift typ: 1240 checks, most optimistic +0.0001 ns (afc_word[0] fall output hold), most pessimistic -0.0201 ns (rx_sample[22] rise input hold), 0 outside the limits: PASS
   scan_shift fast: 1240 checks, most optimistic +0.0001 ns (afc_word[4] rise output hold), most pessimistic -0.0201 ns (rx_burst[13] fall input hold), 0 outside the limits: PASS

Not run: ``make views-loads`` (the models at 0, 20 and 100 fF), whose last
runs are on release 1.3's and 1.4's layouts (``views_loads_1_3.rst``,
``views_6.rst``).

``make rehearsal`` was started on both levels and stopped at the edit, before
writing anything: ``eco/rehearsal.eco`` and ``eco/sagato_rcp_t1_rehearsal.eco``
name gates of the release 1.3 and 1.4 netlists (``sg13g2_xor2_1 _207119_ has no
pin B1``), which synthesis of the release 1.5 RTL names otherwise. The
rehearsals stand on the earlier layouts until their edits are written again
for release 1.5's netlists.
