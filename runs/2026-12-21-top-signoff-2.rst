Top sign-off, whole run on the rebuilt top
==========================================

The whole run of ``rxfe_top`` judged the top of commit dc3c835, built on the
routed lane's views with the pin-open lane blockages, and the lane of commit
378f1ad, whose own run had given SIGNOFF PASS. It ran with ``--record``. The
first whole run, on a top built against older lane views, had failed 20
checks, most of them on the mismatch between the top's routing and the lane's
LEF (802 opens at lane pins, 180 supply shorts against the lane's M5
blockage, and parasitics that the timer could not read).

::

    PASS  macros       15 of 15 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.23 % (at most 1.75), 50.6 mV at u_ctram0.u_ram (105.227, 151.104)
            error drop/VSS: power.sources: ['M9', 11.001, 171.99] lies on no wire of VSS
    FAIL  drc          3 of 4 items passed
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (27.28, 136.02) in rxfe_top, (27.28, 136.05) in rxfe_top; stock blocks have none
    SIGNOFF FAIL rxfe_top (not signed off): 27 passed; failed: ir, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - Second whole run
   * - Checks passed
     - 10
     - 27
   * - Setup slack (ps)
     - not timed
     - +18.4 (estimate)
   * - Hold slack (ps)
     - not timed
     - +7.4 (estimate)
   * - Power at the workload (mW, TT)
     - not computed
     - 240.5 (estimate)
   * - Static drop VDD
     - not computed
     - 7.23% (estimate)

The drop sits at the corner-turn SRAM of lane 0, in the SRAM row. The
SRAMs draw their estimated 3 mW and 1.5 mW through their M4 pins and the
macro grid, and the M8 and M9 mesh above the row is fed from bumps that the
grid stage places on a checkerboard. The worst point is 50.6 mV below the
supply, four times the top's share. The VSS rail was not solved, because one
feed point that the grid stage writes lies on no VSS wire. Both are open: the
next attempt needs a denser macro grid over the SRAM row and a feed-point
list drawn from the straps themselves. The two DRC markers lie at lane 0's
north edge, where a top wire meets a lane pin on M5; the router reported no
violation there.

Slack, power and IR rest on the SRAMs' typical-only views with a 10%
derate, so they are estimates.
