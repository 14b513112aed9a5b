Constraints and budgets
=======================

The design is timed in two modes. The functional mode (``func``) times the
core, configuration and converter clocks, and the scan shift mode (``shift``)
times ``scan_clk`` alone. Each level has one SDC file per mode in
``constraints/``, written in picoseconds and femtofarads. The same file
serves synthesis, the layout flow and sign-off. A third file at the top,
``rxfe_top.capture.sdc``, serves only the flat timing check of scan capture.

Lane partition
--------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Port
     - Period (ps)
     - Relation
   * - ``core_clk``
     - func
     - ``core_clk``
     - 740.7
     - reference
   * - ``cfg_clk``
     - func
     - ``cfg_clk``
     - 1,481.4
     - rises with every other ``core_clk`` edge, timed with it
   * - ``adc_clk``
     - func
     - ``adc_clk``
     - 2,963
     - unknown phase, crosses only where listed below
   * - ``scan_clk``
     - shift
     - ``scan_clk``
     - 10,000
     - the only clock of its mode

The lane's root muxes pass the functional clocks while ``scan_mode`` is low
and ``scan_clk`` while it is high, so ``scan_mode`` is held at 0 in ``func``
and at 1 in ``shift``. ``scan_en`` is held at 1 in ``shift``.

Every clock has 25 ps of setup and 8 ps of hold uncertainty. Cell and net
delays are derated by 5% early and late. The lane holds no SRAM, so no
instance takes the 10% derate of a macro with a typical view only.

Port budgets
~~~~~~~~~~~~

The top drives every lane input from a register and takes every lane output
into a register, through a port buffer and a wire of at most the 12 um
channel. Both sides of such a path need room for a clock-to-output delay, a
buffer and some wire, and the side that holds logic needs more. The lane's
inputs feed some decoding before their first register (``win_*``, the
register bus address), and its outputs leave straight from registers. The
period is therefore split so that each side gets 40% of it for its part and
20% stays as margin for the clock trees of the two levels:

* An input arrives 40% of its clock's period after the mean clock arrival at
  the lane's registers (``set_input_delay -max``).
* An output is due 40% of the period after that edge, which is an output
  delay of 60% (``set_output_delay -max``).
* Minimum delays are 0, so every port keeps its hold check against a
  register of the top clocked at the same time as the lane's.

A path of the top from its register to the lane pin must then fit into 40% of
the period as well, clock-to-output included. At SS a flop's clock-to-output
delay is 60 to 80 ps and a port buffer about 25 ps, so 296 ps on ``core_clk``
leaves about 190 ps for the wire.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``win_open``, ``win_start``, ``win_stop``
     - ``core_clk``
     - 296.3
     -
   * - ``win_sync``, ``win_busy``, ``smp_*``
     - ``core_clk``
     -
     - 444.4
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 592.6
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     -
     - 888.8
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - 296.3
     - 444.4
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``cfg_clk``
     - 592.6
     - 888.8
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``adc_clk``
     - 1,185.2
     - 1,777.8
   * - ``adc_data``, ``adc_sync``
     - ``adc_clk`` at the pin
     - 300 to 1,300
     -

The converter data is valid 300 to 1,300 ps after ``adc_clk`` rises at the
pin. These inputs are therefore timed from the clock port, not from the
registers, and the lane's ``adc_clk`` tree must stay short enough for the
capture registers to meet both ends of that window.

In ``shift`` every data port takes the same shares of the 10 ns scan period.

The top's register port stands at the west edge, so its path to the east
lanes' register bus is longer than 40% of the ``cfg_clk`` period: flat
timing over the first run of release 1.5's lane missed setup by 29.2 ps at
lane 3's read data, which release 1.2's lane had met. The lane flow of
releases 1.5 and 1.6 therefore reads ``constraints/rxfe_lane_r15.repair.sdc``
after the functional constraints in every repair, which takes
``reg_req``, ``reg_we`` and ``reg_addr`` at 45% of the period (666.6 ps).
``reg_wdata`` keeps the 40% budget even there, because a tighter one let
repair enlarge its port buffers until the top's wire to lane 1 missed the
pin's slew limit. Views and sign-off keep the 40% budget of the table.

Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R``, and every
output drives 5 fF.

Asynchronous inputs
~~~~~~~~~~~~~~~~~~~

