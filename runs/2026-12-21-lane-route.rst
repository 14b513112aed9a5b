Lane routing: shift-mode hold
=============================

The first lane to reach GDS was built from the 11-tap placement (60,479
cells, setup WNS +32 ps at placement) with clock tree, repairs, routing,
fill and the ECO stage, all repaired in the functional mode at the slow and
fast corners. It routed with no overflow and no router DRC violation, and met
setup and hold in the functional mode. The sign-off's timing groups then
failed hold in the shift mode at every corner::

    fail hold/shift/SS: -0.11632 ns (at least 0), adc_data[84] to u_fifo.pin_data[84]$_DFF_P_/D; 98 of 21740 endpoints miss
    fail hold/shift/FF: -0.046056 ns (at least 0), adc_data[91] to u_fifo.pin_data[91]$_DFF_P_/D; 97 of 21740 endpoints miss

In shift mode scan_clk reaches all three trees through the root muxes, and
the port budgets count from the mean arrival, which the 9,800 core registers
set. The path from scan_clk to ``u_adc_mux`` ran through a placement repair
buffer, a buffer that the tree builder had added, and a copy of the mux, 313 ps
in all against 95 ps to ``u_core_mux``. The converter registers were
therefore clocked 130 ps after the mean, and the converter inputs, which may
change at that mean, missed hold. The register bank's outputs missed hold the
other way, because the cfg_clk registers are clocked before the mean.

Two changes followed. The root muxes are now kept out of the tree builder's
reach, so it makes no copies of them. Every repair from the clock tree on
sees both modes, the functional one and the shift one, each at the slow and
the fast corner. The shift scenes must exist before the shift constraints are
read, or the port budgets fall back to the ideal clock edge. A first try in
the wrong order showed 300 ps of false hold misses on every input and cost
1,639 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional repair only
     - Both modes repaired
   * - Setup WNS, func SS (ps)
     - +17.2
     - +21.7
   * - Hold WNS, func FF (ps)
     - +10.4
     - +10.3
   * - Hold WNS, shift SS, sign-off (ps)
     - -116.3
     - met
   * - Hold buffers, share of cell area
     - 591, 0.47%
     - 1,029, 0.85%
   * - core_clk latency at the registers, SS (ps)
     - 218 to 233
     - 243 to 262
   * - core_clk skew at the registers, SS (ps)
     - 16
     - 19
   * - Cells after routing
     - 62,601
     - 62,725
   * - Router DRC violations
     - 0
     - 0

Figures are from the flow's own reports on extracted wires, except the shift
hold, which is the sign-off's. With the muxes left alone the trees are about
25 ps longer, because the mux can no longer be sized or copied to share its
load. SLVT cells stay at 0%.

The sign-off's slack, electrical, placement, routing and clocks groups passed
on the second layout (30 of 30 slack items, 16 of 16 clock items, setup slack
25 ps and hold slack 10 ps). The next layout, which differs only in LVT root
muxes and a one-flop RTL change, passed DRC (36 of 154 windows, 9,442 markers
in rules that stock blocks break too) and LVS. Power, IR drop and the logic
checks were not run here. The flow from placement to GDS takes five to six
minutes, of which detailed routing on 8 threads takes one to two.
