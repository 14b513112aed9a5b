Top floorplan
=============

The top (``rxfe_top``) is a rectangle with the four lane partitions in a row
along its south edge and a band above them that holds the 20 SRAMs and the
top's own logic. Each lane sits directly over its converter's pins, the
uplink leaves from the centre of the north edge, ``core_clk`` enters there
over the clock unit, and the register port, the resets and scan enter on the
west edge. The floorplan script
(``flow/top/1_floorplan.tcl``) finds every macro by its master and name,
computes the sizes below from the LEF views and the netlist, and prints each
figure as it goes, so the numbers here are the ones that you see in its log.

Outline
-------

The lanes set the width. The lane's own floorplan sizes it at 68%
utilization, and the figures below are those of its current view, 106.11 x
135.0 um. The channel between two lanes is 9.762 um, which is below the
specification's 12 um for plain channels. A lane origin must lie on the
48 nm grid of M4 and M5, so that the lane's pins land on the top's tracks,
which makes the lane pitch 115.872 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Core margin, each side
     - 1.08
     - 1.08
   * - Inset of the lane row from the core edge, each side
     - 0.54
     -
   * - Four lanes at a pitch of 115.872
     - 453.726
     - 135.0
   * - Routing gap between lanes and SRAMs
     -
     - 1.08
   * - SRAM row
     -
     - 42.0
   * - Uplink strip along the north edge
     -
     - 1.62
   * - Core, rounded up to sites and rows
     - 454.842
     - 179.82
   * - Die
     - 457.002
     - 181.98

The planned outline was about 450 x 190 um for a top of 30,000 cells. The
synthesized top holds 8,400 cells and 1,400 um2 of standard cells, a
quarter of that estimate, so the band above the lanes needs no more height
than the SRAM row, and the die comes out 8 um lower. When the lane's LEF
changes, the script follows it.

SRAM row
--------

Every lane has a column above it with its corner-turn buffer
(``fakeregfile_64x64``, 8.36 x 28 um) and its four frame banks
(``fakeram_256x64``, 16.72 x 42 um). Bank ``4k+2s+b`` belongs to lane k and
slot s. Both macros have all their pins on one edge, on M4, so each SRAM is
paired with a mirrored neighbour and the two pin edges face one logic channel.
The columns are built as follows:

* Lanes 0 and 2 build their column eastward from their west edge: the slot 0
  pair, the slot 1 pair, then the corner-turn buffer.
* Lanes 1 and 3 build theirs westward from their east edge in the same order.
* The corner-turn buffers of lanes 0 and 1 therefore meet as a pair over the
  channel between those lanes, and so do those of lanes 2 and 3.
* In each pair the western macro is mirrored (``MY``, pins east) and the
  eastern one is not (``R0``, pins west).

The ten channels carry all of the top's logic next to the pins that it
drives. The corner-turn read and the frame-bank write of one column stay
inside the column, and the read sequencer's registers fill the channels
nearest the centre of the north edge, where the uplink pins are. The clock
unit ``clk_rst`` sits in the centre gap between the columns of lanes 1 and 2,
so that its trees reach both halves of the die alike. A region holds its 44
cells (root muxes, divider, root gates and their enable registers) in the
lowest 10.8 um of the gap, just above the lanes' clock pins. The placer keeps
other cells out of that region, and the rest of the gap is open to them.

Utilization and channel width
-----------------------------

Utilization is the area of standard cells and taps over the area of the
placement rows. The rows are cut around every macro with a halo of 1.08 um
sideways and 0.54 um above and below, and they are removed from the lane row
and from every plain channel. The starting utilization is the
specification's 62%.

The channel width follows from the cells. The script swaps the flops for
scan flops first, adds 3% for taps, and divides by 62%. The rows of the
centre gap and of the uplink strip count first, and the ten channels take
the rest:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after the scan swap
     - 1,615 um2
   * - Rows needed at 62%, taps included
     - 2,683 um2
   * - Rows in the centre gap and the uplink strip
     - 862 um2
   * - Channel width, halos included, on the 48 nm grid
     - 6.432 um
   * - Rows after cutting
     - 2,757 um2
   * - Cells and taps after tapping
     - 1,720 um2
   * - Utilization at the floorplan
     - 62.4%

