Top clock trees: SRAM clock pins and the divider
================================================

The first trees of the top were built on the placed top (12,484 cells, 2,526
``core_clk`` and 184 ``cfg_clk`` registers, 4 lanes, 20 SRAMs) with lane views
written from the routed lane, so that the lane's own ``core_clk`` tree (about
230 ps then, 265 to 293 ps in the later views) showed in its Liberty arcs. The
SRAM clock pins were taken off their nets before the tree and put back on the
nearest leaf net after it.

That first tree missed every budget. The report of the stage showed::

    Latency 328.7 - 616.0 ps, skew 287.3 ps, largest slew at a register 37.3 ps
    core_clk reaches a clock gate or divider 499.5 ps before its last register.

Three causes were found in the clock paths:

* An SRAM clock pin loads 25 fF, as much as some 40 register clock pins. The
  leaves that took one or two SRAMs were 40 to 80 ps late, with the registers
  on them (``u_rdseq`` and ``u_xbar0`` up to 614 ps against 520 ps).
* The divider flop sat at the end of a balanced leaf, so ``cfg_clk`` started
  one whole core tree late. Its registers were at 570 to 600 ps against 520 ps
  for the core registers, and a lane's ``cfg_clk`` pin at 528 ps.
* The root cells of the RTL (both root muxes, the divider's buffer and the
  root gates) were small RVT cells. The core root mux took 67 ps and the
  divider's output 102 ps.

The fixes, all in ``flow/top/4_cts.tcl``: each SRAM pin gets its own copy of
the nearest leaf buffer, hung on that leaf's parent net; the divider flop is
clocked straight from the core root mux output; the root cells are sized to
LVT (AO22x2, SDFHx4, INVx4, BUFx12f, ICGx3). The divider's scan successor then
missed hold by 335 ps, because the divider's output net belongs to the clock
network and hold repair adds nothing there. That link now gets a buffer of its
own, which hold repair pads.

.. list-table::
   :header-rows: 1

   * - Tree (placement wires, slow corner)
     - core registers (ps)
     - SRAM clock pins (ps)
     - cfg registers (ps)
     - lane cfg pin (ps)
   * - First tree
     - 520 to 614
     - 546 to 612
     - 570 to 597
     - 528
   * - Root cells sized, divider at the root
     - 479 to 562
     - 505 to 563
     - 481 to 493
     - 407
   * - SRAMs on buffers of their own
     - 481 to 508
     - 495 to 525
     - 481 to 493
     - 407

The divider now runs about 430 ps ahead of the core registers, which the
skew schedule (``flow/top/skew_schedule.txt``) records. The core root mux is
still reached 127 ps after the port, because ``core_clk`` enters on the west
edge and the clock unit sits at the centre of the die, 226 um away.

Still open: the 44 capture registers of each lane's outputs hang on that
lane's gated branch and are clocked with the lane's own registers. After
routing they sit 20 to 60 ps after the mean of the other top registers, so the
top's registers spread 67 ps against the specification's 60 ps. A tighter
bound on the builder's skew (30 ps instead of the lane's 50 ps) did not move
them.
