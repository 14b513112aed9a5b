Integration notes
=================

You receive ``rxfe_top`` as one hard block of 457.002 x 181.980 um. It holds
four placements of the lane partition ``rxfe_lane`` in a row along its south
edge, one above each converter's pins, with the 20 SRAMs and the top's own
logic in a band above them. The uplink leaves from the north edge, where the
core clock also enters, and the register port, the resets and scan enter on
the west edge. The ports, the uplink format, the register map and the reset behaviour are
defined in the interface chapter. This chapter gives what the chip around the
block must provide.

Figures below were measured on the final layouts of release 1.2. Sign-off
figures come from the whole sign-off run of release 1.2 of each level (see
the table of runs). Release 1.6 hands off release 1.4's routed top, the
second ECO on release 1.2's, with a new run of the lane on release 1.2's
outline, pins and power grid, whose figures move by a few ps: the run
records "Release 1.3" to "Release 1.6" give them side by side, and the
top's chain 7 holds one flop more since release 1.3. Each
figure names the command that made it. ``make integration-figures`` makes
the pin map, the chain lengths and the flat clock figures again, with the
logs in ``build/integration/``. Figures that rest on the SRAMs' typical-only
views, the top's power and IR drop among them, are estimates and are marked
so.

Views
-----

``make handoff`` writes the views of each level from its last routed
database, into ``build/handoff/rxfe_top/`` and ``build/handoff/rxfe_lane/``.
The top's folder is the block. The lane's folder holds the same kinds of
view for the lane, which you need to check the merged layout by LVS or to
time the block flat. Each folder holds the following
kinds of view, and its ``manifest.csv`` lists every file with the stage it
comes from, its corner and mode, and whether it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - Layout
     - GDS, at the top merged with the lane's GDS in each lane cell
   * - Abstract
     - LEF with the outline, the signal pins, the VDD and VSS pins and the
       blockages. The top's supply pins are its M9 straps
   * - Timing
     - Liberty at SS, TT and FF, in ``func`` and in ``shift``
   * - Netlists
     - the routed Verilog, and a netlist with the supply connections for LVS
   * - Parasitics
     - SPEF at each corner
   * - Constraints
     - one SDC per mode, resolved against the routed layout so that it
       needs no helper script
   * - Manifest
     - ``manifest.csv``, the list above

The top's timing views read the lanes by their views of the same mode and
corner and the SRAMs by their typical models, with a 10% derate on their
delays and on their setup and hold checks, so the manifest marks every one
of them, and every other view that rests on those models, as an estimate. Each timing view was written in a session of its own
corner, because a view written with several corners loaded carries the slow
clock-to-output at the fast corner. The functional views hold ``scan_en`` at
0, so time test paths with the ``shift`` views. In ``shift`` the converter
clock pins reach no register, so the top's ``shift`` views have no arcs on
them.

Outline and pins
----------------

The die is 457.002 x 181.980 um. The lanes, 106.110 x 135.000 um each, sit
at x = 1.632, 117.504, 233.376 and 349.248 um and y = 1.104 um. Signals at
the top route on M2 to M7, and M8 and M9 carry the supplies. The block has
725 signal pins, all on the south, west and north edges. Its supply pins are
the VDD and VSS straps on M9 under the bump array (see `Power`_).

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 18 22

   * - Edge
     - Pins
     - Count
     - Layers
     - Span (um)
   * - south
     - converter 0: ``adc_data0[95:0]``, ``adc_sync0``, ``adc_clk0``,
       ``adc_rst_n0``
     - 99
     - M5
     - x 6.924 to 102.444
   * - south
     - converter 1, as converter 0
     - 99
     - M5
     - x 122.796 to 218.316
   * - south
     - converter 2, as converter 0
     - 99
     - M5
     - x 238.668 to 334.188
   * - south
     - converter 3, as converter 0
     - 99
     - M5
     - x 354.540 to 450.060
   * - west
     - scan: ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in[39:0]``,
       ``scan_out[39:0]``
     - 83
     - 46 on M4, 37 on M6
     - y 137.148 to 167.760
   * - west
     - register port: ``s_axil_*``
     - 102
     - 54 on M4, 48 on M6
     - y 140.624 to 168.828
   * - west
     - ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase``, ``rx_window``
     - 4
     - M4
     - y 147.132 to 176.604
   * - north
     - uplink: ``up_data[127:0]``, ``up_half[7:0]``, ``up_valid``,
       ``up_last``, ``up_ready``
     - 139
     - 79 on M5, 60 on M7
     - x 168.528 to 288.464
   * - north
     - ``core_clk``
     - 1
     - M5
     - x 228.492

