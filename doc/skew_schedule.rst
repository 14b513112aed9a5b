Skew schedule
=============

Clock offsets are scheduled only where a named path or a clock target needs
one. The block has two: the ``cfg_clk`` divider's lead, and the ``cfg_clk``
domain as a whole against ``core_clk``. Every path that the specification
names as a risk closes at the slow corner without an offset of its own, and
an offset on any of them would spend hold margin at the fast corner that the
design has little of (see the named risk paths below). The schedule that the
flow and the clock check read is ``flow/top/skew_schedule.txt``. A
register's offset is measured at the slow corner from the mean arrival of
the other registers of the same clock, the domain's from the mean arrival of
every ``core_clk`` register, the top's and the lanes', and each must be
realized within 15 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - Registers
     - Offset
     - Why
     - Cost
   * - ``u_clk_rst.u_div.toggle`` (the ``cfg_clk`` divider flop)
     - -456 ps
     - The divider starts ``cfg_clk``. Clocked at a leaf of the core tree, it
       would put every ``cfg_clk`` register about 450 ps behind the core
       registers that it exchanges data with, so it takes ``core_clk``
       ahead of the root mux and of the tree. Its lead is the core tree's
       depth, 450.8 ps in this build, and the offset sits 5 ps ahead of it
     - None on hold: the divider is off the scan chains, and its only
       ``core_clk`` fan-out is its own data input
   * - Every ``cfg_clk`` register (the domain)
     - -40 ps
     - The ``cfg_clk`` insertion delay, counted from the ``core_clk`` pin,
       is over its limit, so no delay is added back to the way below the
       divider, which is 40 ps shorter than the core tree below the pin
     - Setup of the paths from ``core_clk`` into ``cfg_clk`` and hold of
       those from ``cfg_clk`` into ``core_clk``, timed below

The route stage measures the divider's lead on global routes and adds delay
buffers (``BUFx2_ASAP7_75t_L``, about 15 ps each at the slow corner) between
the ``core_clk`` net and the divider's clock pin only while the divider leads
its schedule by more than half a buffer. Each buffer would count into every
``cfg_clk`` insertion delay, so the divider's offset is set just ahead of its
own lead. The lane schedules no offset.

The domain offset shortens the paths whose capture register is on
``cfg_clk`` and launch register on ``core_clk`` (the register reads of
status and estimates), and lengthens the hold of the reverse paths
(configuration into the datapath) by the same amount. The worst of each, in
flat timing of the top over the four routed lanes (``make clock-parts``), is
as follows.

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - Release 1.0 (no domain offset)
     - Release 1.1 (-40 ps)
     - Worst path in release 1.1
   * - ``core_clk`` into ``cfg_clk``
     - setup at SS
     - +90.7 ps
     - +97.2 ps
     - ``u_lane3/u_dp.u_offset.estimate[95]`` to ``u_lane3/u_regs.reg_rdata[30]``
   * - ``cfg_clk`` into ``core_clk``
     - hold at FF
     - +51.8 ps
     - +41.6 ps
     - ``u_lane3/u_regs.mu[1]`` to ``u_lane3/u_dp.u_dlms.half[27]``

The setup figure grew, because repair and placement moved the worst path.
The hold figure fell by about the offset's share at FF.

In scan mode the lanes take ``scan_clk`` at their own pins, so the lanes'
scan clock pins are not an offset but a balance: the clock stage delays each
lane's ``scan_clk`` pin until it arrives with that lane's ``core_clk`` pin in
the shift mode (see the constraints document).

``cfg_clk`` insertion delay
---------------------------

