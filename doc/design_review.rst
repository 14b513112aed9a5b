Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no
part in it, release 1.0 was reviewed a third time, and the plans of releases
1.2, 1.3 and 1.4 were reviewed in turn. Each row gives the failing case that was shown, its severity,
the fix, and the test or run that covers it. Rows R1 to R12 come from the
first review, S1 to S6 from the second, T1 to T8 from the third review, of
release 1.0, U1 and U2 from the review of the release 1.2 plan, V1 to V4
from the review of the release 1.3 plan, and W1 to W6 from the review of the
release 1.4 plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Converters 1 ns apart and a window opening between their writes of
       one word: lanes take time 0 one frame apart, unflagged
     - serious
     - Lanes pulse ``win_sync``. The top raises one ``win_start`` 16 cycles
       after the first pulse. Each lane starts on the first marked word
       after it. The top keeps the time index
     - Top bench run ``align``: windows opened at adc phase steps of 1/8
       cycle and converter skews
   * - R2
     - The write pointer's synchronizer is stale after the lane clock was
       stopped, so re-centring lands on the writer in 1 window in 8
     - serious
     - Re-centre 3 core edges after the gate opens, after each reset, and
       at every window start. Report the distance in ``STATUS``
     - Lane bench runs ``gaps`` (idle gaps of every length modulo 8),
       ``reset_core`` and ``reset_adc``
   * - R3
     - A 4-cycle phase rotation needs two coefficient rows and 40
       multipliers, and the loop proof rests on the wrong reuse period
     - moderate
     - 8-cycle rotation, one row a cycle, each row used once in 8 cycles.
       Update visible 11 cycles after its sample, within the bound of 12
     - Stage table in the specification. Lane bench run ``regs`` reads the
       coefficients during the first pairs of a window, and every run is bit
       exact against the one-pair delay
   * - R4
     - A window closing shortly after a half's last word strands that half
       in the lane, and the next window sends stale data
     - serious
     - Windows end on a half boundary. Lanes finish the half, drain, and
       clear valids and filter history at the next window start
     - Lane bench run ``stops`` and top bench run ``close``: windows closed
       at several offsets within a half and back-to-back windows
   * - R5
     - A status poll between windows opened the lane clock, and adaptation
       changed coefficients from stale words
     - serious
     - Register accesses open only the ``cfg_clk`` gate. FIFO reads, updates
       and valid are qualified by ``win_open``
     - Lane bench run ``regs`` and top bench run ``registers``: accesses
       between windows and during resets, coefficients read back unchanged
   * - R6
     - With element = index mod 64, an echo on one element drives its
       neighbours' coefficients toward zero
     - serious
     - Signal model stated. The model measures both a common signal and 64
       independent elements. Adaptation only in calibration windows
     - Model experiments (``make model``), results in the model chapter
   * - R7
     - ``adc_clk`` routed through the central clock unit gave 420 ps of
       insertion and a hold miss on 97 converter inputs
     - serious
     - Converter clocks and resets go straight from the south pins to the
       lane above. The lane's own mux and synchronizer serve
     - Floorplan check (no ``adc_clk`` logic at the top). Flat timing of the
       converter inputs after routing
   * - R8
     - The drop along a lane's M5 straps between top landings was counted
       at neither level
     - serious
     - Lane supply pins only at the landing grid. 0.75% in the lane and
       1.75% at the top. A flat IR sum
     - IR drop at both levels and the flat sum, after routing
   * - R9
     - ``TAPS`` set from synthesized cells overshoots the placed estimate by
       8 to 24%
     - moderate
     - Count cells at synthesis and after the trial placement with scan.
       Set ``TAPS`` from the placed count
     - Run records, trial placement of the lane
   * - R10
     - Flops behind the frame-buffer gate and the row gates never saw a
       synchronous reset, so ``up_valid`` came out unknown
     - serious
     - Gates open during a core reset and 16 cycles after it. Row gates
       open during reset
     - Four-state reset simulation. Gate-level runs from random starts and
       all ones
   * - R11
     - ``core_rst_n`` stops ``cfg_clk``, so the AXI4-Lite handshake
       survived the reset and the first write after it was lost
     - serious
     - Handshake outputs forced low by the asynchronous assertion of the
       configuration-domain reset
     - Top bench runs ``reset_core`` and ``reset_cfg``: each reset during an
       AXI4-Lite burst with an access in the first cycle after it
   * - R12
     - After one overrun the reader cannot catch up and the writer discards
       a second half
     - moderate
     - Slots taken in turn, each half numbered. After a discard the writer
       enters the first slot released
     - Top bench runs ``stall_inside`` (41 cycles) and ``stall_beyond`` (42
       cycles)
   * - S1
     - Adapting on 64 independent element signals converges to an
       interpolator of the neighbours, and the element's own signal is lost
     - serious
     - Adaptation is for calibration windows with one common signal.
       ``ADAPT_EN`` resets to 0 and is cleared for imaging, which holds the
       coefficients. The limitation is stated with the model's figures
     - Model experiments. Top bench run ``registers`` and lane bench run
       ``regs`` hold the coefficients with adaptation off
   * - S2
     - Lanes up to 12 cycles apart disagree on which half is in progress
       when ``rx_window`` falls, so the last half never completes
     - serious
     - The top chooses the last half once and raises ``win_stop`` only at a
       position of 32 to 1,000 in its reference half. Each lane stops at the
       end of that half
     - Top bench run ``close``, with converter skew
   * - S3
     - A window that reopens during the drain reads the FIFO at the wrong
       place and loses the old half
     - serious
     - A new window opens only after every lane has drained. The FIFO
       re-centres at every rise of ``win_open``
     - Lane bench run ``stops`` (a window right after a drain) and top bench
       run ``close`` (back-to-back windows)
   * - S4
     - An asynchronously asserted reset reaches synchronous-reset flops at
       different edges, so the step size clears before the enable
     - serious
     - Reset synchronizers clock both assertion and release. Only handshake
       outputs use the asynchronous assertion
     - Runs ``reset_core``, ``reset_cfg`` and ``reset_adc`` of the lane
       bench, and ``reset_core``, ``reset_cfg`` and ``converter`` of the top
       bench, each reset alone in mid-traffic
   * - S5
     - The half number had no path to the uplink, and a header beat would
       cost one cycle per half
     - moderate
     - A registered ``up_half`` output beside ``up_data``, held while
       ``up_valid`` waits, 0 at time 0, wrapping at 256
     - Top bench run ``stall_beyond`` checks the gap in ``up_half``
   * - S6
     - One converter's reset blocks the window start or shifts one lane's
       tags, and the halves never complete
     - serious
     - Tags count core cycles from time 0. Zero samples in the right slots
       while a converter is in reset. ``win_start`` from any running lane
     - Top bench run ``converter``: a converter reset in mid-half and one
       held across a window start
   * - T1
     - ``cfg_clk`` insertion was counted from the divider's output, not from
       the ``core_clk`` pin. Counted from the pin, release 1.0 reaches its
       latest ``cfg_clk`` register 577.4 ps after the pin at SS, against
       the limit of 450 ps
     - serious
     - Insertion is counted from the ``core_clk`` pin, through the divider,
       the configuration gate and both levels' trees, as sign-off counts it.
       The ``core_clk`` pin moved over the clock unit and the divider takes
       the clock ahead of the root mux (see the skew schedule). The limit is
       still missed and stays open
     - Clock check (``make check-clock-top``), counting ``cfg_clk`` from the
       ``core_clk`` pin, and the parts of the way (``make clock-parts``)
   * - T2
     - The SRAMs' delays took the 10% derate of their typical-only views,
       but their setup and hold checks did not, so every slack at an SRAM
       pin was optimistic
     - serious
     - The derate also applies to the SRAMs' setup and hold checks
       (``-cell_check``)
     - Sign-off slack in ``func`` and ``shift`` and the flat timing check,
       with ``-cell_check`` derates
   * - T3
     - A core reset shorter than 4 core cycles, while a lane's clock gate is
       closed, ends before the lane's synchronizer sees it, and the lane
       stays unreset
     - serious
     - Every core reset that the top's synchronizer takes reaches every
       lane, whatever the state of its gate. The top stretches its own core
       reset by one edge and holds the lanes' core reset until their gates
       have been open for 5 edges
     - Top bench run ``reset_core``, which ends with a reset seen by one
       edge, and ``make bench-mutants`` with release 1.0's top
   * - T4
     - ``up_valid`` is forced low straight from the raw ``core_rst_n``, and
       that path was bound only by one ``cfg_clk`` period, which the
       interface did not state
     - moderate
     - The path from ``core_rst_n`` to ``up_valid`` has a maximum delay of
       its own, and the interface names ``up_valid`` among the outputs that
       a reset forces low at once, with that bound
     - The path's own maximum delay (500 ps from pin to pin) in sign-off
       timing, and the interface's statement
   * - T5
     - The lane outline table gave 57,717 cells and a die of 106.164 x
       135.000 um (14,332 um2, over the goal of 14,325 um2), where the
       signed-off synthesis has 57,594 cells and a die 106.110 um wide. The
       risk-path table named its build by the time of day
     - moderate
     - The outline table is generated from the figures that the floorplan
       stage prints, checked against the netlist and the layouts'
       ``DIEAREA``. The risk-path table is generated from the timing logs and
       names the commit, whether the tree was clean, and the stage runs of
       both layouts
     - ``make outline-table``, which fails on a missing or unparsable
       figure (``make checks-selftest``), and ``make risk-path-tables``
   * - T6
     - Within 48 cycles of a converter's return, the lane bench accepted
       either history ahead of time 0, so a lane that took the wrong one
       passed
     - moderate
     - The bench expects the one history that the specification's
       synchronizer delay gives
     - Narrowed lane bench and its ``history`` run, and ``make
       bench-mutants`` with a FIFO whose flag crosses one edge late
   * - T7
     - The top's ``align`` run dropped every phase shift set while a
       converter's clock was low, so it covered fewer phase steps than R1
       asks for
     - moderate
     - The run sets each shift while the converter's clock is high and
       checks that every converter moved by it
     - Top bench run ``align``
   * - T8
     - Sign-off's DRC deck checks 175 of the top's 874 windows a run, and
       after fourteen draws 248 windows had never been checked
     - moderate
     - More draws with new seeds, and a count of the windows that all draws
       together have checked
     - Further DRC draws, their window coverage listed in the run record
   * - U1
     - With the lanes' configuration gates on the divider's output ahead of
       the configuration root mux, the shift constraints declared no clock
       there, so the gates' enables and the register ports of each lane, which the
       lanes' views time against the ``cfg_clk`` pin, became unconstrained or
       unclocked in ``shift`` and capture
     - serious
     - ``cfg_clk`` is generated on the divider's buffer in ``shift`` too
       (and so in capture), with its period in the sign-off configuration.
       The flat shift stage of the top's ECO also pads the lanes' register
       and reset inputs
     - Sign-off's ``sdc``, ``constrained``, ``exceptions`` and ``clocks``
       checks in both modes, the flat timing check in ``func``, ``shift`` and
       capture (6 unconstrained endpoints, all first stages of reset
       synchronizers, as before), and CI's flat timing step
   * - U2
     - A one-edge ``cfg_rst_n`` with every lane's gate closed: the port
       raised ``arready`` two edges before the held lanes' banks took their
       reset, so a read was accepted at the edge at which its bank was reset
     - serious
     - The top's own configuration reset, and with it the port's ready
       outputs, is released with the lanes' banks, and the lanes'
       ``cfg_rst_n`` is held until each lane has sampled it on its opened
       gate
     - Top bench run ``reset_cfg``: one-edge ``cfg_rst_n`` and ``core_rst_n``
       with the gates closed, every lane's bank read back, and an access in
       the first cycle after each reset that must not be accepted before
       every bank has left reset. ``make bench-mutants`` shows it failing on
       the plan's first form (``tests/cases/cfg_port_early``), and the
       ``cfg_hold`` proof holds the two properties with their bad inputs
   * - V1
     - Synthesis ties each constant output with its own tie cell, and the
       placement's port buffering skips constant ports, so release 1.2's
       ``bresp[1:0]`` and ``rresp[1:0]`` have no port buffer. An ECO that
       adds only the changed cones drives ``bresp[1]`` and ``rresp[1]``
       from a cell near the register unit with no port buffer, which fails
       sign-off's electrical check, and leaves two tie cells with no load
     - serious
     - The ECO adds a port buffer at each of the two pins, as every other
       switching output has, and removes the two dead tie cells. The
       ``[frozen]`` table lists them as placement exceptions, and the ECO's
       bound on removed cells is 2
     - Sign-off's ``electrical`` and ``frozen`` checks on the ECO's
       configuration (``signoff/rxfe_top_eco.toml``)
   * - V2
     - ``core_rst_n`` stops ``cfg_clk`` (R11), so a response flop cleared
       only by the configuration reset keeps its power-up unknown through
       the whole reset and about 9 core cycles after it. The four-state
       reset check then finds an unknown control output, or, with the pins
       left out of the bench, a port output goes unchecked. A core
       reset during a pending SLVERR response leaves ``bresp[1]`` high while
       ``bvalid`` is forced low
     - serious
     - Each pin is the response flop gated with its valid as seen at the pin
       (``bvalid_q & force_n``, ``rvalid_q & force_n``). The interface names
       both among the outputs that a reset forces low at once, and the ECO's
       constraints bound them as the handshakes
     - The four-state reset simulation with ``bresp`` and ``rresp`` listed
       (``make check-reset-eco``), and the patched bench's unmapped test
       (in ``+test=random,unmapped +seed=10``), with a reset of each domain
       during a pending SLVERR response
   * - V3
     - CI dry runs of release 1.2 took 1,831 to 1,961 s. A second function
       run of the top (bench, coverage, mutants, about 800 s), the patched
       synthesis, and the ECO stage with its detailed route and checks add
       some 1,400 s, so CI would take about 3,300 s
     - moderate
     - The top's function checks in CI run on the ECO's configuration, which
       is the released top from release 1.3 on. ``make signoff`` runs release
       1.2's top configuration whole
     - A CI dry run of release 1.3 passed 24 steps of 24 in 2,001 s (run
       record "Release 1.3")
   * - V4
     - Chains 0 to 6 of the top are on ``core_clk`` and chain 7 on
       ``cfg_clk``. A new ``cfg_clk`` flop stitched into a ``core_clk`` chain
       by distance alone sits some 370 ps (SS) and 220 ps (FF) early against
       its successor in ``shift``, about 200 ps short of hold at FF, and as a
       last link would launch ``scan_out`` on the wrong clock
     - moderate
     - A new ``cfg_clk`` flop is stitched into chain 7, the top's ``cfg_clk``
       chain, at its nearest link
     - The scan shift simulation through every chain (``make
       checks-eco``) and the chain check on the ECO's layout (``make
       check-layout-eco``)
   * - W1
     - An 807 ps ``core_rst_n`` pulse that one core edge samples ends before
       the forced fall of ``bvalid`` reaches the master: the pin falls some
       461 ps after the reset pin, and the master's next ``cfg_clk`` edge,
       134 ps after the reset pin rises, can still capture the old response.
       No force term can help, since the earliest is launched at that edge
     - serious
     - The shortest ``core_rst_n`` becomes 1,548 ps, as for ``cfg_rst_n``,
       because the forced fall needs the force bound plus the output budget
       (600 + 800 ps on the register port, 500 + 330 ps on the uplink). The
       interface and the integration notes give the change
     - The top bench's sweep of short resets (in ``+test=reset_cfg,reset_pending
       +seed=3``) starts at 1,548 ps, and every pulse of the bench is at least
       that long
   * - W2
     - ``up_valid_q`` was cleared by the top's core reset from the clock
       unit, while its force came from the uplink's own synchronizer. The
       reset pins are bounded only to one configuration period, so the two
       synchronizers can take a pulse at different edges, and the force can
       let go two edges before the register is cleared. Terms from the clock
       unit would miss ``up_valid``'s 330 ps output budget by about 116 ps
     - serious
     - The force stays beside the uplink, and ``up_valid_q`` is also cleared
       by the uplink's own synchronizer
     - The force proof (``make proof-force``, task ``prove_uplink``) with the
       two synchronizers' copies of ``core_rst_n`` up to one configuration
       period apart, which fails without the clear
       (``tests/cases/force_up_unreset``). The bench's held uplink beat
       cannot show it, because in simulation both synchronizers take a pulse
       at the same edges
   * - W3
     - A first stage tapped for the force is the only term that holds a
       one-edge pulse after the pin rises, and it can go metastable at the
       next edge with no other term low. Sign-off's crossing check also takes
       a chain as a reset chain only if every stage but the last feeds the
       next flop alone, so the crossing would be printed as not verified
     - serious
     - Each domain's force comes from its own asynchronous-assert,
       synchronous-release chain, and no first stage feeds anything but its
       second stage
     - Sign-off's crossing check on the patched synthesis (``make
       crossings-eco14-synth``) and on release 1.4's layout: every reset
       crossing, the chains' included, verified as a reset chain
       (``reset/core_rst_n`` 7, ``reset/cfg_rst_n`` 4, ``other`` unchanged
       at 103), and the force proof
   * - W4
     - Release 1.3's ECO names each copied gate after its number in the
       patched synthesis, so release 1.4's patch in the same copy renumbers
       them, release 1.3's final DEF no longer matches its digest, and its
       ``equiv`` and ``rtl`` checks compare its layout with release 1.4's RTL
     - serious
     - Release 1.4 has its own copy, synthesis, design file and folder
       (``build/eco14``), and release 1.3's patches are locked
     - ``make check-released-defs`` in the release run: release 1.2's and
       1.3's final DEFs equal to their released digests
   * - W5
     - Release 1.3's cone script walks back from new registers, and the
       first draft added gates only
     - moderate
     - The force chains are new registers. The ECO edits three start cells'
       inputs, and equivalence with the patched RTL proves the edit
     - Sign-off's ``frozen`` and ``equiv`` checks on release 1.4's
       configuration, and ``make equiv-eco14``
   * - W6
     - ``make signoff`` recorded its whole runs in ``runs/signoff.csv``
       before it built the hand-off set, so the manifests named the commit
       with ``-dirty``
     - moderate
     - ``make signoff`` builds the hand-off set before any run that records
     - The manifests of the release run