Each converter's data bits lie in bus order under the lane's own pins, so
they are a straight M5 wire with one port buffer. ``adc_sync{k}``,
``adc_clk{k}`` and ``adc_rst_n{k}`` sit together in the middle of their
group, at x = 53.724, 54.684 and 55.644 um for converter 0 and 115.872 um
further east for each following converter. On the west edge the scan,
register, reset, ``cfg_phase`` and ``rx_window`` pins are interleaved on one
band above the lanes, with ``scan_clk`` at y = 141.008 um on M6.
``core_clk`` is on the north edge at x = 228.492 um on M5, within the
uplink's span and over the clock unit in the centre of the block, so that
its wire to the root mux is short.

The table comes from ``python3 scripts/integration/pin_map.py --def
build/top/final.def``, which sorts every pin of the routed top's DEF to its
nearest edge and prints each port group and each interface with its layers,
count and span.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 16 16 16

   * - Clock
     - Pin
     - Frequency
     - Insertion at SS, clock check (ps)
     - Insertion at SS, flat (ps)
     - Insertion at FF, flat (ps)
   * - ``core_clk``
     - north, M5
     - 1.35 GHz
     - 509.1
     - 509.1
     - 299.1
   * - ``cfg_clk``
     - made on the block
     - 675 MHz
     - 412.8
     - 412.3
     - 299.3
   * - ``adc_clk0`` to ``adc_clk3``
     - south, M5
     - 337.5 MHz
     - 275.5
     - 277.6
     - 167.8
   * - ``scan_clk``, ``shift`` only
     - west, M6
     - 100 MHz
     -
     - 857.2
     - 436.7

An insertion delay is the latest arrival of the clock's rising edge at any
register's clock pin, through the lanes' own trees, with the constraints'
5% late derate. ``cfg_clk`` has no pin of its own, so its insertion delay is
counted from the ``core_clk`` pin. The clock check (``make check-clock-top``)
measures the slow corner only, and adds the lane's arrivals from its own run
to the top's arrival at each lane's clock pin. The flat figures come from
``scripts/integration/clock_figures.tcl`` in the timer, one mode and one
corner a session, on the routed top over four copies of the routed lane with
both levels' parasitics (``make integration-figures``). They differ from the
check's by up to 2 ps, because the check times the lane alone from its own
pins and the flat session times it in place. ``scan_clk`` was measured with
``scan_en`` released (see `Limitations`_).

Every clock meets its insertion limit: 650 ps for ``core_clk``, 450 ps for
``cfg_clk`` and 380 ps for each converter clock. The clock check measures
``cfg_clk`` at 332.7 to 340.5 ps at the top's own registers and 393.3 to
412.8 ps at the lanes'.

``cfg_clk`` is ``core_clk`` divided by two on the block, and it rises with
every other ``core_clk`` edge. The divider takes ``core_clk`` ahead of the
root mux and of the core tree, and its output is reached 112.9 ps (SS) and
63.4 ps (FF) after the ``core_clk`` pin. It drives the lanes' gates and the
top's configuration root mux directly, and each lane's ``cfg_clk`` pin
drives its root mux with no root buffer. The ``cfg_clk`` domain is scheduled
to run 94 ps ahead of ``core_clk``, and the top's own ``cfg_clk`` registers
67 ps ahead of the lanes' (see the skew schedule chapter). The clock check
finds the domain 94.1 ps ahead of the core registers on average at SS; in
place the flat sessions find 88.2 ps (SS) and 50.9 ps (FF). Each rising
``cfg_clk`` edge therefore arrives shortly before the ``core_clk`` edge that
it goes with. ``cfg_phase`` is a ``core_clk`` register output, high
in the core cycle that ends with a rising ``cfg_clk`` edge. At its pin it
changes 643.7 to 751.9 ps after the ``core_clk`` edge at SS and 368.9 to
426.8 ps after it at FF (flat).

