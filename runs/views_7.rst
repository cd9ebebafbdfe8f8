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

``make views-loads`` and ``make views-loads LEVEL=sagato_rcp_t1`` then timed
every model against the flat block with 0, 20 and 100 fF on each output, side
by side in 20 min 11 s and 11 min 52 s: all 18 comparisons of each level stay
within the bar, at most +0.0043 and -0.0201 ns (``sagato_rcp``) and +0.0034
and -0.0201 ns (``sagato_rcp_t1``).

The rehearsals on these layouts are in ``eco_rehearsal_4.rst``.
