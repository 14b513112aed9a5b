Skew schedule
=============

Clock offsets are scheduled only where a named path or a clock target needs
one. The block has three: the ``cfg_clk`` divider's lead, the ``cfg_clk``
domain as a whole against ``core_clk``, and the top's own ``cfg_clk``
registers against the lanes'. Every path that the specification names as a
risk closes at the slow corner without an offset of its own, and an offset
on any of them would spend hold margin at the fast corner that the design
has little of (see the named risk paths below). The schedule that the flow
and the clock check read is ``flow/top/skew_schedule.txt``. A register's
offset is measured at the slow corner from the mean arrival of the other
registers of the same clock, the domain's from the mean arrival of every
``core_clk`` register, the top's and the lanes', and the top's ``cfg_clk``
registers' from the mean arrival of the lanes' ``cfg_clk`` registers. Each
must be realized within 15 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - Registers
     - Offset
     - Why
     - Cost
   * - ``u_clk_rst.u_div.toggle_n`` (the ``cfg_clk`` divider flop)
     - -441 ps
     - The divider starts ``cfg_clk``. Clocked at a leaf of the core tree, it
       would put every ``cfg_clk`` register about 450 ps behind the core
       registers that it exchanges data with, so it takes ``core_clk``
       ahead of the root mux and of the tree. Its lead is the core tree's
       depth, 442 ps in this build
     - None on hold: the divider is off the scan chains, and its only
       ``core_clk`` fan-out is its own data input
   * - Every ``cfg_clk`` register (the domain)
     - -94 ps
     - The divider drives the lanes' gates and the configuration root mux
       straight, so the way below it is that much shorter than the core
       tree below the pin. Adding the difference back would put the lanes'
       registers over the 450 ps insertion limit
     - Setup of the paths from ``core_clk`` into ``cfg_clk`` and hold of
       those from ``cfg_clk`` into ``core_clk``, timed below
   * - The top's own ``cfg_clk`` registers, against the lanes'
     - -67 ps
     - Their tree hangs below the configuration root mux and is not
       balanced against the lanes', which hang below the lanes' gates and
       each lane's own root mux. Balancing would only delay them and add
       buffers
     - Setup of the paths from the top's register port into the lanes and
       hold of those back, and setup of the top's own paths from
       ``core_clk`` into ``cfg_clk``, timed below

The route stage measures the divider's lead on global routes and adds delay
buffers (``BUFx2_ASAP7_75t_L``, about 15 ps each at the slow corner) between
the ``core_clk`` net and the divider's clock pin only while the divider leads
its schedule by more than half a buffer. Each buffer would count into every
``cfg_clk`` insertion delay, so the divider's offset is set at its own lead.
The lane schedules no offset.

The lanes' gates stand in the clock unit, so a lane's ``cfg_clk`` pin is
reached sooner the nearer the lane stands to the centre gap: lane 2's pin
came 70 ps before lane 0's. Inside a lane the configuration registers feed
the datapath, and the hold of those paths at FF falls with every ps that the
lane's ``cfg_clk`` runs ahead of its ``core_clk``. Lane 2's worst such path
missed hold by 8.4 ps at FF with its pin undelayed. The route stage
therefore delays each lane's ``cfg_clk`` pin with the same buffers until it
arrives with the latest lane's pin plus one buffer (15 ps). The lanes'
``cfg_clk`` registers then lie within 20 ps of each other.

