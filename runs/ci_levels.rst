CI at both levels
=================

CI now builds and checks the layout of both levels, and runs ``signoff run
--early`` on each level's placed layout. The early run had been dropped while
the placed layout was release 1.1's, whose netlist lacked the spare
flip-flops that later constraints name. Every release since 1.3 is built
from its own synthesis, so that reason no longer holds. Before this change
CI ran only the derivative's bench, coverage and mutants, and a change to
the shared flow scripts or constraints could break the derivative's layout
without a failing landing.

Each new piece was run on its own, with ``/usr/bin/time -v``, on the RTL,
flow and constraints of commit 7120ca2, in one clone. The layouts were built
on four threads (``THREADS=4``, as ``CI_THREADS`` sets). A release sign-off
of ``sagato_rcp`` on ten cores shared the machine until the derivative's
second check run began (load average 15 to 24), so the times marked below
are upper figures. Peak memory is the largest sum of resident memory over
the run's processes, sampled every 2 s.

.. list-table:: CI pieces, each run alone
   :header-rows: 1

   * - Piece
     - Command
     - Wall time
     - Peak memory
     - Result
   * - ``sagato_rcp`` synthesis to placement
     - ``make THREADS=4 synth place``
     - 83 s (loaded)
     - 1.2 GB
     - 127,906 cells
   * - ``sagato_rcp`` early sign-off
     - ``make early``
     - 298 s (loaded)
     - 0.8 GB
     - PARTIAL, lock, sdc, constrained and exceptions pass
   * - ``sagato_rcp`` clock tree to GDS
     - ``make THREADS=4 gds``
     - 188 s (loaded)
     - 3.0 GB
     - 1 gcell over capacity, 0 after hold repair
   * - ``sagato_rcp`` checks, five at a time
     - ``CI_LAYOUT``, ``-j5``
     - 1,021 s (loaded)
     - 19.4 GB
     - every check passes
   * - ``sagato_rcp_t1`` synthesis to GDS
     - ``make LEVEL=sagato_rcp_t1 THREADS=4 synth gds``
     - 247 s (loaded)
     - 3.8 GB
     - 81,134 cells, 142 gcells over capacity
   * - ``sagato_rcp_t1`` early sign-off
     - ``make LEVEL=sagato_rcp_t1 early``
     - 199 s (loaded)
     - 0.6 GB
     - PARTIAL, lock, sdc, constrained and exceptions pass
   * - ``sagato_rcp_t1`` checks, five at a time
     - ``CI_LAYOUT``, ``-j5``
     - 604 s
     - 10.9 GB
     - check-route and layout-signoff fail, the rest pass
   * - ``sagato_rcp_t1`` function group
     - ``make LEVEL=sagato_rcp_t1 function``
     - 537 s
     - 1.6 GB
     - PARTIAL, lock, design, bench, coverage and mutants pass
   * - ``sagato_rcp`` function track up to the mutant tests
     - ``make ci-function``
     - 1,094 s
     - 2.0 GB
     - the function group passes in 656 s, the mutant tests fail
   * - the rest of that track
     - ``make -k prove-release prove-release-selftest power-breakdown-selftest``
     - 357 s
     - 0.6 GB
     - the proof against release 1.2 and its self-test fail
   * - mutant tests at release 1.4 (ad89976)
     - ``make mutant-tests``
     - 495 s
     - 0.5 GB
     - ``MUTANT TESTS PASS: 28 checks``

The early run used about 1.3 cores on its two. It runs beside the clock
tree and routing, which take longer at ``sagato_rcp``, so it adds no time to
the layout track.

Thread count
------------

The derivative built from release 1.4 (commit ad89976) on four threads gave
the final DEF of the release run, sha256 26e2087048f01a31..., which was built
on eight, so at that level CI's four threads judge the same layout as ``make
signoff``. ``sagato_rcp`` was not compared.

The derivative at 7120ca2
-------------------------

The derivative's layout fails two of its CI checks at 7120ca2. Its
synthesis gives 81,134 cells against release 1.4's 80,434, and the routed
utilization rises from 65.6% to 66.7% (cells 1.502 mm2). The first global
route left 144 gcells over the derated capacity, the two rounds of padding
156 and hold repair 142, against 1, 0 and 0 at release 1.4:

.. code-block:: text

   congestion round 1: 144 gcells over capacity, 1124 cells padded
   congestion round 2: 156 gcells over capacity, 1110 cells padded
   gcells over capacity: 156
   gcells over capacity after repair: 142
   route check: gcells over the derated capacity: 156 after the global route, 142 after repair, 0 listed