``core_rst_n``, ``cfg_rst_n`` and ``adc_rst_n`` are asserted asynchronously
and released through a reset synchronizer in their own domain. ``scan_en`` is
static in ``func`` while it reaches registers of all three clocks. The paths
from these ports are bounded to one core period (740.7 ps) and have no hold
check. ``cfg_rst_n`` also forces ``reg_ack`` low through gates, and that path
keeps the same bound inside the lane.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Only the converter FIFO crosses from ``adc_clk`` to ``core_clk``:

* The Gray-coded write pointer and the converter's live flag enter the core
  domain through two-flop synchronizers. Paths into their first stages are
  bounded to one core period, which keeps the pointer's bits within one
  converter cycle of each other.
* The 97-bit entries are read through the read multiplexer at least two
  entries behind the write pointer, so an entry is stable for a full
  converter cycle before it is read. Paths from the entries into core
  registers are bounded to one core period.

Neither kind has a hold check. Any other path between ``adc_clk`` and the
core clocks is timed as synchronous and fails, so a new crossing cannot pass
unnoticed.

Scan chains
~~~~~~~~~~~

The lane has 8 chains, each within one clock domain, so that no shift path
crosses between asynchronous clocks. Chains 0 to 5 hold the ``core_clk``
registers, chain 6 the ``cfg_clk`` registers and chain 7 the ``adc_clk``
registers. A chain never ends on the first stage of a synchronizer. In
``func`` the chain ports are timed on their chain's clock, which lets the
flow repair hold on the shift paths.

Timing views
~~~~~~~~~~~~

The lane's Liberty views are written from a copy of the ``func`` file without
its ``set_driving_cell`` lines, because the timing model would otherwise count
the input driver into every arc. Each corner is written in a session of its
own.

Outline
~~~~~~~

The lane's outline follows from its synthesized netlist, so that it tracks
``TAPS`` and the RTL. The floorplan stage sums the cell area, adds what the
scan swap will add (each ``DFFHQNxN`` becomes the wider ``SDFHxN``) and the
taps (one at each row end and one every 50 um, which keeps every cell within
25 um of a tap), and divides by the specification's starting utilization of
68%. The core keeps the planned aspect of 134 to 105, rounded up to whole
sites (0.054 um) and rows (0.27 um), and the die adds a margin of 1.08 um on
every side.

The table is written by ``scripts/outline_table.py`` from the figures that
the floorplan stage prints. It is not written when a figure is missing, or
when the figures disagree with the synthesized netlist or with the layouts'
``DIEAREA``.

.. include:: generated/lane_outline.rst

Placement, its repairs and the port buffers bring the cells to about 70% of
the core. The converter pins lie in bus order over the middle 90% of the
south edge, with ``adc_sync``, ``adc_clk`` and ``adc_rst_n`` at its centre.
Every other port lies on the middle 60% of the north edge. Pins are on M5,
and signals route on M2 to M5.

Power landing grid
------------------

The lane's grid has M1 and M2 rails under every row and M5 straps 0.12 um
wide. The top feeds the lane through stacked vias from its M8 straps, and
these land only on the lane's supply pins, which are short M5 shapes on the
straps. The lane's own IR analysis thus counts the drop along its straps
between landings, and the specification's 2.5% per rail is shared as 0.75%
inside the lane and 1.75% at the top.

All coordinates below are in micrometres from the lower-left corner of the
lane's die, and are the same in every copy of the lane.

.. list-table::
   :header-rows: 1

   * - Item
     - VDD
     - VSS
   * - M5 strap centres (x)
     - 2.7 + 5.4 k
     - 5.4 + 5.4 k
   * - Landing rows (y)
     - 2.7 + 10.8 j
     - 8.1 + 10.8 j
   * - Supply pin
     - M5, 0.12 x 1.08, centred on strap and row
     - M5, 0.12 x 1.08, centred on strap and row

A landing exists wherever a strap and a row of its own supply meet inside the
core, which gives 247 VDD and 228 VSS pins on the current outline. The top
places its M6 and M8 straps for each supply on that supply's landing rows,
and puts a via stack at every landing pin. The lane's LEF blocks M1 to M5
over the whole die except at its M5 pins, each of which stays open with
0.1 um around it, so the top's via stacks and wires reach the pins and
nothing else of the lane.

The pitches follow from the lane's current. A lane draws about 30 mW, or
43 mA at 0.7 V, which is 3.1 uA for every um2 of its core. An M5 strap of
0.12 um has 3.9 ohm/um, and the M1 and M2 rails together 28 ohm/um:

