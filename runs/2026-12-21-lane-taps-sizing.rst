Lane sizing: TAPS from the first synthesis and the trial placement
==================================================================

The lane's cell estimate of 73,000 is as placed, so ``TAPS`` was set from the
trial placement with scan, not from synthesis alone (review finding R9).

The first synthesis of ``rxfe_lane`` at ``TAPS`` = 10, on the RTL of the first
complete datapath, gave 50,498 cells (7,464 registers, 6,917 um2) with
registers kept and the same polarity. Its estimate missed ``core_clk`` by 44 ps
on the adaptation product to the step accumulate. At ``TAPS`` = 11 synthesis
gave 58,270 cells and the trial placement with scan 61,517 cells (9,464 um2,
69.9% of the core), WNS +10.6 ps at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Synthesized cells
     - Placed cells with scan
     - Placed WNS at SS (ps)
   * - 10
     - 50,498
     - not placed
     - estimate -44
   * - 11
     - 58,270
     - 61,517
     - +10.6

Placement and repair added about 6% to the synthesized count. At ``TAPS`` =
10 the placed lane would hold about 53,500 cells, so no value in the
accepted range of 5 to 11 reaches 73,000, and 11 comes nearest. ``TAPS`` is
11. The later RTL, after the datapath's timing restructure, synthesized to
57,717 cells and placed to 60,479 (``runs/README.rst``).
