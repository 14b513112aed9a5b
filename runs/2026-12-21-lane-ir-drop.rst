Lane static IR drop: strap and landing pitch
============================================

The routed lane of 12:11 (63,158 cells) failed the sign-off's static IR check
on both rails, against the specification's 0.75% share inside a lane::

    fail drop/VDD: 3.8511 % (at most 0.75), 27 mV at clkbuf_leaf_283__010877_ (84.024, 132.57)
    fail drop/VSS: 2.1566 % (at most 0.75), 15.1 mV at _084506_ (3.969, 1.08)
    note: static, with ideal supplies: VDD over its 60 pin shapes on M5; VSS over its 54 pin shapes on M5

The grid then had a 0.12 um M5 strap of each supply every 10.8 um and a
landing row of each supply every 21.6 um (VDD at y = 5.4 + 21.6j, VSS at
16.2 + 21.6j). The voltage files of the IR check place the drop on the M5
straps. Banded by height, the worst VDD drop is 6 to 11 mV between two
landing rows and climbs to 27 mV above the last VDD row (113.4 um), because
the straps run on 20.5 um to the top of the core with nothing feeding them.
VSS is worst below its first row (16.2 um), 15 um from the bottom edge. A
strap of 0.12 um has 3.9 ohm/um and carries 34 uA for every um of its length
at the lane's 30 mW, so an end of 20.5 um drops
34 uA/um x 3.9 ohm/um x (20.5 um)^2 / 2 = 27 mV, as measured. The rails and
the via stacks between them and the straps add about 1.5 mV.

Trial grids were built on the routed layout of 12:11 in an OpenROAD session
(grid removed, pdngen with the trial settings, landing pins, the kit's layer
resistances and the sign-off's instance powers) and solved for static drop.
The trial of the old grid reproduced the sign-off's figures exactly. A strap
of each supply every 5.4 um with a landing row every 10.8 um cut both the
strap current and the length between feeds in half, so the lane now uses
that grid. The top's M6 and M8 straps follow the denser rows, and its via
stacks land on every pin (1,900 stacks over the four lanes).

.. list-table::
   :header-rows: 1

   * - Grid (M5 width 0.12 um)
     - Strap pitch per supply
     - Landing rows per supply
     - Pins VDD / VSS
     - Drop VDD
     - Drop VSS
   * - Old, sign-off on the 12:11 layout
     - 10.8 um
     - 21.6 um
     - 60 / 54
     - 3.85%
     - 2.16%
   * - Old, trial on the 12:11 layout
     - 10.8 um
     - 21.6 um
     - 60 / 54
     - 3.85%
     - 2.16%
   * - Landings only, trial
     - 10.8 um
     - 10.8 um
     - 120 / 108
     - 0.72%
     - 1.22%
   * - Both, trial
     - 5.4 um
     - 10.8 um
     - 247 / 228
     - 0.38%
     - 0.47%
   * - Both, sign-off on the rebuilt lane of 12:55
     - 5.4 um
     - 10.8 um
     - 247 / 228
     - 0.41%
     - 0.37%
   * - Both, sign-off on the lane of 13:52
     - 5.4 um
     - 10.8 um
     - 247 / 228
     - 0.36%
     - 0.35%

The rebuilt lane (RTL of 11:58, 62,562 cells) passed ``signoff run
--only ir,power,grid``::

    PASS  grid         7 of 7 items passed, 81 s
    PASS  power        5 of 5 items passed, 551 s
    PASS  ir           2 of 2 items passed, 666 s
    drop/VDD: 0.40686 % (at most 0.75), 2.85 mV at rebuffer481 (103.302, 82.35)
    drop/VSS: 0.36671 % (at most 0.75), 2.57 mV at rebuffer549 (1.566, 45.36)

The worst points are now on the rails beside the core's east and west edges,
beyond the last strap of each supply. The lane still routes with no router
DRC violation, and setup (+12.0 ps at SS) and hold (+10.8 ps at FF) are as
before at the flow's own figures.

The lane was built once more at 13:52, with its port buffers kept from
repairs (see the record of the port buffers), and passed again with 0.359%
on VDD (2.51 mV at ``clkbuf_5_24__f__010878_``, (75.168, 96.39)) and 0.349%
on VSS (2.44 mV at (8.829, 132.84)), at 29.0 mW. A wider strap (0.24 um) was not tried,
because pdngen allows only 0.12 and 0.216 um near it on M5. The top's drop
and the flat sum of both levels were not run here.
