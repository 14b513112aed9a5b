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

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 14 8

   * - Path and stage
     - Registers (launch to capture)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Offset
   * - Coefficient accumulate, row write
     - ``u_dp.u_dlms.row_old``, ``step`` to ``u_dp.u_fir.g_row[*].bank``
     - +44.1
     - +42.8 (+12.4)
     - none
   * - Coefficient accumulate, row read
     - ``g_row[*].bank``, ``u_dp.u_dlms.read_select`` to ``row_old``
     - +104.1
     - +22.5 (+16.0)
     - none
   * - Coefficient row fan-out, row select
     - ``u_dp.u_seq.row_select``, ``g_row[*].bank`` to ``u_dp.u_fir.row_hold``
     - +103.7
     - +26.2 (+15.4)
     - none
   * - Coefficient row fan-out, digit copies
     - ``row_hold`` to ``digits_a``, ``digits_b``
     - +272.3
     - +26.3 (+15.6)
     - none
   * - Coefficient row fan-out, 22 multipliers
     - ``digits_a``, ``digits_b`` to the first stage of ``g_tap[*].u_product_a``, ``u_product_b``
     - +28.3
     - +36.4 (+10.9)
     - none
   * - Adaptation loop, filter output to error
     - ``u_dp.u_fir.round_a`` to ``u_dp.u_dlms.difference``
     - +41.0
     - +65.1
     - none
   * - Adaptation loop, error, products and step
     - ``u_dp.u_dlms`` pipeline (``desired``, ``error``, ``g_tap[*]``, ``step``)
     - +25.2
     - +14.5 (+10.8)
     - none
   * - Corner-turn read to frame bank, same-cycle copy
     - ``u_ctram{k}.u_ram`` to ``u_fbank{n}.u_ram`` write data
     - +334.5 (est.)
     - +149.7 (est.)
     - none
   * - Corner-turn read, copy control
     - ``u_xbar{k}`` copy and capture registers to ``u_ctram{k}.u_ram``
     - +161.9 (est.)
     - +9.5 (est.)
     - none
   * - Frame read to uplink, bank address
     - ``u_xbar{k}.read_*`` to ``u_fbank{n}.u_ram``
     - +291.8 (est.)
     - +21.4 (est.)
     - none
   * - Frame read to uplink, bank read
     - ``u_fbank{n}.u_ram`` (218 ps access) to ``u_xbar{k}.beat``
     - +268.0 (est.)
     - +192.6 (est.)
     - none
   * - Frame read to uplink, column mux
     - ``u_xbar{k}.beat`` to ``u_rdseq.mid_data``
     - +96.0
     - +48.9 (+19.3)
     - none
   * - Frame read to uplink, output register
     - ``up_ready`` port, ``u_rdseq.queue`` and ``mid_data`` to ``u_rdseq.up_data``
     - +13.4
     - +24.1 (+11.0)
     - none
   * - Frame read to uplink, port
     - ``u_rdseq.up_data`` to port ``up_data``
     - +98.4
     - +31.4
     - none
   * - Root clock gates, enables
     - ``u_clk_rst`` enable registers to ``u_clk_rst.u_*_gate.u_icg``
     - +105.5
     - +156.4
     - none

The lane paths give the same figures, to the tenth of a picosecond, when the
lane is timed alone with its own SPEF and SDC, because launch and capture
share the lane's tree and the top only shifts both by the same latency.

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

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Gate delay at SS / FF (ps)
     - Mean insertion at SS / FF (ps)
     - Share at SS
   * - ``u_fb_gate``
     - 2,221
     - 35.0 / 17.1
     - 513.0 / 301.3
     - 6.8%
   * - ``u_lane0_core_gate`` to ``u_lane3_core_gate``
     - 9,844 each
     - 21.5 to 36.7 / 11.9 to 16.7
     - 504.5 to 532.7 / 297.9 to 323.8
     - 4.1% to 7.3%
   * - ``u_lane0_cfg_gate`` to ``u_lane3_cfg_gate``
     - 195 each
     - 20.8 to 33.0 / 11.5 to 16.6
     - 510.9 to 533.4 / 298.9 to 319.1
     - 4.1% to 6.3%

Insertion is counted from the ``core_clk`` port and taken midway between the
early and the late arrival. The registers behind a lane's core gate are the
lane's ``core_clk`` registers and the top's capture registers of that lane.
The latest register behind any core gate clocks at 542.5 ps at SS, within
the 650 ps limit. The gate enables keep 105.5 ps of setup and 156.4 ps of
hold, so the gates need no offset either.

Figures
-------

The figures above come from ``make risk-paths`` on the final routed layouts
of the top and the lane as built on 2026-12-22 (the top's ECO stage written
at 00:46, the lane's at 00:44). The target times the top with four copies
of the routed lane and both levels' SPEF, in ``func``, in one session per
corner, and also times the lane alone. Its logs are in the build folder's
``checks/risk_paths``, each with the worst path of every stage in full. The
target reports and does not judge, and the flat timing check remains the
check of these paths.
