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

Clock gates in shift, and the port reference
--------------------------------------------

The first runs above left two faults in the check, both found while the
figures were read.

In ``shift`` the open timer carried no clock through a clock gate whose test
input is held at 1, because the kit conditions the gate's ``CLK`` to
``GCLK`` arc on ``ENA + !ENA * SE``. Every register behind a gate was then
unclocked: each lane's coefficient bank (1,584 registers behind the row
gates) and, at the top, every register behind the frame-buffer gate and the
lanes' gates, so that only 268 of the top's 2,665 own registers had a
``scan_clk`` arrival. The lane timed alone with its ``shift`` SDC showed
1,587 unconstrained endpoints. The router's own timer does clock these
registers, so the flow and the lane's views were not affected.

The check now reads the registers' libraries from run-time copies in which
the condition is dropped (``scripts/checks/gate_libs.py``, which fails if a
library holds no such condition). The gate passes the clock whenever either
input is 1, so the arc holds without it. The lane alone then has 3
unconstrained endpoints, and each flat session reports its count: 10 in
both modes, the first stages of the reset synchronizers, whose ``D`` is
tied.

The ``shift`` port reference is the register nearest the mean clock
arrival, and the check read the SDC before the SPEF, so that register was
chosen from arrivals without wires. The check now reads both levels' SPEF
first.

``make check-flat-timing`` on the same layouts after both fixes (3 minutes
52 seconds):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - func SS
     - +13.4
     - +20.3
     - +27.8
     - +27.8
   * - func FF
     - +161.2
     - +172.7
     - +8.9
     - +8.9
   * - shift SS
     - +3,009.1
     - +3,107.5
     - +19.7
     - +27.8
   * - shift FF
     - +3,527.5
     - +3,536.0
     - +8.9
     - +8.9

The worst paths are those of the table above, except at ``shift`` SS, where
hold is now the top's own chain link ``u_rdseq.up_data[102]`` to
``u_rdseq.queue[2][117]/SI`` and the chain head into lane 0 is no longer the
worst. The ``func`` setup figures moved because the port reference of
``up_ready`` is now chosen with wires.