Drive ``core_clk`` from the probe PLL. Every converter clock runs from its
pin straight into the lane above, so it needs nothing from the chip but its
own pin. The converters must share the reference of the ``core_clk`` PLL,
and one frame's marked words must reach the four lanes' converter pins
within 4 core cycles (one ``adc_clk`` cycle) of each other. Each lane reads a
word 18 to 22 core cycles after its pin edge, or up to 4 cycles later when
its pointer's crossing resolves late, so the marked words then reach the
lanes' read sides within 12 cycles of each other, which the window start,
the frame buffer's arbitration and the realignment of a returning converter
rely on.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 20 32 16 32

   * - Interface
     - Ports
     - Clock
     - Budget at the block's pins
   * - Converter k
     - ``adc_data{k}``, ``adc_sync{k}``
     - ``adc_clk{k}``
     - valid 300 to 1,300 ps after the rising edge at the pin
   * - Receive window
     - ``rx_window``
     - ``core_clk``
     - input delay 300 ps
   * - Uplink
     - ``up_data``, ``up_half``, ``up_valid``, ``up_last``
     - ``core_clk``
     - output delay 330 ps
   * - Uplink
     - ``up_ready``
     - ``core_clk``
     - input delay 330 ps
   * - Configuration phase
     - ``cfg_phase``
     - ``core_clk``
     - output delay 330 ps
   * - Register port
     - ``s_axil_*``
     - ``cfg_clk``
     - input and output delay 800 ps
   * - Scan, in ``shift``
     - ``scan_in``, ``scan_out`` and every other data port
     - ``scan_clk``
     - input delay 4,000 ps, output delay 6,000 ps
   * - Scan, in ``func``
     - ``scan_out``
     - the chain's clock
     - output delay of 10% of that clock's period
   * - Resets
     - ``core_rst_n``, ``cfg_rst_n``, ``adc_rst_n{k}``
     - asynchronous
     - bounded to 1,481.4 ps, no hold check

Every minimum delay is 0, except that the converter data stays valid until
300 ps after the edge. The converter budget counts from the clock's pin. The
others count from the mean clock arrival at the top's registers, which is
485.1 ps (SS) and 280.8 ps (FF) after the ``core_clk`` pin for ``core_clk``
and 468.5 ps (SS) and 274.9 ps (FF) for ``cfg_clk`` (flat). Your registers
that exchange data with the block therefore see these budgets when your tree
delivers their clock at that latency. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output loads 5 fF in the views.

Resets
------

Bring the block up as follows:

1. Start ``core_clk`` and the four converter clocks, and hold ``core_rst_n``
   and every ``adc_rst_n{k}`` low. ``cfg_rst_n`` may stay high, because the
   core reset also resets the configuration domain.
2. Keep ``core_rst_n`` low for at least 2,963 ps, two ``cfg_clk`` periods,
   the same as ``cfg_rst_n``. A forced output must have fallen at your
   receiver before the pulse ends, and that takes up to the force bound plus
   the output budget, 600 + 800 ps on the register port and 500 + 330 ps on
   the uplink. A pulse of that length is sampled low by at least three rising
   ``core_clk`` edges, and one such edge resets the whole block, because the
   top keeps its own reset
   for one more edge, after its clock gates have opened, and holds each lane's
   core reset until the lane has sampled it on its own gated clock. Keep each
   ``adc_rst_n{k}`` low for at least 3 of its ``adc_clk`` cycles. Every reset
   is released through a two-flop synchronizer and acts on synchronous resets,
   so it acts only while its clock runs.
3. Release the resets in any order. Count the first edge that samples
   ``core_rst_n`` low as edge 0 and the last as edge n. The top's core
   registers run from edge n + 4, and the lanes' and the window
   controller's from edge n + 11, 7 cycles later. A window raised during
   the reset therefore opens only once every lane runs. The divider
   restarts at edge n + 5, and the register port accepts its first transfer
   at edge n + 25 at the earliest, once the top's configuration registers
   and every lane's register bank have left reset. Until then the port
   raises no ready, so your master simply waits for it.
4. Program the lanes through the register port (see `Running the block`_),
   then raise ``rx_window``.