The domain offset shortens the paths whose capture register is on
``cfg_clk`` and launch register on ``core_clk`` (the register reads of
status and estimates), and cuts the hold slack of the reverse paths
(configuration into the datapath) by the same amount. The top's own offset
does the same between the top's register port and the lanes' banks. The
worst path of each direction, in flat timing of the top over the four
routed lanes (``make clock-parts``), is as follows. Release 1.1 was timed
with the same script on its own layouts.

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - Release 1.1 (ps)
     - Release 1.2 (ps)
     - Worst path in release 1.2
   * - ``core_clk`` into ``cfg_clk``, in a lane
     - setup at SS
     - +97.2
     - +67.2
     - ``u_lane3/u_dp.u_offset.estimate[95]`` to ``u_lane3/u_regs.reg_rdata[30]``
   * - ``core_clk`` into ``cfg_clk``, in the top
     - setup at SS
     - +135.9
     - +74.0
     - ``u_win_ctrl.overrun_count[14]`` to ``u_axil_regs.rdata_q[14]``
   * - ``cfg_clk`` into ``core_clk``, in a lane
     - hold at FF
     - +41.6
     - +24.5
     - ``u_lane3/u_regs.mu[1]`` to ``u_lane3/u_dp.u_dlms.half[27]``
   * - ``cfg_clk`` into ``core_clk``, in the top
     - hold at FF
     - +101.8
     - +78.7
     - ``u_axil_regs.overrun_clear`` to ``u_win_ctrl.overrun_count[14]``
   * - ``cfg_clk``, the top into a lane
     - setup at SS
     - +152.4
     - +167.4
     - ``u_axil_regs.reg_addr[3]`` to ``u_lane3/u_regs.reg_rdata[1]``
   * - ``cfg_clk``, the top into a lane
     - hold at FF
     - +130.3
     - +72.1
     - ``u_clk_rst.lane_cfg_hold_n`` to ``u_lane2/u_cfg_rst.stage1``
   * - ``cfg_clk``, a lane into the top
     - setup at SS
     - +371.0
     - +350.4
     - ``u_lane3/u_regs.reg_rdata[28]`` to ``scan_out[38]``
   * - ``cfg_clk``, a lane into the top
     - hold at FF
     - +156.3
     - +300.1
     - ``u_lane0/u_regs.reg_rdata[28]`` to ``scan_out[14]``

The reverse checks keep more: ``cfg_clk`` into ``core_clk`` at SS setup
+154.1 ps in a lane and +241.8 ps in the top, ``core_clk`` into ``cfg_clk``
at FF hold +76.4 ps and +96.4 ps. No path runs between the top's
``cfg_clk`` and a lane's ``core_clk`` registers.

In scan mode the lanes take ``scan_clk`` at their own pins, so the lanes'
scan clock pins are not an offset but a balance: the clock stage delays each
lane's ``scan_clk`` pin until it arrives with that lane's ``core_clk`` pin in
the shift mode (see the constraints document). The top's own ``cfg_clk``
registers run ahead in that mode too, so the ECO pads the lanes' register
and reset inputs that flat ``shift`` timing finds short of hold.

``cfg_clk`` insertion delay
---------------------------

``cfg_clk`` has no pin of its own, so its insertion delay is counted from the
``core_clk`` pin. The table gives the parts of the way to the latest
``cfg_clk`` register at SS, from flat timing of the routed top over the four
routed lanes (``make clock-parts``). The lanes' gates stand at the divider's
buffer in release 1.2, so a lane's row "gate" is the gate alone, while in
release 1.1 it held the configuration root mux and the buffers ahead of the
gate too.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1, lane 2 (ps)
     - Release 1.1, top (ps)
     - Release 1.2, lane 2 (ps)
     - Release 1.2, top (ps)
   * - ``core_clk`` pin to the divider's clock pin
     - 30.1
     - 30.1
     - 30.0
     - 30.0
   * - Divider flop and buffer (and inverter, in release 1.1)
     - 88.0
     - 88.0
     - 82.9
     - 82.9
   * - Lane's gate, or the configuration root mux
     - 174.7
     - 33.1
     - 30.4
     - 34.5
   * - Top's tree to the lane's pin or to the register
     - 2.5
     - 330.0
     - 105.2
     - 193.2
   * - Lane's tree, root mux included
     - 166.9
     -
     - 163.8
     -
   * - Total
     - 462.2
     - 481.1
     - 412.3
     - 340.6

In release 1.2 the lanes' registers reach 397.0 to 412.3 ps and the top's
own 340.6 ps. Lane 2's "top's tree" is mostly the five delay buffers that
bring its pin level with lane 0's.

Release 1.1 had tried five changes against the 450 ps limit: the
``core_clk`` pin moved over the clock unit, the divider at its own lead, a
one-level lane tree (dropped), the divider ahead of the root mux as a fast
flop off the chains with the lane's port root buffer removed (kept), and
the top's balancing buffers trimmed (dropped), which reached 481.1 ps.
Release 1.2 took three further steps, each judged with this table on the
finished layout:

1. The lanes' gates take the divider's output ahead of the configuration
   root mux, and the divider flop drives its buffer from its inverting
   output without an inverter. The tree builder still balanced every
   ``cfg_clk`` register together, through three buffers between the
   divider's buffer and the mux and lane 2's gate: the top's registers at
   394.2 ps, the lanes' at 379.4 to 390.2 ps, the top's 4 ps after the
   lanes' latest.