A channel is never narrower than 4.8 um, which leaves room for the hold
buffers that the SRAM inputs need at every corner. What a column leaves over
goes into the two gaps behind its pairs (9.86 um each). These gaps, the space
above each corner-turn buffer and the lane row carry only wires and have no
rows.

Timing-driven placement and repair add buffers and upsize cells, so the
placed design lies above the starting figure (73.2%, with 3,200 buffers and
inverters from timing-driven placement and repair and 680 port buffers). The layout check allows the placed figure up to 15
points above the plan and 5 below.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Placement
   * - ``adc_clk{k}``, ``adc_rst_n{k}``, ``adc_data{k}[95:0]``, ``adc_sync{k}``
     - south
     - on M5, each straight under the lane pin on the same net
   * - ``up_data``, ``up_half``, ``up_valid``, ``up_last``, ``up_ready``
     - north
     - within 120 um around the centre of the edge
   * - ``core_clk``
     - north
     - on M5, in the centre gap's column, straight over the clock unit, so
       that its wire adds little to any insertion delay
   * - ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase``,
       ``rx_window``, ``s_axil_*``, ``scan_*``
     - west
     - beside the band, above the lanes

Because each converter pin lies under its lane pin, the converter paths are a
straight M5 wire with a port buffer and never cross the die (finding R7 of
the design review).

Power grid
----------

The grid is built by ``flow/top/2_pdn.tcl`` from a bump array on M9 down to
the cell rails, the SRAM pins and the lanes' supply pins. A strap's offset in
pdngen places its centre line.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Placement
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - over the rows
   * - M5
     - vertical
     - 0.408
     - 2.16
     - over each SRAM, at least 0.5 um inside its edges
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - centred on the lanes' supply rows
   * - M7
     - vertical
     - 0.544
     - 21.6
     - joins M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - centred on the lanes' supply rows
   * - M9
     - vertical
     - 1.6
     - 10.0
     - two straps of each rail under every bump

The lanes' supply pins are short M5 shapes at a landing grid that both
levels share: VDD straps at x = 2.7 + 5.4k and VSS straps at x = 5.4 + 5.4k,
with VDD rows at y = 2.7 + 10.8j and VSS rows at y = 8.1 + 10.8j, all in the
lane's own coordinates. The top centres its M8 straps on those rows across
the whole die, and a stacked via joins each landing to the M8 strap above it,
so the lane's own run counts the drop along its M5 straps (finding R8).

The SRAMs' supply pins are M4 strips across the whole macro. An SRAM draws
about 8 mA in sign-off's power run (5.7 mW for a frame bank and 6.4 mW for a
corner-turn buffer, the specification's estimate included), which the core's
0.12 um M5 straps cannot carry: with those alone a corner-turn buffer sat
50 mV low. Each SRAM therefore has its own M5 straps, 0.408 um wide with one
of each rail every 2.16 um, which cross every pin strip and climb to the M8
straps through via stacks, as at the lanes. They keep 0.5 um from the macro's
edges, so that the router still reaches the signal pins on the pin edge, and
each master has its own offset, because pdngen draws every strap that starts
inside the macro.

pdngen's default via arrays break the kit's rules above M6, so the joins from
M6 to M7 use cut pitches of 0.34 x 0.08 um, those from M7 to M8 and the
stacks from M5 to M8 0.08 um, and those from M8 to M9 0.114 um.

Bumps and drop
~~~~~~~~~~~~~~

Bumps of 16 um sit on a 30 um checkerboard centred on the die, VDD where the
row and column numbers add up even. That gives 15 x 6 bumps, 45 for each
rail, and each rail has a bump every 60 um along a column. The M9 straps are
placed so that every bump covers two straps of its own rail. The grid stage
takes the M9 straps as built and feeds every strap of the bump's rail whose
centre line lies under the pad at a point every 2 um along the part that the
pad covers (16 points a bump). It writes those points to
``build/top/power_sources.toml``, and ``make power-sources`` copies them into
``signoff/rxfe_top.power.toml`` for sign-off's ``power.sources``. Each point
lies on its own rail's strap, so sign-off can solve both rails.

The top's share of the static drop is the specification's 1.75% per rail
(12 mV at the typical 0.7 V). M9 is thin in the kit, about 0.4 ohm a
square, so a 1.6 um strap has 0.25 ohm/um. With the lanes at 29 mW each and
the SRAMs as above, the band of SRAMs along the north edge draws about
125 mW over 0.02 mm2, so most of the drop lies in that band:

