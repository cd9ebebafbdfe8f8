Synthesis at TRIPS = 1, 2 and 3
===============================

The RTL of commit aa77b11 was synthesized three times with ``tools/synth.tcl``
(slow corner, 1.08 V and 125 C, technology LEF for wire loads, registers kept
as written), changing only ``TRIPS``. Scan is not yet in these figures. Scan
replaces each register by its scan twin, about 15 um2 larger, so the scan
column adds 15 um2 a register. The outline follows the plan's derivation: 18%
for the clock tree and repair, 66% utilization, a 3:2 core and a 40 um margin.

.. list-table::
   :header-rows: 1

   * - TRIPS
     - Cells
     - Registers
     - Macros
     - Macro area (mm2)
     - Cell area (mm2)
     - With scan (mm2)
     - Placed (mm2)
     - Die (mm2)
   * - 1
     - 79,658
     - 9,390
     - 6
     - 0.793
     - 1.115
     - 1.256
     - 2.275
     - 3.7
   * - 2
     - 126,151
     - 13,608
     - 9
     - 1.243
     - 1.720
     - 1.924
     - 3.513
     - 5.7
   * - 3
     - 173,316
     - 17,833
     - 13
     - 1.844
     - 2.334
     - 2.601
     - 4.913
     - 7.9

TRIPS = 3 needs a die over the 7 mm2 ceiling, as the review foresaw (its cells
with scan would have to stay under 2.1 mm2). Of the two that fit, TRIPS = 2 is
nearer the planned 105,000 cells (21,000 over, against 25,000 under for
TRIPS = 1), so TRIPS stays 2.

At TRIPS = 2 the count is 20% over the plan's estimate. The moment estimator's
two pipelined CORDICs (about 12,000 cells a trip) and the fitter's 64 captured
burst samples with their mixers (17,500 cells) are larger than the plan
assumed. Of the 126,151 cells, 19,794 are buffers and inverters. The planned
size in the specification is corrected to about 126,000 cells. The locked cell
ceiling of 210,000 leaves room for this.

The synthesis tool's plain report, with ideal clocks and wires by fan-out
alone, showed -2.15 ns on the moment CORDIC stages. Its own layout estimate
met 8 ns with 0.17 ns to spare, and placement confirmed it (``place_1``).