Each reset may also be asserted alone at any time, and the block accepts no
transfer at a port while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does alone
   * - ``core_rst_n``
     - Resets the core domain of the top and of every lane. The window
       returns to idle, ``up_valid`` falls, offsets return to 0, coefficients
       to the identity and the overrun count to 0. ``cfg_clk`` stops, and the
       configuration domain is held in reset until 4 ``cfg_clk`` cycles after
       the divider restarts, so every register returns to its reset value
   * - ``cfg_rst_n``
     - Resets the register port, the top's registers and each lane's register
       bank. A transaction in progress is abandoned without a response, so
       your master must issue it again. The core domain, the coefficients and
       ``cfg_clk`` keep running, and a window in progress goes on with the
       reset values of ``GAIN``, ``CTRL`` and ``ADAPT_EN``. Hold it low for
       at least 2,963 ps, two ``cfg_clk`` periods, so that at least one
       ``cfg_clk`` edge samples it with a period of margin (the interface's
       section "Configuration reset timing" gives what the margin covers). The top then opens every lane's ``cfg_clk`` gate, holds
       the lanes' configuration reset until each lane has sampled it, and
       keeps the register port in reset until every lane's register bank has
       left reset. A waiting request is accepted 7 ``cfg_clk`` cycles after
       the last edge that samples the reset at the earliest
   * - ``adc_rst_n{k}``
     - Resets the write side of lane k's converter FIFO. While it is held,
       lane k delivers zero samples in their slots, so halves still complete
       on time, and adapts nothing. After it ends, the lane re-centres and
       rejoins at the next frame boundary. The other lanes go on unaffected

