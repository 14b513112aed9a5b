Top placement: up_ready and the uplink valid
============================================

The first placement of the top with the real lane views met its clocks
everywhere but at the uplink. With ideal clocks at SS, WNS was -34.9 ps and
TNS -4.35 ns after repair. Every failing path started at the ``up_ready`` port
(330 ps input budget) and ran through the skid and valid logic into the write
enables of the 8-entry output queue (1,096 flops) and the load enables of the
128 ``up_data`` registers. A second path, from the clock unit's core reset
synchronizer to the ``up_valid`` pin, missed by 116 ps, because the unit sits
at the centre of the band and the pin at the north edge.

Two RTL changes followed. The queue now writes its tail entry whenever a
beat arrives and advances the tail only when the beat stays, and the next
uplink word is selected without ``up_ready``, which then gates only the load.
The cycle behaviour is unchanged. The reset force of ``up_valid`` now comes
from a synchronizer of its own placed by the uplink registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - TNS (ns)
   * - Before, real lane views
     - -34.9
     - -4.35
   * - After both changes
     - +23.2
     - 0

Clocks were ideal in both runs, so the figures do not include the tree.
