Timing models of release 1.3 at other output loads
==================================================

The hand-off timing models of release 1.3 (``runs/views_5.rst``, commit
9e4278d, on the layout of final DEF sha256 575a61c6...) are written and
checked with 10 fF on every output, the load of the block SDC. ``make
views-loads`` times the flat block again with 0, 20 and 100 fF on every
output, in a session of its own for each load, mode and corner, and reads
back the six models against it. A model's slack may exceed the flat block's
by at most 0.010 ns and fall short of it by at most 0.100 ns.

Run
---

The check ran from a clean clone of commit c872797 in
``build/h2_clone`` (``git clone /work/main``, ``git checkout c872797``),
whose ``Makefile`` has the rule as the releases before it used it:

.. code-block:: text

   taskset -c 13,14 make views-loads VIEWS_DIR=/var/cache/sagato_build/h2_views \
       VIEWS_LOADS_DIR=/var/cache/sagato_build/h2_loads/loads_1_3

The rule writes its logs into ``VIEWS_DIR/logs``. To leave the release views
in ``build/views`` as they are, ``VIEWS_DIR`` named a folder of links to
them (netlist, LEF, the three SPEFs, the six models and the two model SDCs)
with a logs folder of its own, and ``VIEWS_LOADS_LIBS`` kept its default, the
same folder, so the models under test are those of ``build/views``. A listing
of ``build/views`` with times, taken before and after, is unchanged. The
rule runs the six sessions of a load side by side; here they shared two
cores, and the run took 1 h 10 min (exit status 0).

Result
------

All 18 comparisons passed, 1,240 checks each, none outside the limits.
Difference of slack, model minus flat, in ns; a positive difference is
optimistic.

.. list-table:: Each load, mode and corner
   :header-rows: 1

   * - Load (fF)
     - Mode
     - Corner
     - Most optimistic
     - Most pessimistic
     - Outside, verdict
   * - 0
     - ``func``
     - slow
     - +0.0006 (``afc_word[9]`` rise output hold)
     - -0.0201 (``rx_burst[18]`` fall input hold)
     - 0, PASS
   * - 0
     - ``func``
     - typ
     - +0.0007 (``s_axil_rdata[7]`` rise output hold)
     - -0.0201 (``aresetn`` fall input max_delay)
     - 0, PASS
   * - 0
     - ``func``
     - fast
     - +0.0006 (``afc_word[9]`` rise output hold)
     - -0.0201 (``rx_burst[19]`` fall input hold)
     - 0, PASS
   * - 0
     - ``scan_shift``
     - slow
     - +0.0007 (``s_axil_rdata[4]`` rise output hold)
     - -0.0201 (``rx_burst[18]`` fall input hold)
     - 0, PASS
   * - 0
     - ``scan_shift``
     - typ
     - +0.0006 (``afc_word[9]`` rise output hold)
     - -0.0201 (``rx_burst[16]`` rise input hold)
     - 0, PASS
   * - 0
     - ``scan_shift``
     - fast
     - +0.0006 (``afc_word[6]`` rise output hold)
     - -0.0201 (``m_axis_tready`` rise input setup)
     - 0, PASS
   * - 20
     - ``func``
     - slow
     - +0.0008 (``s_axil_rdata[7]`` fall output setup)
     - -0.0201 (``rx_burst[18]`` fall input hold)
     - 0, PASS
   * - 20
     - ``func``
     - typ
     - +0.0008 (``s_axil_rdata[7]`` fall output setup)
     - -0.0201 (``aresetn`` fall input max_delay)
     - 0, PASS
   * - 20
     - ``func``
     - fast
     - +0.0007 (``s_axil_rdata[7]`` fall output setup)
     - -0.0201 (``rx_burst[19]`` fall input hold)
     - 0, PASS
   * - 20
     - ``scan_shift``
     - slow
     - +0.0007 (``afc_word[14]`` fall output setup)
     - -0.0201 (``rx_burst[18]`` fall input hold)
     - 0, PASS
   * - 20
     - ``scan_shift``
     - typ
     - +0.0008 (``s_axil_rdata[7]`` rise output setup)
     - -0.0201 (``rx_burst[16]`` rise input hold)
     - 0, PASS
   * - 20
     - ``scan_shift``
     - fast
     - +0.0007 (``s_axil_rdata[7]`` fall output setup)
     - -0.0201 (``m_axis_tready`` rise input setup)
     - 0, PASS
   * - 100
     - ``func``
     - slow
     - +0.0040 (``s_axil_rdata[7]`` rise output setup)
     - -0.0201 (``rx_burst[18]`` fall input hold)
     - 0, PASS
   * - 100
     - ``func``
     - typ
     - +0.0042 (``s_axil_rdata[7]`` rise output setup)
     - -0.0201 (``aresetn`` fall input max_delay)
     - 0, PASS
   * - 100
     - ``func``
     - fast
     - +0.0041 (``s_axil_rdata[7]`` rise output setup)
     - -0.0201 (``rx_burst[19]`` fall input hold)
     - 0, PASS
   * - 100
     - ``scan_shift``
     - slow
     - +0.0040 (``s_axil_rdata[7]`` rise output setup)
     - -0.0201 (``rx_burst[18]`` fall input hold)
     - 0, PASS
   * - 100
     - ``scan_shift``
     - typ
     - +0.0044 (``s_axil_rdata[7]`` rise output setup)
     - -0.0201 (``rx_burst[16]`` rise input hold)
     - 0, PASS
   * - 100
     - ``scan_shift``
     - fast
     - +0.0041 (``s_axil_rdata[7]`` rise output setup)
     - -0.0201 (``m_axis_tready`` rise input setup)
     - 0, PASS

