Top routing, fill and ECO: first routed top
===========================================

The top was taken from its tree to a routed, filled layout with
``flow/top/5_route.tcl``, ``6_finish.tcl`` and ``7_eco.tcl``, on the placed top
of the same day and lane views written from the routed lane. The lane views in
``build/lane/views`` still came from the lane's placement then, so the runs
read views written from the lane's routed database instead
(``LANE_VIEWS``). The lane's own ``core_clk`` tree grew from about 230 ps to
265 to 293 ps between the two sets of views that were used.

Global routing ended without overflow after six extra iterations, with
7% of the die above what detailed routing can fill. The detailed router, on
8 threads, finished with no violations. Setup read worst at global route and
better once extracted, as on the lane.

.. list-table::
   :header-rows: 1

   * - Stage (slow corner unless named)
     - Setup WNS (ps)
     - Hold WNS, all scenes (ps)
     - Cells
     - Hold buffers
   * - Tree, after repair
     - +1.1
     - +10.3
     - 15,425
     - 744
   * - Global route, first
     - -131.4
     - -3.4
     - 15,425
     - 744
   * - Global route, after repair
     - +0.3
     - +10.4
     - 16,141
     - 1,350
   * - Detailed route, extracted
     - +21.2
     - +9.6
     - 16,141
     - 1,350
   * - ECO
     - nothing to repair
     -
     -
     -

With the later lane views (longer lane tree) and a 30 ps bound on the tree
builder's skew, the extracted route missed setup by 8 ps on one end
(``up_ready`` to ``u_rdseq.up_half[1]``), which the ECO stage mended with one
cell: setup +3.5 ps, hold +10.1 ps, 15,975 cells, 1,245 hold buffers. Hold
buffers are 4.8% of the top's standard-cell area (110.8 of 2,297.9 um2),
against the specification's 7%. The runtimes were 4 minutes for the tree and
its repair, 2.5 to 8 minutes for routing, 15 s for fill and 25 s for the ECO.

The whole top was then rebuilt through make from its floorplan with the later
lane views (``make eco-top``, 12 minutes), with repair keeping a tenth of each
slew and load limit in hand. The project's clock check
(``scripts/checks/clock_tree.tcl``, late arrivals at the slow corner with the
skew schedule) passed every item on it::

    PASS top core_clk scheduled offsets: 1 registers, worst 12.8 ps off at u_clk_rst.u_div.toggle$_DFF_P_, limit 15 ps
    PASS top core_clk insertion: 633.2 ps at the top's own registers, limit 650 ps
    PASS block core_clk skew: 72.0 ps over the top's and the lanes' registers, limit 120 ps
    PASS top cfg_clk insertion: 367.6 ps at the top's own registers, limit 450 ps
    PASS top adc_clk insertion: 266.3 ps at u_lane1, limit 380 ps

.. list-table::
   :header-rows: 1

   * - Rebuilt top
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Hold buffers
   * - Detailed route, extracted
     - +13.5
     - +11.8
     - 14,682
     - 1,686 (6.4% of cell area)
   * - ECO
     - nothing to repair
     -
     -
     -

The top's own ``core_clk`` registers spread from 571.6 to 633.2 ps there,
61.6 ps against the specification's 60 ps, and hold buffers stand at 6.4% of
the top's cell area against 7%. Both leave little room.

Sign-off's timing groups on the first routed top (``--only
slack,electrical,clocks``, with the placed lane views that sign-off reads)
passed ``clocks`` (clock slew 42 ps, port skew 32 ps). ``electrical`` failed
on two pins 1 to 3 ps over the lanes' 320 ps input slew limit, so repair now
keeps a tenth of each slew and load limit in hand. ``slack`` failed on the
lanes' boundary paths (hold -159 ps into ``u_xbar2`` capture registers, setup
-182 ps into ``u_lane2/win_stop``) and on ``pulse_width`` at the lanes'
clock pins (a minimum pulse width of 27 ns in the placed lane view). These
come from lane views without the lane's clock tree, and must be judged again
on the routed lane's views.

Not checked yet: DRC and LVS of the merged GDS, IR drop, and flat timing
across the levels.
