Flat shift hold at the lanes' chain heads
=========================================

Flat timing of the top of commit 129db95 with the lane of commit 378f1ad
missed hold in ``shift`` at SS by 14.3 ps on one path, from ``scan_in`` into
``u_lane0/u_fifo.entry[2][2]/SI``, the head of lane 0's converter chain.
Sign-off and the top's flow both passed it, because both time the lane by
its functional views, which refer chain 7's head to the lane's ``adc_clk``
pin. In ``shift`` that pin carries a clock that reaches the lane some 600 ps
before the lane's ``scan_clk`` pin, which really clocks the chain.

Both levels were first rebuilt from the repository on a new build folder.
The lane's final DEF and netlist, and every figure that the lane's sign-off
records, came out as before, and flat timing gave the same miss (-13.5 ps in
the router's timer, -14.3 ps in the check's).

First attempt: the lane's shift views
-------------------------------------

The lane now writes timing views of ``shift`` as well, one session a corner,
and the top's shift scenes read them in place of the functional ones. The
views were right, but the top's port reference is the mean arrival at its
own registers, 614.5 ps in the shift scene at SS, while the lane's registers
clock from 864 to 1,120 ps there. Every lane input then read as a hold miss,
the worst -254.8 ps at ``u_lane0/scan_in[5]``::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS    |    TNS     | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -254.845 | -10243.422 | u_lane0/scan_in[5]
        final |      78 |    1202 |            0 |    +0.1% |   10.209 |      0.000 | u_rdseq.fill_half\[2\]$_DFFE_PP_/SI

The 1,202 hold buffers also padded the functional nets that shift shares,
and setup at global route fell to -323.1 ps (limit for the stage -37 ps), so
the top went back to the functional views. The shift views stay as hand-off
views.

Fix: pad the chain heads from flat timing
-----------------------------------------

Ahead of the top's ECO, ``flow/top/7_chain_heads.tcl`` links the finished
top with four copies of the routed lane, reads both levels' SPEF and times
``shift`` at SS and at FF, one session a corner. It writes the worst hold
slack through each of the 32 lane chain inputs. The ECO then adds
``BUFx2_ASAP7_75t_R`` delay buffers in front of each input under 15 ps until
its earliest arrival has grown by the shortfall. On this layout:

.. list-table::
   :header-rows: 1

   * - Lane chain input
     - Hold at SS before (ps)
     - Hold at FF before (ps)
     - Buffers
   * - ``u_lane0/scan_in[7]``
     - -13.5
     - +32.8
     - 1
   * - ``u_lane0/scan_in[2]``
     - +13.5
     - +37.2
     - 1

Lanes 1 to 3 have 83 ps or more at both corners. The buffers carry hold
buffer names, so the hold buffer area counts them (958 buffers, 3.55%).

Results
-------

Flat timing of the padded top with the rebuilt lane (``make
check-flat-timing``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +13.4
     - +27.8
   * - func FF
     - +161.2
     - +8.9
   * - shift SS
     - +3,009.1
     - +19.7 (-14.3 before the pads)
   * - shift FF
     - +3,527.5
     - +8.9

Whole sign-off run 7 of the top passed on the padded layout (29 checks,
setup +31.6 ps, hold +7.6 ps, 240.56 mW), and lane run 3 passed with every
recorded figure equal to run 2's. Run 6 had failed only on ``levels``,
because the new build folder held no lane run yet. The pads were then given
hold buffer names, and runs 4 and 8 of the two levels, after the bench
changes of the mutants record, gave the figures in the README.