.. list-table:: Range by kind of check over both modes and the three corners
   :header-rows: 1

   * - Output load
     - Output setup
     - Output hold
     - Input setup and hold
     - ``rst_n``, ``aresetn``
   * - 0 fF
     - -0.0008 to +0.0002
     - -0.0001 to +0.0007
     - -0.0201 to -0.0199
     - -0.0201 to -0.0199
   * - 10 fF (``views_5.rst``)
     - -0.0001 to +0.0002
     - -0.0001 to +0.0001
     - -0.0201 to -0.0199
     - -0.0201 to -0.0199
   * - 20 fF
     - +0.0001 to +0.0008
     - -0.0007 to +0.0000
     - -0.0201 to -0.0199
     - -0.0201 to -0.0199
   * - 100 fF
     - +0.0007 to +0.0044
     - -0.0038 to -0.0005
     - -0.0201 to -0.0199
     - -0.0201 to -0.0199

The most optimistic check at any load is output setup of ``s_axil_rdata[7]``
rising at 100 fF, +0.0044 ns in ``scan_shift`` at the typical corner, within
the limit of +0.010 ns. The most pessimistic is -0.0201 ns, the 0.020 ns
allowance that the margins add to every input check, far inside the limit of
-0.100 ns. As in releases 1.1 and 1.2, output setup grows optimistic and
output hold pessimistic with the load, by a few picoseconds at 100 fF, and
input checks do not move. Release 1.2's models gave +0.0006 to +0.0039 ns
for output setup and -0.0035 to -0.0005 ns for output hold at 100 fF
(``runs/views_4.rst``).

Verdict: the release 1.3 models hold the views' limits of +0.010 / -0.100 ns
at 0, 20 and 100 fF on the outputs, in both modes at the three corners.

Not checked
-----------

Loads above 100 fF, a load on some outputs only, and input transitions other
than the ideal one were not run. The 10 fF row is that of the ``make views``
run of ``views_5.rst``, not of this run. No self-test ran here;
``runs/views_3.rst`` records the raw model failing this rule.
