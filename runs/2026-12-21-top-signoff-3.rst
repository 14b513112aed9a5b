Top sign-off, whole runs 3 to 5: grid over the SRAMs, lane blockage, scan clocks
===============================================================================

Whole run 2 had failed the top on its static drop (7.23% on VDD at the
corner-turn SRAM of lane 0, VSS not solved) and on two M5.S.2 markers at
lane 0's north edge. Three whole runs followed, each with ``--record``, on
three rebuilds of the top. The lane's layout stayed that of commit 378f1ad
throughout; only its LEF view was written again.

Causes and fixes
----------------

The drop sat in the SRAM row. An SRAM draws about 8 mA in the power run,
and the only way from the M8 straps to its M4 pin strips was the core's
0.12 um M5 straps, one of each rail over a corner-turn SRAM. Each SRAM now has
its own M5 straps (0.408 um, one of each rail every 2.16 um) joined to M8 by
via stacks. The feed points are now read from the M9 straps as built, which
also cured the VSS point that lay beyond the end of its strap. pdngen's
offsets place centre lines, so the M6 and M8 straps had sat half a width off
the lanes' supply rows; they are now centred.

The M5.S.2 markers came from a top via that the router placed beside a lane
wire ending inside the 0.1 um clearance around a neighbouring pin. The lane's
view now keeps every M5 shape of another net inside a pin's clearance
blocked. In its first form it also blocked the pin's own net's wire just
below the pin, and sign-off's checker found 784 end-of-line keep-out
markers there (run 3), so each wire now stays open inside its own pins'
clearances.

Run 3 also missed hold by 0.23 ps into an SRAM address at FF and two slew
limits by 0.2 ps, which the flow's own timing had passed by 2 ps. The ECO now
repairs ends within 3 ps of hold and pins within 2% of a limit. Its DRC found
M6.W.2 markers (M6 taller than 0.64 um) at the new SRAM stacks and V7.M7.EN.1
markers at lane landings, where a full column of cuts left the last V7 cut
no end enclosure. Stacks of at most twelve rows cured the second, but run 4
still found 170 M6.W.2 markers at the lanes' landings. Six rows everywhere
cured those (run 5).

The same rebuilds balanced the lanes' scan clocks in shift, built the
divider's offset on global routes (schedule -420 ps) and checked flat timing
(see the skew schedule and the constraints documents).

Results
-------

Run 5 judged the top of commit 129db95 (flow and views as committed there)
with the lane of commit 378f1ad::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        7 of 7 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS rxfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
     - Run 5
   * - Verdict
     - FAIL: routing, ir (stale row), slack, electrical, drc
     - FAIL: ir (stale row), drc
     - SIGNOFF PASS, 29 checks
   * - Setup slack (ps)
     - +16.9
     - +22.3
     - +31.6
   * - Hold slack (ps)
     - -0.23 (FF)
     - +5.0
     - +7.6
   * - Static drop VDD / VSS
     - 1.41% / 1.14%
     - 1.31% / 1.23%
     - 1.25% / 1.17%
   * - DRC markers judged
     - 729 M6.W.2, 11 V7.M7.EN.1
     - 170 M6.W.2
     - 0
   * - Power at the workload (mW, TT)
     - 240.7
     - 240.6
     - 240.6

"Stale row" means that the check passed but ``signoff/pending`` still listed
it, which sign-off fails. Slack, power and IR rest on the SRAMs'
typical-only views with a 10% derate and are estimates. The deck ran on
175 of the die's 874 windows in each run, the same windows every time. A
separate ``--only drc --seed 2`` run on the top of run 5 drew 175 other
windows and passed too (3 of 3 items, 147,728 markers in rules that stock
blocks also break). The remaining windows are unchecked.
