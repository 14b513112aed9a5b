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