Of the 142, 130 are horizontal and 12 vertical, over by 227 tracks in all
and by at most 4 each. All lie between x = 0 and 504 um and between y = 734
and 857 um, in and around the skid channel between the two skid SRAMs,
where the ``rx_`` ports enter. The detailed router still ended with 0 violations, and
the flow's own slack is +0.450 ns setup at the slow corner and +0.106 ns hold
at the fast one.

The sign-off groups of ``layout-signoff`` fail on one pin over the
capacitance limit at the slow corner, in both modes:

.. code-block:: text

   capacitance/func/slow_1p08V_125C        1 pins over; worst _106967_/Y 301.6 fF (at most 300)
   capacitance/scan_shift/slow_1p08V_125C  1 pins over; worst _106967_/Y 301.6 fF (at most 300)

The floorplan, pin, spare-cell, unrouted-net, TopMetal2, clock tree, lane
path and utilization checks, the equivalence proof (first try, 88 s), the
scan shift and four-state runs and every self-test pass. The derivative's
function group passes, with five survivors among the mutants (90, 95, 106,
107 and 110) where release 1.4 had three (103, 104 and 107).

``sagato_rcp`` at 7120ca2 leaves 1 gcell over capacity after global routing
and 0 after hold repair, within the 7 of its pending row, and every check of
its layout track passes. Its final DEF is no longer release 1.3's, because
the RTL changed.

Two checks of the function track, which CI already ran, fail at 7120ca2 as
well. One patch of the mutant tests no longer applies to the changed skid
buffer:

.. code-block:: text

   MUTANT TESTS FAIL: skid_drop_wrap.patch does not apply: 1 out of 1 hunk FAILED

The proof against release 1.2 leaves 2,597 of 49,072 bits unproved, in the
registers that the RTL change rewrote (the record FIFO and stream, the
committed set in ``u_ctrl``, the counters, the high-water mark and the worst
release latency), and its self-test stops because the unchanged RTL does not
pass:

.. code-block:: text

   prove-release FAIL: 472 registers paired (13910 bits), 429 proved; 14 outputs paired, 14 proved; ... 46475 of 49072 bits proved; 70 problems
   prove-release FAIL: the unchanged release 1.3 RTL does not pass, so the self-test shows nothing

Estimate for a clean clone
--------------------------

The four tracks start together. For the first five minutes they hold about
16 threads: two function groups on three cores each, two layouts on four
threads and the two early runs on about 1.3 cores each. The checks of each
routed layout then run five at a time, and the sign-off groups among them
take five cores of their own, so the machine is oversubscribed about twice
while both levels are checked. The two check phases peak at 19.4 and 10.9
GB and the function tracks at about 2 GB each, so the whole stays under 35
GB of the 47 even where the peaks meet.

The mutant tests at first ran in ``sagato_rcp``'s function track, which then
took 25 to 31 minutes alone (662 s to the end of the function group, about
330 s for the proof against release 1.2 and its self-test, and the mutant
tests). They now follow the derivative's function group, so the tracks take
about these times alone:

.. list-table:: Tracks alone, from the pieces
   :header-rows: 1

   * - Track
     - Pieces
     - Minutes
   * - ``ci-layout``
     - 83 s to placement, 188 s to GDS (the early run beside it), 1,021 s of checks
     - 22
   * - ``ci-derivative-layout``
     - 247 s to GDS, 604 s of checks
     - 14
   * - ``ci-function``
     - 662 s, then about 330 s of proofs
     - 17
   * - ``ci-derivative``
     - 537 s, then 495 s of mutant tests
     - 17

Side by side, CI is expected to take 30 to 45 minutes when each equivalence
proof answers on its first try. A try without an answer adds up to 8
minutes to its track, and 16 such tries end the check after 128 minutes, so
a run stays under the limit of 180 minutes.

The clean clone
---------------

``.ci/run`` on a clean clone of 272114c (release 1.5 with its record), with an
empty ``HOME`` and nothing else on the machine, passed in 1,382 s (23 min 2 s),
under the estimate above. Both early runs ended in ``SIGNOFF PARTIAL`` with
their four checks passing, both route checks passed against the listed
counts, both equivalence proofs passed on their first try, the reset tear run
passed at both levels, and the derivative's routed utilization was 66.3%.

At 7120ca2 the pieces above also showed what release 1.5 then mended: the
derivative's overflow, which a placement density of 0.50 cleared, the mutant
patch that no longer applied and the proof against release 1.2. The
derivative's capacitance miss of 301.6 fF was on the layout at density 0.56;
the release 1.5 layout passes electrical. In the release run at 2ee7edd
(``release_1_5.rst``) the capacitance items report 0 pins over in both
modes, and the pin that they name as worst is a skid SRAM output,
``u_rcp.u_skid.u_ram_hi.u_mem/B_DOUT[12]``, at 51.44 fF against its limit
of 64 fF at the slow corner.