``cfg_clk`` has no pin of its own, so its insertion delay is counted from the
``core_clk`` pin. The table gives the parts of the way to the latest
``cfg_clk`` register at SS, from flat timing of the routed top over the four
routed lanes (``make clock-parts``). In release 1.0 the latest register was
in lane 0, in release 1.1 it is one of the top's own.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0, lane 0 (ps)
     - Release 1.1, lane 2 (ps)
     - Release 1.1, top (ps)
   * - ``core_clk`` pin to the divider's clock pin
     - 134.3
     - 30.1
     - 30.1
   * - Divider flop, inverter and buffer
     - 98.1
     - 88.0
     - 88.0
   * - Configuration root mux and root gate, with the tree between them
     - 79.8
     - 174.7
     - 33.1
   * - Top's tree to the lane's pin or to the register
     - 85.2
     - 2.5
     - 330.0
   * - Lane's tree, root mux included
     - 179.8
     - 166.9
     -
   * - Total
     - 577.4
     - 462.2
     - 481.1

Five changes were tried, each judged after clock tree synthesis or global
route with this table:

1. The ``core_clk`` pin moved from the west edge to the north edge, over the
   clock unit in the centre gap. The pin's wire to the root mux had taken
   about 100 ps, and ``core_clk``'s insertion fell with it. The divider then
   needed a delay buffer for its old offset: 537.8 ps.
2. The divider's offset was set to its own lead, so no delay buffer is
   added: 508.8 ps.
3. The lane's ``cfg_clk`` tree rebuilt as one strong buffer over its leaf
   buffers. Its 195 registers span 110 um of the lane's height, so the
   single level was no faster (185 to 198 ps against 184 ps at clock tree
   synthesis) and was not kept.
4. The divider takes ``core_clk`` ahead of the root mux, off the scan chains
   as the largest scan flop with its scan input on its data input, and the
   lane's ``cfg_clk`` port lost the root buffer that the tree builder puts
   ahead of the lane's root mux (20 ps): 481.1 ps at the top's own
   registers, with the lanes' at 433.5 to 459.6 ps. This is release 1.1.
5. Removing the tree builder's balancing buffers above the top's own
   ``cfg_clk`` registers at global route. The chains lie below the first
   fork, so removing them spread the top's own registers to 64.7 ps, over
   the 60 ps limit, and was not kept.

The limit of 450 ps is still missed by 31 ps, and the miss is listed as
pending. About 200 ps of the way is fixed cells that the RTL places on it
(the divider flop, its inverter and buffer, the configuration root mux, the
root gate and the lane's root mux). The rest is trees that are bound by
wire: 170 um from the clock unit to the outer lanes' pins and 110 um over
each lane's configuration registers. The tree builder also balances the
top's own ``cfg_clk`` registers 20 to 30 ps after the lanes'.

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
  nothing. The tightest, the uplink output register and the DLMS
  pipeline at +14.8 ps, are the ``up_ready`` input budget, counted from the
  mean clock arrival of the top's registers, and a full cycle of logic.
* An offset moves one register's clock for every path through it. Delaying
  the coefficient bank by 20 ps, for example, would give the row write 20 ps
  of setup but take 20 ps from the row read and from the bank's own hold
  margin, which is only 13.1 ps at FF on its chain links. The same holds at
  the multiplier inputs (11.3 ps), in the DLMS pipeline (11.6 ps) and at the
  uplink register (11.1 ps), so any useful offset on these paths would need
  new hold buffers, which count against the 7% hold buffer area.
* The adaptation loop is bounded in cycles (a sample's update lands at most
  12 cycles later). An offset cannot change a cycle count, and every stage
  of the loop meets one cycle with 14.8 ps or more to spare, so the loop needs
  neither an offset nor more pipelining.
* The same-cycle corner-turn copy keeps 326.7 ps of setup, against the
  400 ps or so that the plan expected from keeping each column's SRAMs and
  slices together, and the other stages through the SRAMs keep 95 to
  279 ps. These figures are estimates. The copy control into the
  corner-turn SRAM has the thinnest hold of all named paths (7.2 ps at FF),
  so it could not pay for an offset either.

Root clock gates
----------------

The lane and frame-buffer gates sit in ``u_clk_rst`` at the root of the
core tree and the ``cfg_clk`` gates at the root of the ``cfg_clk`` tree.
A gate's delay is part of the insertion delay of every register behind it,
so it adds no skew among them, and it takes 4% to 7% of that insertion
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