* A strap serves a stripe of 5.4 um and carries 17 uA for every um of its
  length. Midway between two landings 10.8 um apart it drops
  17 uA/um x 3.9 ohm/um x (10.8 um)^2 / 8 = 0.9 mV.
* Beyond the last landing a strap runs on for up to 7 um to the core edge,
  where it drops 17 uA/um x 3.9 ohm/um x (7 um)^2 / 2 = 1.6 mV.
* A rail carries 1.7 uA for every um and drops 0.2 mV midway between two
  straps of its supply, and the via stacks from the rails up to a strap add
  about 0.4 mV.

At the worst place these add up to about 2.2 mV, or 0.3%, within the 0.75%
(5.25 mV). Sign-off measures 0.36% (2.5 mV) on the routed lane, at a clock
buffer, which draws more than the mean current. The first grid, with
a strap of each supply every 10.8 um and landings every 21.6 um, dropped
27 mV (3.9%) at the end of its straps.

Top
---

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Defined on
     - Period (ps)
     - Relation
   * - ``core_clk``
     - func
     - port ``core_clk``
     - 740.7
     - reference, reaches every register through the root mux, and the
       ``cfg_clk`` divider ahead of it
   * - ``cfg_clk``
     - func
     - ``u_clk_rst.u_div.u_buf/Y``
     - 1,481.4
     - generated, divided by 2 from ``core_clk``, timed with it
   * - ``adc_clk0`` to ``adc_clk3``
     - func
     - ports ``adc_clk{k}``
     - 2,963
     - unknown phase, reaches only the lane above its pins
   * - ``scan_clk``
     - shift
     - port ``scan_clk``
     - 10,000
     - shifts every chain
   * - ``adc_clk0`` to ``adc_clk3``
     - shift
     - ports ``adc_clk{k}``
     - 10,000
     - scan_clk's waveform, for the lanes' views
   * - ``core_clk``
     - shift
     - port ``core_clk``
     - 10,000
     - clocks only the ``cfg_clk`` divider, which is off the chains
   * - ``cfg_clk``
     - shift
     - ``u_clk_rst.u_div.u_buf/Y``
     - 20,000
     - generated, divided by 2 from ``core_clk``; reaches the lanes' gates
       and ``cfg_clk`` pins only

``cfg_clk`` is defined on the output of the divider's buffer, because a
generated clock on the divider flop's own output stops the tree builder. The
flattened netlist joins hierarchy levels with a dot, so that pin is named
``u_clk_rst.u_div.u_buf/Y``. At the top no register takes a converter clock,
so ``adc_clk{k}`` runs from its pin into lane k only, and it is left related
to the other clocks so that any path between them fails visibly. In
``shift`` scan_clk shifts each lane's converter domain through the lane's own
root mux, but the lane's timing view refers those registers and its chain 7
to its ``adc_clk`` pin. Each ``adc_clk{k}`` port therefore carries a clock
with scan_clk's waveform in that mode.

The lanes' configuration gates take the divider's output ahead of the
configuration root mux, which selects ``scan_clk`` in test. In ``shift`` and
capture the gates and the lanes' ``cfg_clk`` pins therefore still carry the
divided ``core_clk``, and ``cfg_clk`` is declared there as in ``func``.
Without it the gates' enables and the lanes' register ports, which the
lanes' views time against the ``cfg_clk`` pin, would be unclocked in test.
The lanes themselves shift on ``scan_clk`` through their own muxes.

In scan mode each lane clocks all of its registers from its own ``scan_clk``
pin, while the lane's ``core_clk`` pin and the top's registers hang on the
top's core tree. The lanes' views, written in ``func``, do not show this, but
the flat netlist does: with the pin fed straight from the port, a lane's
registers clocked some 400 ps before the top's, and the paths from the lanes
into the top's window control missed hold by up to 176 ps in ``shift``. The
clock stage therefore adds delay buffers at each lane's ``scan_clk`` pin
until it arrives with that lane's ``core_clk`` pin in ``shift``. In ``func``
that net is idle.

