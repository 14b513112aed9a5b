Lane sign-off, second whole run: SIGNOFF PASS
=============================================

The second whole run of ``rxfe_lane`` judged the lane rebuilt at commit
378f1ad from the current RTL, with the denser grid of the IR record and the
crossing and allowance entries that the first run asked for. It ran with
``--record`` and wrote ``runs/signoff.csv``. It took 31 minutes on a loaded
machine.

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  slack        30 of 30 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS rxfe_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Verdict
     - FAIL, 20 passed
     - PASS, 26 passed
   * - Setup slack (ps)
     - +22.4
     - +27.8
   * - Hold slack (ps)
     - +9.9
     - +8.9
   * - Static drop VDD / VSS
     - 3.85% / 2.16%
     - 0.359% / 0.349%
   * - Power at the workload (mW, TT)
     - 30.1
     - 29.0
   * - Cell area (um2)
     - 9,742
     - 9,811

The DRC deck ran on 36 of the die's 154 windows, as the command draws them,
and 9,504 markers in 10 rules that stock blocks also break were not judged.
The LVS of ASAP7 traces metal and vias to the cells' pins and extracts no
device. Power and IR rest on the typical corner.
