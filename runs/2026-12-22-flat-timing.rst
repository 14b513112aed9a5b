Flat timing with the worst path of each figure
==============================================

The flat timing check judged setup and hold in each mode and corner but
printed only the three worst endpoints of each path group, so a reader could
not tell from its log whether a figure came from the top, from a lane or
from a path across a lane's boundary. Each of its four sessions now follows
its two verdicts with the single worst path of each, in full with the clock
network expanded, and with a summary line that names the start and end
points, both clocks, the arrival and required times and the part of the
design that the path crosses::

    flat_timing: func slow setup worst path: up_ready (core_clk) to u_rdseq.up_data[125]$_DFFE_PP_/D (core_clk), top, arrival 1148.0 ps, required 1161.4 ps, slack 13.4 ps
    PASS func slow setup: worst slack 13.4 ps, total negative 0.0 ps, limit 0 ps

A path counts as a lane path when every pin on it lies in one lane, as a top
path when none does, and as a boundary path otherwise. The four sessions
now run side by side, one thread each, in about 3 minutes in place of
about 11. The PASS and FAIL lines are unchanged,
and the check still fails on its bad input (see below).

Run
---

``make check-flat-timing CHECKS=<scratch folder>`` (the check's logs moved
out of the build folder) on the layouts then in the build folder: the top's
final netlist and SPEF from its ECO stage of 2026-12-22 00:46 and the lane's
from its ECO stage of 00:44. The run was made twice, the second time after
both layouts had stopped changing, and both gave the same figures. They
also match those of the record on flat shift hold at the lanes' chain heads
to the tenth of a picosecond. The second run took 2 minutes 45 seconds.

.. list-table::
   :header-rows: 1
   :widths: 9 8 9 40 14 10 10

   * - Mode, corner
     - Check
     - Slack (ps)
     - Worst path (start to end)
     - Clocks
     - Arrival / required (ps)
     - Part
   * - func SS
     - setup
     - +13.4
     - ``up_ready`` (input port) to ``u_rdseq.up_data[125]/D``
     - core_clk
     - 1,148.0 / 1,161.4
     - top
   * - func SS
     - hold
     - +27.8
     - ``u_rdseq.up_data[102]`` to ``u_rdseq.queue[2][117]/SI``
     - core_clk
     - 537.5 / 509.8
     - top
   * - func FF
     - setup
     - +161.2
     - ``up_ready`` (input port) to ``u_rdseq.up_data[71]/D``
     - core_clk
     - 823.4 / 984.6
     - top
   * - func FF
     - hold
     - +8.9
     - ``u_lane0/u_dp.u_seq.taps[229]`` to ``u_lane0/u_dp.u_seq.taps[75]/SI``
     - core_clk
     - 333.7 / 324.8
     - lane 0
   * - shift SS
     - setup
     - +3,009.1
     - ``u_lane0/u_fifo.entry[2][18]`` to output port ``scan_out[15]``
     - scan_clk
     - 1,684.0 / 4,693.1
     - boundary (lane 0 to top)
   * - shift SS
     - hold
     - +19.7
     - input port ``scan_in[8]`` to
       ``u_lane0/u_dp.u_fir.g_tap[10].u_product_a.g_part[2].part[14]/SI``
     - scan_clk
     - 862.5 / 842.8
     - boundary (top to lane 0)
   * - shift FF
     - setup
     - +3,527.5
     - ``u_lane2/u_fifo.entry[2][18]`` to output port ``scan_out[31]``
     - scan_clk
     - 850.3 / 4,377.8
     - boundary (lane 2 to top)
   * - shift FF
     - hold
     - +8.9
     - ``u_lane0/u_dp.u_seq.taps[229]`` to ``u_lane0/u_dp.u_seq.taps[75]/SI``
     - scan_clk
     - 400.6 / 391.7
     - lane 0

The register names drop the cell suffix (``$_DFF_P_`` and the like) that
the netlist carries. Both setup figures in ``func`` are the ``up_ready``
input budget into the uplink data registers, the path that the top's
sign-off has reported as its worst. Both worst hold figures at FF are the same chain
link inside lane 0, and the lane's own sign-off also records 8.9 ps of hold,
so the flat view adds no hold risk at FF. The two ``shift`` hold
figures at SS are a chain head entering lane 0 from the top's
``scan_in[8]``, the path that the chain-head pads were made for.

Bad input
---------

The check's case (a lane with sixty buffers between two flops, no
parasitics) was run with the command of its ``checks-selftest`` rule. It
still exits with status 1 and prints the ``FAIL func slow setup:`` line
that the rule looks for, and now also shows where the worst path lies::

    flat_timing: func slow setup worst path: u_lane0/launch/QN (core_clk) to u_lane0/capture/D (core_clk), lane u_lane0, arrival 1661.7 ps, required 732.2 ps, slack -929.5 ps
    FAIL func slow setup: worst slack -929.5 ps, total negative -3815.8 ps, limit 0 ps
    flat_timing: func slow hold worst path: data_in (core_clk) to u_lane0/u_fifo.entry[0]$_DFF_P_/D (adc_clk0), boundary (top, u_lane0), arrival 0.0 ps, required 16.0 ps, slack -16.0 ps
    flat_timing: FAIL, 3 of 3 items

Not checked
-----------

In ``shift`` the timer carries no clock arrival through a clock gate whose
test input is held at 1, so the registers behind every gate are unclocked in
the ``shift`` sessions of this check. That is each lane's coefficient bank
(1,584 registers behind the row gates) and, at the top, every register
behind the frame-buffer gate and the lanes' gates, so that only 268 of the
top's 2,665 own registers have a ``scan_clk`` arrival. The lane timed alone
with its ``shift`` SDC shows the same, with 1,587 unconstrained endpoints.
The ``shift`` figures above therefore leave out the chain links that start
or end at those registers. The gate's timing arcs from ``CLK`` to ``GCLK``
carry conditions on ``ENA`` and ``SE``, which is the likely cause, but this
was not traced further, and whether the sign-off's ``shift`` scenes see the
same was not checked here.

The ``shift`` port reference of the top's SDC is the register nearest the
mean clock arrival, and this check reads the SDC before the SPEF, so the
register is chosen from arrivals without wire parasitics. At SS it is
``u_lane1/u_fifo.entry[0][14]``, whose early arrival with parasitics is
625.7 ps, while the mean over the top's own clocked registers is 624.5 ps
and over every clocked register 757.8 ps. The chain-head hold figure at SS
(+19.7 ps) therefore rests on a reference close to the top's own, by chance
rather than by design.
