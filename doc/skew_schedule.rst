Skew schedule
=============

Clock offsets are scheduled only where a named path needs one. The block has
one, on the ``cfg_clk`` divider. Every other path that the specification
names as a risk closes at the slow corner without an offset, and an offset on
any of them would spend hold margin at the fast corner that the design has
little of (see the named risk paths below). The schedule that the flow and
the clock check read is ``flow/top/skew_schedule.txt``. Each offset is
measured at the slow corner from the mean arrival of the other registers of
the same clock, and must be realized within 15 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - Registers
     - Offset
     - Path that needs it
     - Hold margin at FF
   * - ``u_clk_rst.u_div.toggle`` (the ``cfg_clk`` divider flop)
     - -420 ps
     - The divider starts ``cfg_clk``. Clocked at a leaf of the core tree, it
       would put every ``cfg_clk`` register about 400 ps behind the core
       registers that it exchanges data with, so it is clocked from the root
       mux, ahead of the tree. The lanes' ``cfg_clk`` registers sit a lane
       tree deeper than the top's, and with the divider at -389 ps the flat
       timing check missed setup by 13 ps from the lanes' configuration
       registers to their DLMS error registers, so the offset is 20 ps
       earlier than the one that aligns the top's own registers
     - Its only ``core_clk`` fan-out is its scan successor, whose link is
       padded by hold repair

The lane schedules no offset. Clocked from the root mux, the divider leads
by the depth of the core tree, which moved between -392 and -463 ps over the
builds so far. The route stage therefore measures the lead on global routes
and adds delay buffers (``BUFx2_ASAP7_75t_L``, about 15 ps each at the slow
corner) between the root mux and the divider's clock pin while the divider
leads its schedule by more than half a buffer. A tree that leaves the divider
more than half a buffer late cannot be mended this way, and the stage prints
how far it landed. The delay moves the whole ``cfg_clk`` domain against
``core_clk`` and adds nothing to the ``cfg_clk`` insertion delay, which is
counted from the divider's output.

In scan mode the lanes take ``scan_clk`` at their own pins, so the lanes'
scan clock pins are not an offset but a balance: the clock stage delays each
lane's ``scan_clk`` pin until it arrives with that lane's ``core_clk`` pin in
the shift mode (see the constraints document).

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
  nothing. The tightest, the uplink output register at +13.4 ps, is the
  ``up_ready`` input budget, counted from the mean clock arrival of the
  top's registers.
* An offset moves one register's clock for every path through it. Delaying
  the coefficient bank by 20 ps, for example, would give the row write 20 ps
  of setup but take 20 ps from the row read and from the bank's own hold
  margin, which is only 12.4 ps at FF on its chain links. The same holds at
  the multiplier inputs (10.9 ps), in the DLMS pipeline (10.8 ps) and at the
  uplink register (11.0 ps), so any useful offset on these paths would need
  new hold buffers, which count against the 7% hold buffer area.
* The adaptation loop is bounded in cycles (a sample's update lands at most
  12 cycles later). An offset cannot change a cycle count, and every stage
  of the loop meets one cycle with 25 ps or more to spare, so the loop needs
  neither an offset nor more pipelining.
* The same-cycle corner-turn copy keeps 334.5 ps of setup, against the
  400 ps or so that the plan expected from keeping each column's SRAMs and
  slices together, and the other stages through the SRAMs keep 160 to
  290 ps. These figures are estimates. The copy control into the
  corner-turn SRAM has the thinnest hold of all named paths (9.5 ps at FF),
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

    make risk-paths
    python3 scripts/risk_path_table.py --logs build/checks/risk_paths \
        --schedule flow/top/skew_schedule.txt --output doc/generated/risk_paths.rst \
        --gates-output doc/generated/root_gates.rst

The target times the top with four copies of the routed lane and both
levels' SPEF, in ``func``, in one session per corner, and also times the
lane alone. Its logs are in the build folder's
``checks/risk_paths``, each with the worst path of every stage in full. The
target reports and does not judge, and the flat timing check remains the
check of these paths.