When a reset is asserted, the outputs below fall as soon as the reset pin
falls, before any clock edge: ``up_valid`` within 500 ps of it and the
AXI4-Lite handshakes within 600 ps. From release 1.3 on,
``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` fall with ``s_axil_bvalid`` and
``s_axil_rvalid``, within the same 600 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Output
     - Forced low by
   * - ``up_valid``
     - ``core_rst_n``
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid``, ``s_axil_rvalid``
     - ``core_rst_n`` or ``cfg_rst_n``
   * - ``s_axil_bresp[1]``, ``s_axil_rresp[1]`` (release 1.3)
     - ``core_rst_n`` or ``cfg_rst_n``, with their valids

This fall is asynchronous to ``core_clk`` and ``cfg_clk``, so your register
that samples one of these outputs can see it in either of two cycles or go
metastable. Take no transfer from the block while you assert its reset, for
example by holding your uplink receiver and register master in reset with
it. The outputs rise again only from the block's registers, on their own
clock, after the reset has ended. From release 1.4 on, an output that a
reset has forced low stays low until the register behind it has taken the
reset, for every reset of at least the shortest length, so a response or
beat that waited for its ready when the reset began does not show again. Up
to release 1.3 it could show again for up to one ``cfg_clk`` cycle after the
pin rose, and a master had to be held in reset for three ``cfg_clk`` cycles
after the block's reset ended. That is no longer needed.

Scan
----

The block has 40 chains, 8 of the top's own and 8 in each lane, each within
one clock domain. Hold ``scan_mode`` high to put ``scan_clk`` on every root
clock mux of the top and of the lanes. ``scan_en`` high shifts every chain
and also holds every root clock gate open. The ``shift`` constraints time
``scan_clk`` at 100 MHz (10 ns), so a load of the longest chain, 1,634 flops,
takes 16.3 us.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 20 26

   * - Chains (``scan_in``, ``scan_out`` bits)
     - Registers
     - Domain
     - Flops per chain
     - Inverting
   * - 0 to 6
     - top
     - ``core_clk``
     - 357, 356 on 0 and 3
     - all but 0 and 3
   * - 7
     - top
     - ``cfg_clk``
     - 172
     - no
   * - 8k+8 to 8k+13
     - lane k
     - ``core_clk``
     - 1,633, 1,634 on 8k+10 and 8k+13
     - all but 8k+10 and 8k+13
   * - 8k+14
     - lane k
     - ``cfg_clk``
     - 195
     - yes
   * - 8k+15
     - lane k
     - ``adc_clk{k}``
     - 882
     - no

A chain is inverting when a value shifted in comes out complemented. The
lengths come from ``python3 scripts/integration/chain_lengths.py
--top-netlist build/top/final.v --lane-netlist build/lane/final.v``, which
traces each chain through the routed netlists. The top holds 2,669 scan
flops and each lane 10,877. The ``cfg_clk`` divider flop is on no chain. ``make check-scan-top`` shifts a pattern through
every chain in the simulator.

In scan mode each lane clocks all its registers from its own ``scan_clk``
pin, not from the top's core tree. The top's clock stage adds delay buffers
at each lane's ``scan_clk`` pin so that it arrives with that lane's
``core_clk`` pin, and the lane's own tree then adds its depth. The lanes'
registers therefore clock later than the top's, on average by 57.9 to
94.1 ps at SS and 9.2 to 28.1 ps at FF, depending on the lane. The ranges of
the two overlap, and the earliest registers of every lane clock before the
latest of the top.

The tester must keep each chain input stable after a rising ``scan_clk``
edge at the pin until the first flop of its chain has taken the old value,
and must change it early enough for the next edge. The table gives, for the
worst input of each group, how long after the edge at the pin the input
must hold, and by when it must have changed. It includes the constraints'
uncertainty and derates. A lane's chain inputs run from the west edge across
the top into the lane, so the far lanes need less hold and the near ones as
much as the top's own chains.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Chain inputs
     - Hold after the edge, SS (ps)
     - Hold after the edge, FF (ps)
     - Change by, SS (ps)
     - Change by, FF (ps)
   * - ``scan_in[7:0]``, top
     - 581.8
     - 328.9
     - 10,003.0
     - 10,004.4
   * - ``scan_in[15:8]``, lane 0
     - 654.4
     - 343.2
     - 10,404.4
     - 10,208.0
   * - ``scan_in[23:16]``, lane 1
     - 524.9
     - 276.0
     - 10,167.4
     - 10,087.6
   * - ``scan_in[31:24]``, lane 2
     - 417.5
     - 206.8
     - 10,004.6
     - 9,993.7
   * - ``scan_in[39:32]``, lane 3
     - 220.8
     - 95.6
     - 9,789.2
     - 9,898.4

So drive every chain input between 654.4 ps after a rising edge at the pin
and 9,789.2 ps after it, which is 210.8 ps before the next edge. The arrivals
and the windows come from the ``shift`` sessions of ``make
integration-figures``, with ``scan_en`` released for the reason given under
`Limitations`_. The top's constraints count these inputs from the mean
arrival at its registers instead. Timed so in these sessions, with
``scan_en`` released, lane 0's ``scan_in[12]`` has -12.8 ps of hold at SS
(into a first product register of the lane's filter), where release 1.1 had
+62.4 ps at its worst input. Sign-off and the flat timing check, which hold
``scan_en`` at 1, find +24.7 ps and +16.1 ps of hold in ``shift`` at SS. The
window above is counted from the pin and is the one to drive.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V at TT (0.63 V at SS),
and no power switch, retention or level shifter. The top's grid runs from M9
down to the cell rails, the SRAMs' supply pins and the lanes' supply pins.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 16 42

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Use
   * - M9
     - vertical
     - 1.6
     - 10.0
     - two straps of each rail under every bump
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - on the lanes' supply rows
   * - M7
     - vertical
     - 0.544
     - 21.6
     - joins M6 to M8
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - on the lanes' supply rows
   * - M5
     - vertical
     - 0.12, 0.408 over the SRAMs
     - 5.4, 2.16 over the SRAMs
     - over the rows and the SRAMs, with the lanes' M5 supply pins
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails

The package must land a bump on every pad of the block's array: 16 um pads
on a 30 um checkerboard centred on the die, 15 columns by 6 rows, VDD where
the row and column numbers add up to an even number. That gives 45 bumps for
each rail, one every 60 um along a column. Sign-off fed the M9 straps under
each pad at a point every 2 um, 720 points on VDD and 706 on VSS, which the
grid stage writes and ``make power-sources`` copies into the top's sign-off
configuration. The static drop was judged with current entering there only.
The lanes take their supply through via stacks from the top's M8 straps onto
their M5 supply pins, on a landing grid that both levels share, and need
nothing else from the chip.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Current at the workload, TT
     - Power (mW)
     - VDD current (mA)
     - Run
   * - Whole block (estimate)
     - 240.2
     - 343.2
     - top, whole run of release 1.2
   * - One lane
     - 28.9
     - 41.3
     - lane, whole run of release 1.2
   * - SRAMs, all 20 (estimate)
     - 116.7
     - 166.8
     - top, whole run of release 1.2
   * - Top's own cells
     - 7.9
     - 11.3
     - top, whole run of release 1.2

The power is sign-off's figure for the top's sustained workload
(``test=workload``, ``seed=1``) in ``func`` at TT, with the lanes and the
SRAMs counted, taken from the report of the whole sign-off run of release
1.2 of each level. The top's run counts each lane with the 28.89 mW of the
lane's own run. The SRAMs are counted
with the specification's 3 mW per frame bank and 1.5 mW per corner-turn
buffer added to their models. Each current is the power divided by the TT
supply of 0.7 V, and the same current returns through VSS. On average each
VDD bump carries 7.6 mA.

The specification allows a static drop of 2.5% per rail for the block. It is
shared between the levels, and the block uses 1.74% of it with its bumps
held ideal, so the package and the bumps must keep the drop outside the block
within the chip's own budget.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 20 24

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Lane
     - 0.75%
     - 0.366% (2.56 mV)
     - 0.349% (2.44 mV)
     - lane, whole run of release 1.2
   * - Top (estimate)
     - 1.75%
     - 1.377% (9.64 mV)
     - 1.179% (8.25 mV)
     - top, whole run of release 1.2
   * - Both levels (estimate)
     - 2.5%
     - 1.74%
     -
     - ``make check-flat-ir``, worst rail of each level added

Running the block
-----------------

The register map is in the interface chapter. The top's registers start at
0x000 and lane k's at 0x800 + 0x200k, on the AXI4-Lite port.

1. After the core reset, offsets are 0 and every coefficient row is the
   identity.
2. Program ``GAIN[p]`` and ``CTRL`` of each lane if the defaults do not suit.
3. For a calibration window, apply one common calibration signal to every
   element, below about 10 MHz, set ``ADAPT_EN`` to 0xFE in every lane and
   raise ``rx_window``. Adaptation settles within one or two halves.
4. For imaging, clear ``ADAPT_EN`` before the window. The coefficients then
   hold, and the offsets keep tracking while ``OFFSET_EN`` is set.
5. Read ``OVERRUN`` after a window. A count above 0 means that the uplink
   stalled for more than 41 cycles in a run of halves, and ``up_half`` shows
   which halves were discarded.

The uplink receiver must accept a beat within 41 cycles of stall per run of
halves, counted over the whole window, or the block discards a half. A window
always ends on a half boundary, so the last half of a window is complete.

Limitations
-----------

- Adapt only in calibration windows. On 64 independent element signals, as
  in imaging, adaptation converges toward an interpolator of the neighbouring
  elements and loses each element's own signal. Coefficients calibrated on a
  common tone leave crosstalk of about -40 dB between neighbouring elements.
- A converter whose marked words come back 3 words after its lane's frame
  boundary stays at zero until the next window. Within the allowed skew this
  happens only to a converter whose reset moved its frames.
- In the ``shift`` constraints ``scan_en`` is held at 1, and the open timer
  then passes no clock through the kit's clock gates unless their arc
  condition is dropped. The flat timing check reads register libraries
  without it and times every register in ``shift``. The scan figures of this
  chapter were taken with ``scan_en`` released instead, since the gate's
  rising arc does not depend on it.
- Sign-off has no mode for the capture cycle of scan (``scan_mode`` high,
  ``scan_en`` low). The flat timing check times it on the top with the four
  routed lanes (``constraints/rxfe_top.capture.sdc``). At FF the worst hold
  is 6.6 ps, from a crossbar capture register into the window controller's
  chain. At SS the worst setup is 3,086.8 ps.

These points stand at release 1.2:

- ``signoff/pending`` is empty.
- Sign-off's DRC deck runs on 175 of the top's 874 windows and 36 of the
  lane's 154 windows a run. The release record counts the windows of the
  release 1.2 top that its draws have checked and those still unchecked.
- The top's flow and sign-off time ``shift`` with the lanes' functional
  views, because the router's timer keeps one set of delays for a cell in a
  corner and sign-off takes one view of a block for each corner. The
  ``shift`` views are handed off and agree with flat timing. The flat timing
  check and the delay buffers at the lanes' chain, register and reset
  inputs cover the difference.
- The top's slack, power and IR figures rest on the SRAMs' typical views
  and are estimates.
- Sign-off's draws leave lane 4 and top 4 and 94 as survivors. Lane 4 and
  top 94 are proved to change no output, under assumptions on the lanes'
  and the window controller's timing that are argued rather than proved.
  Top 4 holds the core reset away from the first coefficient row of lane 3,
  so that a core reset no longer returns that row to the identity. The top
  bench's ``registers`` run catches it from an unknown start, but sign-off
  starts from known states, where the DLMS pipeline reloads the identity,
  and still counts it.
