Integration notes
=================

This chapter is for you if you place ``rxfe_top`` in the probe ASIC. It says
what the block needs from the chip around it and how software runs it. Ports,
registers and resets are defined in the interface chapter, and the figures
that the views carry are in the README's results table.

Views
-----

``make`` builds every view from the repository. Each level's views come from
its own routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Lane partition
     - Top
   * - Layout
     - ``build/lane/final.gds``
     - ``build/top/final.gds``
   * - Abstract
     - ``build/lane/views/rxfe_lane.lef``
     - ``build/top/views/rxfe_top.lef``
   * - Timing, per corner
     - ``build/lane/views/rxfe_lane_{slow,typical,fast}.lib``
     - ``build/top/views/rxfe_top_{slow,typical,fast}.lib``
   * - Timing in ``shift``, per corner
     - ``build/lane/views/rxfe_lane_shift_{slow,fast}.lib``
     -
   * - Netlist
     - ``build/lane/final.v``
     - ``build/top/final.v``
   * - Parasitics
     - ``build/lane/final.spef``
     - ``build/top/final.spef``
   * - Constraints
     - ``constraints/rxfe_lane.{func,shift}.sdc``
     - ``constraints/rxfe_top.{func,shift}.sdc``

The SRAMs have a typical timing view only, so every figure that rests on them
is an estimate. Each timing view is written in a session of its own corner,
because a view written with several corners loaded carries the slow
clock-to-output at the fast corner and hides hold misses above it. The
functional views hold ``scan_en`` at 0 and refer each chain's head to the
clock pin of its domain. The lane's ``shift`` views time its chains against
its ``scan_clk`` pin, so use them to time scan paths into a lane.

Clocks and resets
-----------------

Drive ``core_clk`` from the probe PLL at 1.35 GHz and each ``adc_clk{k}`` from
converter k, on the south edge under lane k. The converters must share the
PLL's reference, and their frames must reach the block within 12 core cycles
of each other, because the window start relies on it. ``cfg_clk`` is made on
the block. A register master on ``core_clk`` finds its phase from
``cfg_phase``.

For scan, hold ``scan_mode`` high and drive ``scan_clk`` at up to 100 MHz.
``scan_clk`` then reaches every register of the top and of the lanes through
the top's core tree or through delay buffers at each lane's ``scan_clk``
pin, which balance the two, so the 40 chains shift with one clock.

Each reset may be asserted at any time and released at any time. Hold
``adc_rst_n{k}`` low for at least 3 ``adc_clk`` cycles. Release ``core_rst_n``
first after power-up. The core reset also resets the configuration domain.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the block's pins
   * - ``adc_data{k}``, ``adc_sync{k}``
     - valid 300 to 1,300 ps after ``adc_clk{k}`` rises at the pin
   * - ``up_data``, ``up_half``, ``up_valid``, ``up_last``
     - output delay 330 ps
   * - ``up_ready``, ``cfg_phase``
     - 330 ps
   * - ``rx_window``
     - input delay 300 ps
   * - ``s_axil_*``
     - input and output delay 800 ps on ``cfg_clk``

Budgets other than the converter inputs count from the mean clock arrival at
the block's registers. Every input is driven by a ``BUFx4`` in the views and
every output loads 5 fF.

Power
-----

The top has its grid on M8 and M9 and is fed from a bump array of 16 um
pads on a 30 um checkerboard, VDD where the row and column numbers add up
even (see the floorplan document). The package must land a bump on each pad
of that array, because the static drop was judged with the current entering
the M9 straps under those pads only. The feed points that sign-off uses are
written by the grid stage to ``build/top/power_sources.toml``, and ``make
power-sources`` copies them into the top's sign-off configuration. The
static drop budget of 2.5% per rail is
shared as 0.75% inside a lane and 1.75% at the top, because the two drops
add. Each lane's supply pins are short M5 shapes at the landing grid where
the top's via stacks come down, and nowhere else, so the lane's own run
counts the drop along its straps.

Running the block
-----------------

1. Release ``core_rst_n``. Offsets are 0 and every coefficient row is the
   identity.
2. Program ``GAIN[p]`` and ``CTRL`` of each lane if the defaults do not suit.
3. For a calibration window, apply one common calibration signal to every
   element below about 10 MHz, set ``ADAPT_EN`` to 0xFE in every lane and
   raise ``rx_window``. Adaptation settles within one or two halves.
4. For imaging, clear ``ADAPT_EN`` before the window. The coefficients then
   hold exactly, and the offsets keep tracking if ``OFFSET_EN`` is set.
5. Read ``OVERRUN`` after a window. A count above 0 means that the uplink
   stalled for more than 41 cycles in a run of halves, and ``up_half`` shows
   which halves were discarded.

Adaptation on 64 independent element signals converges toward an
interpolator of the neighbouring elements and loses each element's own
signal. Never leave ``ADAPT_EN`` set in an imaging window.

The uplink receiver must accept a beat within 41 cycles of stall per run of
halves, counted over the whole window, or the block discards a half. A window
always ends on a half boundary, so the last half of a window is complete.

Known limitations
-----------------

- A converter whose marked words come back more than 2 words off its frame
  boundary after a converter reset stays at zero until the next window.
- The top holds about 8,400 cells against the plan's estimate of 30,000,
  because the function needs no more. Its outline is set by the lanes and the
  SRAM row.