* A strap serves a 10 um wide stripe. Over the lanes it draws about 32 uA
  for every um of its length at 0.7 V, and fed under bumps 60 um apart, its
  drop midway is 32 uA/um x 0.25 ohm/um x (60 um)^2 / 8 = 3.6 mV.
* In the SRAM band a bump of each rail serves about 60 x 30 um, or 16 mA.
  The M8 straps, which cross every M9 strap, spread it to the macros.
* Inside an SRAM, its 8 mA reaches the pin strips through some 28 via stacks
  and M5 straps of 1.75 ohm/um, each carrying current at most 5.4 um from a
  stack, which costs about 1 mV.

This is an estimate. The figure that counts is sign-off's IR check on the
routed top, which the README gives with its run.

Scan
----

The top has eight chains of its own on ``scan_in[7:0]`` and
``scan_out[7:0]``. Seven chains take the flops on ``core_clk`` and one takes
those on ``cfg_clk``, so that no chain crosses between the two root branches.
The flops are swapped for scan flops at the floorplan and stitched by
location after a first global placement: each chain takes a vertical stripe
of the die and snakes down and back up through it. No chain may end on the
first stage of a synchronizer. The lanes' chains pass straight from
``scan_in[8k+15:8k+8]`` to lane k and back.

Running the stages
------------------

Each stage reads the database of the one before it from ``build/top/`` and
writes its own, so you can restart from any of them. ``make top`` runs them
all, from the routed lane's views in ``build/lane/views`` to the GDS:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``make floorplan-top``
     - ``flow/top/1_floorplan.tcl``
     - ``1_floorplan.odb``: outline, macros, rows, taps, pins, scan flops
   * - ``make pdn-top``
     - ``flow/top/2_pdn.tcl``
     - ``2_pdn.odb`` and ``power_sources.toml``
   * - ``make place-top``
     - ``flow/top/3_place.tcl``
     - ``3_place.odb``, ``place.def`` and ``place.v``: chains, placement,
       repair and the slow-corner timing in ``reports/``
   * - ``make pictures-top``
     - ``flow/common/picture.tcl``
     - ``floorplan.png`` and ``placement.png``
   * - ``make cts-top``
     - ``flow/top/4_cts.tcl``
     - ``4_cts.odb``: clock trees, SRAM clock pins, setup and hold repair
   * - ``make route-top``
     - ``flow/top/5_route.tcl``
     - ``5_route.odb``: global and detailed routing
   * - ``make finish-top``
     - ``flow/top/6_finish.tcl``
     - ``6_finish.odb``: fill and extraction
   * - ``make eco-top``
     - ``flow/top/7_eco.tcl``
     - ``7_eco.odb``, ``final.def``, ``final.v`` and ``final.spef``
   * - ``make gds-top``
     - ``flow/common/gds_merge.py``
     - ``final.gds``, with the lane's GDS in each lane cell
   * - ``make picture-route-top``
     - ``flow/common/picture.tcl``
     - ``route.png``
   * - ``make check-layout``
     - ``scripts/check_layout.tcl``
     - the layout check of both levels

Layout check
------------

``scripts/check_layout.tcl`` runs in openroad and reads a level's placed DEF
and its settings file, named by ``LAYOUT_LEVEL`` (``lane`` or ``top``),
``LAYOUT_DEF`` and ``LAYOUT_SETTINGS`` in the environment. It prints one line
for each item:

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - utilization
     - the placed figure lies between 5 points below and 15 points above the
       plan (68% in a lane, 62% at the top)
   * - keep-outs
     - no row comes within the halo of any macro
   * - pins
     - every port lies on its planned side (lane: converter ports south, the
       rest north; top as in the table above)
   * - orientation
     - every SRAM's pin edge faces the pin edge of a mirrored partner
   * - chains
     - eight chains run from ``scan_in[i]`` to ``scan_out[i]``
   * - chain-ends
     - no chain ends on a synchronizer's first stage
   * - aim, chain-count, layers
     - the settings aim at the planned utilization, name eight chains and end
       the signal layers at M5 (lane) or M7 (top)

It exits with 1 on any failed item or on a missing input.
``make check-layout-test`` moves ``up_valid`` to the south edge of the placed
top (``tests/cases/layout_pin_moved``) and passes only when the check then
fails on ``pins``.