The same views refer each lane chain's head to the clock pin of the chain's
domain, so the top's flow times a path from a ``scan_in`` port into a lane
against the wrong arrival, for chain 7 against the converter clock some
600 ps early. The lanes' register ports are referred to the ``cfg_clk``
pin, which carries the divided ``core_clk`` in ``shift``, while the lane's
configuration registers shift on its ``scan_clk`` pin and the top's own run
ahead on the configuration root. Before the ECO, the finished top and four
copies of the routed lane are therefore timed flat in ``shift`` at the slow
and the fast corner, and the ECO adds delay buffers in front of every lane
chain input and register port input that has less than 15 ps of hold
there. The margin covers the 1 ps by which the flat
check's timer reads the same path differently and the wires of the new
buffers. Lane 0's ``scan_in[7]`` (-13.5 ps at SS) and ``scan_in[2]``
(13.5 ps) took one buffer each.

The lane also has timing views of ``shift``, which time its chains against
its ``scan_clk`` pin. The views themselves are right: the finished top
timed with them in ``shift`` has 42.3 ps of hold at the lanes' chain inputs
at SS and 28.2 ps at FF, and 27.8 ps and 9.5 ps of hold overall, the same
worst paths as the flat check. The top's flow and sign-off still read the
functional views in ``shift``, for two reasons.

* The router's timer keeps one set of delays for a cell in each corner. Read
  beside the functional view of the same corner, the shift view, read last,
  lends the lane its delays in the functional scenes too. Setup in ``func`` at
  global route then falls to -170.2 ps, and hold repair adds 815 buffers
  against shift arcs. The first attempt, which gave up to -254.8 ps of hold
  at the lanes' inputs and -323.1 ps of setup, failed the same way. The
  shift scenes would need corners of their own, with every library read
  again, which the flow does not have.
* Sign-off takes one Liberty view of a block for each corner, whatever the
  mode, so it cannot time ``shift`` with the shift views.

Flat timing of the top with the four routed lanes, in ``shift`` at SS and at
FF, stands in for both, and the chain-head buffers above come from it.

Scan capture (``scan_mode`` high, ``scan_en`` low) has no sign-off mode. The
flat check times it from ``constraints/rxfe_top.capture.sdc``, which reads the
shift constraints and holds ``scan_en`` at 0 instead, so that every register
captures through its functional input on ``scan_clk`` and the root clock gates
follow their own enables. Paths between the top's and a lane's registers, and
between a lane's converter and core registers, then have a hold check on one
clock. The timer keeps the check arcs of both the functional and the scan
input of the kit's scan flop in either mode, so the capture figures equal the
shift figures.

Uncertainty, derates and test controls are as in the lane. The two SRAM
kinds have a typical view only, so their cell delays are derated by 10%
early and late, and their setup and hold requirements both grow by 10%
(``-cell_check``). Every figure that rests on them is marked as an
estimate.
In ``func`` the tester holds ``scan_mode``, ``scan_en`` and the chain inputs
low. In ``shift`` ``scan_mode`` and ``scan_en`` are held high, which also
holds every root clock gate open.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Source
   * - ``adc_data{k}``, ``adc_sync{k}``
     - ``adc_clk{k}`` at the pin
     - 300 to 1,300
     -
     - specification
   * - ``rx_window``
     - ``core_clk``
     - 300
     -
     - specification
   * - ``up_data``, ``up_half``, ``up_valid``, ``up_last``
     - ``core_clk``
     -
     - 330
     - specification
   * - ``up_ready``
     - ``core_clk``
     - 330
     -
     - project
   * - ``cfg_phase``
     - ``core_clk``
     -
     - 330
     - project
   * - ``s_axil_*``
     - ``cfg_clk``
     - 800
     - 800
     - specification
   * - ``scan_out`` (func)
     - the chain's clock
     -
     - 10% of its period
     - project
   * - every data port (shift)
     - ``scan_clk``
     - 4,000
     - 6,000
     - project

All but the converter inputs count from the mean clock arrival at the top's
registers, and every minimum delay is 0. The uplink's receiver keeps 330 ps
of the cycle for its own input, so its ``up_ready`` register is taken to use
the same 330 ps before the pin. The register master that reads
``cfg_phase`` sits on ``core_clk`` like that receiver and gets the same
budget. The chain outputs carry register values in ``func`` and are read
only in ``shift``, so in ``func`` they keep all but a tenth of their chain's
clock period: the top's chains 0 to 6 and each lane's chains 0 to 5 on
``core_clk``, the top's chain 7 and each lane's chain 6 on ``cfg_clk``, and
each lane's chain 7 on its converter clock. In ``shift`` every data port
takes 40% of the scan period in and 60% out, as in the lanes, so a chain
through a lane has the same budget as one of the top's own.

Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R``, and every
output drives 5 fF.

Lane boundary
~~~~~~~~~~~~~

