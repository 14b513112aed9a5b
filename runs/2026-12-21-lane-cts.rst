Lane clock tree: gated rows and tree roots
===========================================

The first clock trees of the lane were built on a trial placement of the
10-tap netlist (53,210 cells, 7,464 flops). The tree builder was given the
three root mux outputs as its nets, so that it would start exactly at
``u_core_mux``, ``u_cfg_mux`` and ``u_adc_mux``.

With only the three root nets listed, the builder left the outputs of the
eight row clock gates in ``u_dp.u_fir`` unbuffered. Each gate drove 180 flops
directly, and the report showed::

    Latency 1073.0 - 1162.5 ps, skew 89.6 ps, largest slew at a register 2343.1 ps
    _007465_ reaches a clock gate or divider 1075.6 ps before its last register.

Listing the gate outputs as well gave each gated row a tree of its own, but
those trees were not balanced against the free branches. Each row was then
clocked one gate delay plus 120 ps after the root tree's own registers, and
the timer found the core registers 204 ps apart.

The fix is to name no nets at all. The builder then starts from the clock
ports, passes through the root muxes and balances the gated rows against the
free branches. It also copied three of the gates to share their load.

.. list-table::
   :header-rows: 1

   * - Tree roots given
     - core_clk latency (ps)
     - Register spread by the timer (ps)
     - Worst register slew (ps)
   * - Root mux outputs
     - 1,073 to 1,163
     - 347
     - 2,343
   * - Root mux and gate outputs
     - 191 to 201 (root tree only)
     - 204
     - 33
   * - None (from the ports)
     - 232 to 244
     - 53
     - 36

The spread of 53 ps is the timer's, with the 5% derates on both sides and
the gates' own clock pins counted. Taken midway between early and late at the
registers alone, the same tree spread by 18 ps at the slow corner after
routing. The copies of the root muxes were later found to delay the shift
clock (see the lane routing record of the same day), so the muxes are now
kept out of the builder's reach.
