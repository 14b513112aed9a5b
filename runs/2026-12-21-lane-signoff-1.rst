Lane sign-off, first whole run
==============================

The first whole sign-off run of ``rxfe_lane`` started from the routed lane of
commit 60e03e4. The RTL moved during the run (a FIFO fix at the
re-centring read), and the layout was rebuilt beside it, so the checks that
compare the layout with the RTL failed for that reason alone. The run took
40 minutes and about 20 GB.

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[20], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 5995 crossings with no [[crossing]] entry
    FAIL  equiv        4 of 5 items passed
            fail registers: 25 of 10876 registers' next states differ from the synthesised netlist: u_fifo.aligned, ...
    FAIL  gatesim      18 of 20 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.8511 % (at most 0.75), 27 mV at clkbuf_leaf_283__010877_ (84.024, 132.57)
            fail drop/VSS: 2.1566 % (at most 0.75), 15.1 mV at _084506_ (3.969, 1.08)
    FAIL  rtl          4 of 5 items passed
    ERROR record       runs/signoff.csv has no row for rxfe_lane
    SIGNOFF FAIL rxfe_lane (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, ir, record

Bench, coverage, mutants, slack (setup +22.4 ps, hold +9.9 ps), clocks,
electrical, placement, routing, DRC, LVS, power (30.1 mW) and the constraint
checks passed.

The causes and fixes:

- ``structure``: the register bus is 32 bits wide and no lane register holds
  a bit above 19. The bits are listed under ``[[allow]]`` with that reason.
- ``crossings``: the converter pointer synchronizers, the FIFO words and the
  three reset synchronizers are now listed, and ``cfg_clk`` and ``core_clk``
  are declared related, because the top divides one from the other.
- ``equiv``, ``rtl`` and ``gatesim``: the layout was older than the RTL. The
  next run follows a rebuild from the same commit.
- ``ir``: the lane's grid had only M1 and M2 rails and 0.12 um M5 straps, fed
  at the landing grid. The drop of 3.85% on VDD against the specification's
  0.75% share is five times too much, so the grid is being redesigned.
- ``record``: a run with ``--record`` writes ``runs/signoff.csv`` once the
  layout is final.
