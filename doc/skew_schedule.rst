Skew schedule
=============

Clock offsets are scheduled only where a named path needs one. The schedule
that the flow and the clock check read is ``flow/top/skew_schedule.txt``. Each
offset is measured at the slow corner from the mean arrival of the other
registers of the same clock, and must be realized within 15 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - Registers
     - Offset
     - Path that needs it
     - Hold margin at FF
   * - ``u_clk_rst.u_div.toggle`` (the ``cfg_clk`` divider flop)
     - -400 ps
     - The divider starts ``cfg_clk``. Clocked at a leaf of the core tree, it
       would put every ``cfg_clk`` register about 400 ps behind the core
       registers that it exchanges data with, so it is clocked from the root
       mux, ahead of the tree
     - Its only ``core_clk`` fan-out is its scan successor, whose link is
       padded by hold repair

The lane schedules no offset. The offset equals the depth of the core tree
below the root mux, so it is written again whenever the tree moves by more
than a few picoseconds. The last routed top realized it within 7.9 ps.
