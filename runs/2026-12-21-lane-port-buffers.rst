Lane port buffers
=================

The lane rebuilt at 12:55 for the new power grid passed the sign-off's
slack (30 of 30, setup slack 17 ps, hold slack 11 ps) and clocks groups
(16 of 16), but failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: win_stop

The port buffer that ``buffer_ports`` put on ``win_stop`` was gone after the
placement's setup repair, which had rebuilt the logic behind the port and
took the pin straight into an AND3 gate. The lane of 12:11 had kept that
buffer only by chance. A placement run with the tool's setting to keep port
buffers (``tools/hooks/place.tcl``) kept every buffer, but put an inverter
pair on the net between ``scan_en`` and its buffer.

``flow/lane/4_place.tcl`` now sets dont_touch on every port buffer and on
the net between it and its port, right after ``buffer_ports``: 142 input
buffers (the twelve unused bits of ``reg_wdata`` have none) and 88 output
buffers. Repairs still buffer the nets behind them. ``flow/top/3_place.tcl``
does the same for the top. In the lane of 13:52 every input except the
static ``scan_mode`` and the three clocks, which enter their root muxes,
drives exactly one buffer.

.. list-table::
   :header-rows: 1

   * - Lane
     - Cells
     - Setup WNS SS (flow)
     - Hold WNS FF (flow)
     - Hold buffers
     - Ports without a buffer
   * - 12:55
     - 62,562
     - +12.0 ps
     - +10.8 ps
     - 1.06%
     - ``win_stop``
   * - 13:52, buffers and port nets kept
     - 62,912
     - +23.2 ps
     - +8.9 ps
     - 1.02%
     - none

On the 13:52 lane ``signoff run --only slack,electrical`` passed electrical
13 of 13 and slack 30 of 30 (setup slack 27.8 ps at SS, hold slack 8.9 ps at
FF). Its clocks group was not run again.