2. The clock stage takes those buffers off, so the divider's buffer drives
   the five pins alone: the top's registers at 340.7 ps, the lanes' at
   315.6 to 385.7 ps. Lane 2 then clocked its configuration registers
   170 ps before its core registers, and its own paths between the two
   domains missed setup by 2.1 ps at SS and hold by 8.4 ps at FF.
3. The route stage delays each lane's ``cfg_clk`` pin to the latest lane's
   plus one buffer: the lanes' registers at 397.0 to 412.3 ps and every
   crossing closed at both corners. This is release 1.2.

Every ``cfg_clk`` register is within 450 ps of the ``core_clk`` pin, 37.7
ps inside the limit by flat timing and 37.2 ps by the clock check.

Named risk paths
----------------

The table gives, for each named path, the worst setup slack at SS and the
worst hold slack at FF of the routed design in ``func``. A path that
continues over several register stages is split into its stages. Hold is
given for the functional path and, in parentheses where it is lower, with
the scan chain links that end at the same registers, because an offset moves
a register's clock for both. Figures marked (est.) time through an SRAM,
whose kit has a typical view only, and are estimates.

.. include:: generated/risk_paths.rst

The reasons for having no offset on these paths are as follows.

* Every stage has positive setup slack at SS, so an offset would relieve
  nothing. The tightest, the uplink output register at +7.4 ps and the DLMS
  pipeline at +14.8 ps, are the ``up_ready`` input budget, counted from the
  mean clock arrival of the top's registers, and a full cycle of logic.
* An offset moves one register's clock for every path through it. Delaying
  the coefficient bank by 20 ps, for example, would give the row write 20 ps
  of setup but take 20 ps from the row read and from the bank's own hold
  margin, which is only 13.1 ps at FF on its chain links. The same holds at
  the multiplier inputs (11.3 ps), in the DLMS pipeline (11.6 ps) and at the
  uplink register (13.0 ps), so any useful offset on these paths would need
  new hold buffers, which count against the 7% hold buffer area.
* The adaptation loop is bounded in cycles (a sample's update lands at most
  12 cycles later). An offset cannot change a cycle count, and every stage
  of the loop meets one cycle with 14.8 ps or more to spare, so the loop needs
  neither an offset nor more pipelining.
* The same-cycle corner-turn copy keeps 316.2 ps of setup, against the
  400 ps or so that the plan expected from keeping each column's SRAMs and
  slices together, and the other stages through the SRAMs keep 116 to
  279 ps. These figures are estimates. The copy control into the
  corner-turn SRAM has 9.6 ps of hold at FF, the thinnest of the top's
  named paths, so it could not pay for an offset either.

Root clock gates
----------------

The lane and frame-buffer gates sit in ``u_clk_rst`` at the root of the
core tree and the ``cfg_clk`` gates at the root of the ``cfg_clk`` tree.
A gate's delay is part of the insertion delay of every register behind it,
so it adds no skew among them, and it takes 6% to 9% of that insertion
delay. The gate delays differ by up to 15 ps between the lanes' core gates
at SS, which is part of the skew between partitions that the clock check
holds to 120 ps.

.. include:: generated/root_gates.rst

Insertion is counted from the ``core_clk`` port and taken midway between the
early and the late arrival. The registers behind a lane's core gate are the
lane's ``core_clk`` registers and the top's capture registers of that lane.
The 650 ps limit applies to the latest of them. The gate enables are timed
with the named risk paths, and their slack leaves the gates without an
offset as well.

Figures
-------

The figures above come from ``make risk-paths`` on the final routed layouts
of the top and the lane. ``scripts/risk_path_table.py`` writes both tables
from its logs and names, below the risk-path table, the commit at which the
layouts were timed, whether the checkout was clean, and the content stamps
of the two ECO stage runs that wrote the layouts. You refresh both tables
with::

    make risk-paths risk-path-tables RISK_RUN='run name'

The target times the top with four copies of the routed lane and both
levels' SPEF, in ``func``, in one session per corner, and also times the
lane alone. Its logs are in the build folder's
``checks/risk_paths``, each with the worst path of every stage in full. The
target reports and does not judge, and the flat timing check remains the
check of these paths.