The lanes are timed by their Liberty views. Each lane input is driven from a
register or a clock gate of the top and each lane output is taken into a
register, so the lane's own budgets of 40% of the period on each side leave
the top's register-to-pin and pin-to-register paths 40% as well (296 ps on
``core_clk``, 593 ps on ``cfg_clk``), clock-to-output included.

Asynchronous inputs
~~~~~~~~~~~~~~~~~~~

``core_rst_n``, ``cfg_rst_n`` and ``adc_rst_n{k}`` are asserted
asynchronously and released through a synchronizer in their own domain, at
the top or in the lane. An assertion reaches registers of both synchronous
clocks, and through gates the register port's ``awready``, ``wready``,
``arready``, ``bvalid`` and ``rvalid`` and each lane's ``reg_ack``. A
register output on ``cfg_clk`` has one cfg cycle less the 800 ps port
budget, so the reset paths are bounded to one cfg period (1,481.4 ps) and
have no hold check. The outputs that a reset forces low at once take the
tighter bound that the interface gives them, from pin to pin: 500 ps from
``core_rst_n`` to ``up_valid`` and 600 ps from either reset to the AXI4-Lite
handshakes. The timer counts an output's external delay into a maximum
delay, so that delay (330 ps and 800 ps) is added to each bound.

The lanes' ``core_rst_n`` pins take the raw ``core_rst_n`` through a gate
with a register of the clock unit (``u_clk_rst.lane_core_hold_n``), which
holds them until each lane has sampled the reset. The register's path into
each lane's synchronizer is an ordinary ``core_clk`` path, timed in full.
The lanes' ``cfg_rst_n`` pins in the same way take the raw reset through a
gate with ``u_clk_rst.lane_cfg_hold_n``, a ``cfg_clk`` register that holds
them until one edge after the top's configuration synchronizer releases. The
top's own configuration reset and the forced handshake outputs pass a
second register, ``u_clk_rst.cfg_wait_n``, which releases them with the
lanes' banks. Both registers' paths are ordinary ``cfg_clk`` paths, into the
lanes' synchronizers and into the top's own registers and outputs, and are
timed in full. The path into each lane's synchronizer is also timed flat in
``shift`` by the top's ECO, which pads it where it is short of hold.

The core reset holds the configuration domain in reset for 4 cfg cycles
after the divider restarts, through a register of the clock unit
(``u_clk_rst.cfg_hold_n``) that joins the reset inputs before the same gates.
Its paths through each lane's ``cfg_rst_n`` pin and into the forced
handshake outputs are assertions as well and take the same bound. Its path
into the configuration domain's own synchronizer is timed as an ordinary
``core_clk`` to ``cfg_clk`` path.

From release 1.3 on, ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` are the
response flop ``slverr_q`` gated with ``bvalid`` and ``rvalid`` as they
leave the port, so they join the forced outputs with the handshakes' bound
from both reset pins and the same assertion paths from ``cfg_hold_n``.
Release 1.2's constraints stay as they are, and these lines stand in a file
of the ECO's own, ``constraints/rxfe_top_eco.func.sdc``, which follows the
functional constraints in the ECO's sign-off configuration, its flow and the
flat timing check. The exceptions rest on the same proof as the handshakes',
because each pin is low whenever its valid is, which the patched testbench
asserts 1 ps after every core edge, every reset edge and every change of the
pins.

From release 1.4 on, each domain's force term takes the last stage of a
chain of its own (``u_clk_rst.u_cfg_force``, ``u_up_force``), which the
reset clears at once through the flops' asynchronous reset and which lets
go on the domain's clock. The raw resets' paths into the five clear pins
are bounded to 1,300 ps, so that a chain is cleared before the shortest
pulse (2,963 ps) ends and holds the force once the pin rises. The timer
does not time a flop's clear-to-output arc, and the bound leaves the rest
of the pulse for it (the clear pins are reached in 194 to 287 ps at SS).
The recovery and removal of ``cfg_hold_n`` at the configuration chain are
timed as an ordinary ``core_clk`` to ``cfg_clk`` path, and the chains' last
stages launch on their outputs' own clocks against the outputs' delays,
as the registers behind them do. The force proof (``make proof-force``)
shows that no chain lets go before the register behind its outputs has
been cleared. These lines stand in ``constraints/rxfe_top_eco14.func.sdc``,
read after release 1.3's file, which it reads itself when a flow step gives
it alone.
