Top clock skew: capture registers and SRAM buffers
==================================================

The routed top of 12:13, built on lane views from the routed lane of 11:35,
met the insertion limits but spread its own ``core_clk`` registers over more
than the 60 ps that the specification allows within a partition. The
project's clock check read::

    Top's own core registers 571.6 to 633.2 ps (61.6 ps)
    PASS top core_clk insertion: 633.2 ps, limit 650 ps

Grouped by the root gate above them, the registers behind the frame-buffer
gate lay at 572 to 583 ps, while the 44 capture registers of each lane's
outputs lay at 583 to 633 ps, lane 3 last. The capture registers share the
lane's root gate with the lane's clock pin. The tree builder reaches the pin
about 280 ps ahead of the top's registers, for the lane's own tree, and
delays the capture registers through a chain of six to eight BUFx4 stages
(25 to 37 ps each) behind the fork, so that they match the lane's registers.
Their end therefore follows the lane's insertion delay, not the top's.

After the first global route, ``flow/top/5_route.tcl`` now compares the mean
arrival of each lane's capture registers with that of the top's other
registers, both from the arrival helper of the constraints, and removes
chain buffers while each removal brings the two nearer. It removed one
buffer in three lanes and two in the fourth. On the detailed routes the
capture registers then came out 12 ps ahead of the frame-buffer registers
for three lanes and 24 ps behind for the fourth, so global-route timing
predicts the result within about 15 ps.

Two more faults showed on that first rebuilt top. Frame banks 0 and 1 were
clocked at 583 ps, 30 ps after the other SRAMs, because their clock buffers
copied a BUFx4 leaf buffer, and a 25 fF SRAM pin is slow behind it. SRAM
clock buffers are now at least BUFx6f (``sram_clock_buffer`` in
``flow/top/settings.tcl``). The divider flop missed its scheduled offset of
-430 ps by 31.7 ps. The whole tree below the root mux had come out about
40 ps shorter with the lane's new views, and the offset is exactly that
depth, so the schedule now gives -400 ps and says that the figure follows the
tree.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, extracted)
     - 12:13 top
     - 13:06, chain buffers removed
     - 13:24, SRAM buffers too
     - 14:02
     - 14:35
   * - Top's own core registers (ps)
     - 571.6 to 633.2
     - 524.5 to 583.8
     - 520.8 to 563.2
     - 535.1 to 576.6
     - 530.9 to 575.0
   * - Spread, limit 60 ps
     - 61.6
     - 59.3
     - 42.4
     - 41.5
     - 44.1
   * - Capture registers, by lane (ps)
     - 583 to 633
     - 524 to 571
     - not split
     - not split
     - not split
   * - core_clk insertion, limit 650 ps
     - 633.2
     - 583.8
     - 585.3
     - 592.7
     - 595.5
   * - Divider offset against its schedule
     - 12.8 ps off -430
     - 31.7 ps off -430
     - 3.7 ps off -400
     - 7.9 ps off -400
     - 5.2 ps off -400
   * - Block core_clk skew, limit 120 ps
     - 72.0
     - 59.3
     - 64.5
     - 57.7
     - 64.6
   * - Hold buffers, share of cell area (limit 7%)
     - 1,686, 6.4%
     - 1,237
     - 1,280, 4.6%
     - 1,149, 4.4%
     - 1,192, 4.6%
   * - Setup / hold WNS of the flow (ps)
     - +13.5 / +11.8
     - +12.9 / +13.1
     - +5.4 / +13.2
     - +11.4 / +11.0
     - +16.9 / +9.2

Hold buffers fell because the capture registers no longer clock after the
paths that leave them. Each top run took about 12 minutes from the
floorplan. The 14:02 top was built from the lane of 13:52 with the same
scripts, and shows how much the result moves from one tree to the next: the
other registers' mean moved by 20 ps, and the chain removal then took one
buffer in three lanes and none in the fourth. The divider's offset has come
out between -392 and -417 ps over four tops, so -400 ps holds it within the
15 ps only while the tree stays as it is.

The global route of the 14:02 top warns that 6% of the die asks for more
than detailed routing can fill, up to 144% near (256.5, 139.1) um in the gap
between the lanes and the SRAMs. Detailed routing still ended with no
violation. On that top the sign-off passed slack (36 of 36, setup slack
2.0 ps at SS on ``up_ready`` to ``up_data``, hold slack 7.5 ps at FF),
electrical (13 of 13) and clocks (13 of 13, clock skew 395 ps with the
divider, port skew 130 ps, clock slew 41 ps).

The 14:35 top differs only in the lane's LEF. Its M5 blockage had covered
the lane's pins, so an earlier top's sign-off found 802 opens at the lane
pins, 976 shorts and 180 supply shorts where the via stacks land. The
blockage now leaves every M5 pin open with 0.1 um around it, and the
sign-off's routing group passes on the 14:35 top (6 of 6: no opens, shorts
or rule markers). Its slack (36 of 36) and clocks (13 of 13) groups passed,
but electrical failed on the slew at two scan-enable pins of ``u_xbar0``
(329.8 ps against 320 ps), because the port buffer of ``scan_en`` had been
kept at its first size along with its port net. The top's placement now
keeps only the nets between the ports and their buffers.

The top rebuilt that way at 14:53 spreads its own registers over 51.2 ps
(536.9 to 588.1 ps), with a core insertion of 605.6 ps, 1,186 hold buffers
(4.4%), flow WNS +18.8 ps and hold +6.3 ps. The sign-off passed routing
(6 of 6), electrical (13 of 13) and slack (36 of 36, setup slack 18.4 ps at
SS, hold slack 7.4 ps at FF) on it, and its clocks group was not run again.
The whole tree came out about 25 ps deeper, lane 0's capture registers
needed three chain buffers removed, and the divider landed 27.6 ps off its
-400 ps, which fails the 15 ps tolerance. Over six tops the divider's offset has ranged from -392 to
-428 ps, so no fixed schedule holds it. It is left failing here. The fix
that follows is to give the schedule an offset that every tree can reach
(about -380 ps) and have the route stage delay the divider's clock to it,
as it does for the capture registers, at a cost of up to 50 ps of cfg_clk
insertion (350 ps of the 450 ps now).
