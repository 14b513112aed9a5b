Interface
=========

This is what you see at the ports and registers of ``rxfe_top`` and of its
lane partition ``rxfe_lane``. It is written so that you can verify the block
from it. Times are in cycles of the clock named for each port. Every output
listed here is driven from a register unless the table says otherwise.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - 1.35 GHz master clock (740.7 ps)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Resets the core domain of the top and of every
       lane, the clock divider, and the configuration domain
   * - ``cfg_rst_n``
     - in
     - async
     - Configuration reset, active low. Resets the configuration domain alone
   * - ``cfg_phase``
     - out
     - ``core_clk``
     - High in the core cycle that ends with a rising ``cfg_clk`` edge
   * - ``rx_window``
     - in
     - ``core_clk``
     - Receive window, high while the window is open (level)
   * - ``adc_clk{k}``
     - in
     -
     - Clock forwarded by converter k, 337.5 MHz, asynchronous to ``core_clk``
   * - ``adc_rst_n{k}``
     - in
     - async
     - Reset of the write side of lane k's converter FIFO, active low
   * - ``adc_data{k}[95:0]``
     - in
     - ``adc_clk{k}``
     - Eight 12-bit sub-converter words, phase p in bits ``12p+11:12p``
   * - ``adc_sync{k}``
     - in
     - ``adc_clk{k}``
     - High with the word that carries elements 0 to 7
   * - ``up_data[127:0]``
     - out
     - ``core_clk``
     - Uplink beat, eight 16-bit samples (see `Uplink beat`_)
   * - ``up_half[7:0]``
     - out
     - ``core_clk``
     - Half number of the beat on ``up_data``
   * - ``up_valid``
     - out
     - ``core_clk``
     - Beat valid. A register gated by ``core_rst_n`` (see `Resets`_)
   * - ``up_last``
     - out
     - ``core_clk``
     - Last beat of a half
   * - ``up_ready``
     - in
     - ``core_clk``
     - Receiver accepts the beat
   * - ``s_axil_*``
     - both
     - ``cfg_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot`` or ``strb``.
       The ready and valid outputs, and ``bresp[1]`` and ``rresp[1]``, are
       registers gated by either reset (see `Resets`_)
   * - ``scan_clk``
     - in
     -
     - Scan shift clock, 100 MHz
   * - ``scan_en``
     - in
     - ``scan_clk``
     - Shift enable
   * - ``scan_mode``
     - in
     - static
     - Test mode. Selects ``scan_clk`` at every root clock mux
   * - ``scan_in[39:0]``
     - in
     - ``scan_clk``
     - Chain inputs. Bits 7:0 are the top's chains, bits ``8k+15:8k+8`` lane k's
   * - ``scan_out[39:0]``
     - out
     - ``scan_clk``
     - Chain outputs, ordered as ``scan_in``

The AXI4-Lite port has ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``,
``s_axil_awready``, ``s_axil_wdata[31:0]``, ``s_axil_wvalid``,
``s_axil_wready``, ``s_axil_bresp[1:0]``, ``s_axil_bvalid``,
``s_axil_bready``, ``s_axil_araddr[11:0]``, ``s_axil_arvalid``,
``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``,
``s_axil_rvalid`` and ``s_axil_rready``. It runs on ``cfg_clk``, which is
``core_clk`` divided by two on the block. An external master on ``core_clk``
finds the phase of ``cfg_clk`` from ``cfg_phase``.

Lane partition ports
--------------------

The top drives every lane input from a register or a clock gate, and takes
every lane output into a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``adc_clk``, ``adc_rst_n``, ``adc_data[95:0]``, ``adc_sync``
     - in
     - ``adc_clk``
     - Straight from the top's converter pins (south edge)
   * - ``core_clk``
     - in
     -
     - The lane's gated ``core_clk``
   * - ``cfg_clk``
     - in
     -
     - The lane's gated ``cfg_clk``
   * - ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     -
     - Scan controls
   * - ``core_rst_n``
     - in
     - async
     - Core reset from the top: the top's ``core_rst_n``, held low by the
       top until the lane has sampled it on its gated clock
   * - ``cfg_rst_n``
     - in
     - async
     - Configuration-domain reset from the top: either top reset, held low
       by a register on the top's ``cfg_clk`` until the lane has sampled it
       on its opened ``cfg_clk`` gate
   * - ``win_open``
     - in
     - ``core_clk``
     - Window open. Qualifies FIFO reads, updates and sample valid
   * - ``win_start``
     - in
     - ``core_clk``
     - One-cycle pulse. The first marked word read after it is time 0
   * - ``win_stop``
     - in
     - ``core_clk``
     - Level. The lane stops reading at the end of the half it is in
   * - ``win_sync``
     - out
     - ``core_clk``
     - One-cycle pulse when a marked word leaves the FIFO and the converter
       is running
   * - ``win_busy``
     - out
     - ``core_clk``
     - High from the window start until the lane's last sample has left,
       and after a stop before time 0 as given in `Stop before time 0`_
   * - ``smp_valid``
     - out
     - ``core_clk``
     - Two tagged samples this cycle
   * - ``smp_data0[15:0]``, ``smp_data1[15:0]``
     - out
     - ``core_clk``
     - Corrected samples of elements c and c+8
   * - ``smp_elem[5:0]``
     - out
     - ``core_clk``
     - Element c of ``smp_data0``. Bit 3 is always 0
   * - ``smp_time[5:0]``
     - out
     - ``core_clk``
     - Time index (frame) of both samples, modulo 64
   * - ``reg_req``, ``reg_we``, ``reg_addr[6:0]``, ``reg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - Register request (word address within the lane)
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - Register response
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``scan_clk``
     - The lane's eight chains

Stop before time 0
~~~~~~~~~~~~~~~~~~

A window can be stopped before it has a time 0. The lane then tags nothing
and adapts nothing, but the words that it has already read still pass
through its datapath, and ``win_busy`` stays high until they have left. You
can predict the fall to the cycle from the read slots, as described here.
Cycle numbers are ``core_clk`` edges.

The lane reads one word every 4 cycles. The first read of a window comes at
the first read slot at least 2 edges after the edge that first samples
``win_open`` high. If the lane sees its converter's return exactly 2 edges
before that slot, and after the edge that first samples ``win_open``, the
first read comes one slot later. The specification's
section "FIFO and re-centring" gives the edge at which the lane sees a
return, counted from the release of ``adc_rst_n``. A marked word with converter data read at edge r gives
``win_sync`` high after edge r + 1, so the first ``win_sync`` fixes every
read slot of the window. Reads continue up to and including the edge that
first samples ``win_stop`` high, and no word is read after it.

Before time 0 the lane pairs the words in the order read. The first word of
the window opens a pair, every marked word opens a pair, and so does the
word after a pair's second word. A pair is issued when the word after its
second word is read. A word that opens a pair and is followed by a marked
word is never issued. Let e be the edge that first samples ``win_open`` high
and s the edge that first samples ``win_stop`` high. ``win_busy`` then falls
at the later of the edges that apply:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - ``win_busy`` low after edge
   * - Last word read at edge r
     - r + 10
   * - Last pair issued by the read at edge i
     - i + 25
   * - No word read
     - the later of e + 2 and s + 1

For example, if the window reads a substituted word, then the first marked
word at edge r and one more word at r + 4 before the stop, the substituted
word and the marked word each open a pair and no pair is issued. ``win_busy``
is then low after edge r + 14.

Register bus
~~~~~~~~~~~~

The top holds ``reg_req`` high, with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, until it sees ``reg_ack``. The lane raises ``reg_ack``
for exactly one cycle, one cycle after it first sees the request, and returns
read data in ``reg_rdata`` in the same cycle. A write has taken effect in the
lane's register bank when ``reg_ack`` is seen. The top drops ``reg_req`` in the
cycle after ``reg_ack``, and the lane ignores a request in the cycle after its
own acknowledge. ``reg_ack`` is forced low while the lane's configuration
domain is in reset. A request that is held high through a reset of the
configuration domain is acknowledged after the reset ends, and its write
lands.

Uplink
------

The uplink is a valid/ready stream. A beat is transferred at a rising
``core_clk`` edge with ``up_valid`` and ``up_ready`` both high. While
``up_valid`` is high and ``up_ready`` low, ``up_data``, ``up_half`` and
``up_last`` hold their values. ``up_valid`` never falls without a transfer.

Each half carries 32 samples of all 256 channels in 1,024 beats, sent in this
order: lane k from 0 to 3, then element pair q from 0 to 31, then time group v
from 0 to 7. The element pair q of lane k holds elements
``c = 16*(q div 8) + (q mod 8)`` and ``c + 8``, and channel ``64k + c``. The
time group v holds the four times ``4v`` to ``4v+3`` within the half.

Uplink beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Sample
   * - 15:0
     - element c, time 4v
   * - 31:16
     - element c+8, time 4v
   * - 47:32
     - element c, time 4v+1
   * - 63:48
     - element c+8, time 4v+1
   * - 79:64
     - element c, time 4v+2
   * - 95:80
     - element c+8, time 4v+2
   * - 111:96
     - element c, time 4v+3
   * - 127:112
     - element c+8, time 4v+3

``up_half`` is the number of the half within the window, counted from 0 at
time 0 and wrapping at 256. Time t of the window belongs to half ``t div 32``.
A discarded half is skipped, so the receiver sees the gap. ``up_last`` is high
on the 1,024th beat of every half.

Register map
------------

Every register is 32 bits wide and word aligned. Address bits 1:0 are
ignored. Bits that a table does not name read 0, and writes to them are
ignored. A write to a read-only register is ignored. Reset values hold after either reset of the
configuration domain, except where the table names ``core_rst_n``. The rows
named unmapped hold no register. An access to them reads 0, writes nothing
and, from release 1.3 on, answers SLVERR (see `Responses`_).

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x52584645
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - see meaning
     - Bits 3:0 ``TAPS``, bits 7:4 the number of lanes (4)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bit 0 window open (``win_open``), bit 1 draining after the window
       closed, bits 15:8 number of the half placed most recently, kept or
       discarded. Half 0 is placed when the window opens, and no half is
       placed after the window's last, so the field keeps that half's
       number until the next window opens
   * - 0x00C
     - ``OVERRUN``
     - RO, write clears
     - 0 (``core_rst_n``)
     - Bits 15:0 count of discarded halves, saturating at 0xFFFF. Any write
       clears it
   * - 0x010
     - ``SCRATCH``
     - RW
     - 0
     - Free for software
   * - 0x014 to 0x7FC
     - unmapped
     - SLVERR
     -
     - No register
   * - 0x800 + 0x200k
     - lane k
     -
     -
     - Lane k's registers, k = 0 to 3, below

A read of a top register returns the value held just before the first
``cfg_clk`` edge after the edge that accepts the read, 2 core cycles after
it.

Lane registers
~~~~~~~~~~~~~~

Offsets are from the lane's base. ``reg_addr`` carries bits 8:2 of the
offset.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``LANE_INFO``
     - RO
     - ``TAPS``
     - Bits 3:0 ``TAPS``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0001_0A01
     - Bit 0 ``OFFSET_EN``, bits 11:8 ``OFFSET_SHIFT``, bits 19:16 ``MU``
   * - 0x008
     - ``ADAPT_EN``
     - RW
     - 0
     - Bits 7:1 enable adaptation of phases 1 to 7. Bit 0 reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - Bits 3:0 FIFO read-to-write distance, bit 8 converter in reset,
       bit 9 ``win_busy``
   * - 0x010 to 0x03C
     - unmapped
     - SLVERR
     -
     - No register
   * - 0x040 + 4p
     - ``GAIN[p]``
     - RW
     - 0x10000
     - 18-bit signed gain of phase p, 1.0 = 0x10000, sign-extended on read
   * - 0x060 + 4p
     - ``OFFSET[p]``
     - RO
     - 0 (``core_rst_n``)
     - 12-bit signed offset estimate of phase p, sign-extended
   * - 0x080 + 4(12p + j)
     - ``COEF[p][j]``
     - RO
     - 0x10000 for j = ``TAPS/2``, else 0 (``core_rst_n``)
     - 18-bit signed coefficient j of phase p, sign-extended. For j of
       ``TAPS`` or more it reads 0

``OFFSET[p]`` and ``COEF[p][j]`` live in core-domain flops and are read across
the synchronous boundary, so a read never needs a core edge. Coefficients are
written only by adaptation and by ``core_rst_n``. A register access never
opens the lane's ``core_clk`` gate, so between windows a read returns exactly
the values that the last window left.

The gain, ``CTRL`` and ``ADAPT_EN`` registers are read by the core domain
directly. A write to them takes effect at the first lane ``core_clk`` edge
after ``reg_ack``.

A read of a lane register returns the value held just before the second
``cfg_clk`` edge after the edge that accepts the read (``s_axil_arvalid`` and
``s_axil_arready`` both high), which is 4 core cycles after it. ``STATUS``
bit 9 therefore shows ``win_busy`` at a known edge, and you can time a lane's
drain from it. Bits 8 and 3:0 are taken on the lane's gated core clock, so
between windows they keep the values of the lane's last core edge. A
converter reset or return between windows shows in bit 8 only once the next
window opens.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 48 16 36

   * - Access
     - Response
     - Result
   * - A listed register
     - OKAY
     - As the register tables give
   * - A write to a read-only register
     - OKAY
     - Ignored, except that a write clears ``OVERRUN``
   * - A read of ``COEF[p][j]`` for j of ``TAPS`` or more
     - OKAY
     - Reads 0
   * - An unmapped top or lane offset
     - SLVERR
     - Reads 0, a write changes nothing

SLVERR (2'b10) is answered from release 1.3 on. Release 1.2 and earlier
answer every access with OKAY (2'b00), the unmapped offsets included.

The response is decided at the edge that accepts the access, from the
address of that cycle (``s_axil_awaddr`` for a write, ``s_axil_araddr`` for
a read), and held until the handshake completes. ``s_axil_bresp[1]`` is high
only while ``s_axil_bvalid`` is high for a write that answers SLVERR, and
``s_axil_rresp[1]`` only while ``s_axil_rvalid`` is high for such a read.
Both are 0 whenever no response is offered and while either reset is
asserted. ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are always 0.

An access to an unmapped lane offset is served like any lane access. It
opens that lane's ``cfg_clk`` gate and reaches the lane's register bank,
which ignores it, so it takes as long as an access to a listed lane register.

Ordering
~~~~~~~~

The slave serves one transaction at a time. It accepts a write when both
``awvalid`` and ``wvalid`` are high, raising ``awready`` and ``wready``
together for one cycle. If a write and a read are both waiting in the same
cycle, the write is served first. No request is accepted until the
configuration domain has left reset, and `Resets`_ gives the handshake
outputs while a reset is asserted.

Resets
------

Each reset input is asserted asynchronously and released through a
synchronizer in its own domain. Functional flops see a reset that is both
asserted and released on their own clock edge, so every flop of a domain
clears at the same edge. Only the outputs in `Outputs forced low at once`_
use the asynchronous assertion.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every core-domain register of the top and of each lane returns to its
       reset value: window state idle, ``up_valid`` low, offsets 0,
       coefficients to the identity, overrun count 0. The divider stops, so
       ``cfg_clk`` stops. When the divider restarts, the configuration
       domain takes the reset as from a ``cfg_rst_n`` pulse that its first 4
       ``cfg_clk`` edges sample low, so every register of the register map
       returns to its reset value. The lane and frame-buffer
       clock gates open during the reset and for 16 cycles after it, so that
       gated flops clear. `Core reset timing`_ gives the shortest pulse and
       the edges at which the top and the lanes leave reset
   * - ``cfg_rst_n``
     - The AXI4-Lite port, the top's register file and each lane's register
       bank return to their reset values. A transaction in progress is
       abandoned without a response. The core domain, the offsets, the
       coefficients and the divider keep running. A window in progress goes
       on with the reset values of gain, ``CTRL`` and ``ADAPT_EN``, which take
       effect at one core edge. `Configuration reset timing`_ gives the
       shortest pulse and the edges at which the lanes' banks and the port
       leave reset
   * - ``adc_rst_n{k}``
     - Lane k's FIFO write side stops and its write pointer returns to 0.
       While it is held, lane k delivers zero samples in the right slots, so
       halves complete on time, and adapts nothing. After it ends, the read
       side re-centres and rejoins at the next frame boundary of the window's
       time index. The other lanes are not affected. A return near a window
       start is described below

Core reset timing
~~~~~~~~~~~~~~~~~

The top's synchronizer takes ``core_rst_n`` at the first rising ``core_clk``
edge that samples it low, and one such edge is enough. The top then keeps its
own reset for one more edge and holds the lanes' ``core_rst_n`` pins low until
every lane has sampled them on its own gated clock, so every register takes
the reset whatever the state of its clock gate. Hold ``core_rst_n`` low for
at least 2,963 ps, as ``cfg_rst_n``. A forced output must have fallen at its
receiver before the pulse that forced it ends, and that takes up to the force
bound plus the output budget (600 + 800 ps on the register port, 500 + 330 ps
on the uplink, see `Outputs forced low at once`_). A pulse of that length
spans four ``core_clk`` periods, so at least three ``core_clk`` edges sample
it low at any phase.

Count the edge that first samples ``core_rst_n`` low as edge 0 and the last
one as edge n. The top's core registers are in reset at edges 2 to n + 3 and
run from edge n + 4. The extra edge reaches the top's registers behind the
frame-buffer and lane clock gates, which open at edge 3. Each lane's core
registers are in reset at least at edges 5 to n + 10 and run from edge
n + 11, so every lane leaves reset 7 ``core_clk`` cycles after the top. The
window controller is held in reset with the lanes and first samples
``rx_window`` at edge n + 11, so a window raised during the reset opens only
once every lane runs.

Configuration reset timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's configuration synchronizer takes ``cfg_rst_n`` at the first rising
``cfg_clk`` edge that samples it low, and one such edge is enough. Hold
``cfg_rst_n`` low for at least 2,963 ps, two ``cfg_clk`` periods. One period
(1,481.4 ps) makes sure that the pulse spans a ``cfg_clk`` edge. The second
is margin for what shortens the pulse or widens the window that the
synchronizer's first flop needs: its setup and hold time (at most 66 ps
together in the kit's slow library), the clock uncertainty (25 ps for setup,
8 ps for hold), the clock's variation from edge to edge, and the difference
between the rise and fall delays of the path from the pin through the input
buffer and the ``cfg_in_n`` gate to that flop, which the constraints bound
only to one ``cfg_clk`` period. A pulse that the synchronizer misses can
still force the handshake outputs low and reach a lane whose ``cfg_clk``
gate is open, which leaves the configuration domain partly reset.

Count the ``cfg_clk`` edge that first samples ``cfg_rst_n`` low as edge 0
and the last one as edge m. The top opens every lane's ``cfg_clk`` gate from
edge 3 to edge m + 6 and holds the lanes' ``cfg_rst_n`` pins low until it
releases them at edge m + 3, so every lane samples the reset on an open gate,
whatever the state of its gate before. Each lane's register bank is in reset
at least at edges 5 to m + 5 and runs from edge m + 6. The top's own
configuration registers are in reset at edges 2 to m + 5 and run from the
same edge m + 6, so the port accepts no transfer while a lane's bank is in
reset. A request that already waits at the port is accepted at edge m + 7,
7 ``cfg_clk`` cycles (10.4 ns) after the last edge that samples the reset,
and a later one no earlier.

After a core reset the divider's first ``cfg_clk`` edge comes at core edge
n + 5, counted as in `Core reset timing`_. Its first 4 edges sample the
configuration reset low, so edge m falls at core edge n + 11 and a waiting
request is accepted at core edge n + 25.

Outputs forced low at once
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these outputs is its register gated by the reset input, so it falls
as soon as the reset pin falls, before any clock edge. ``s_axil_bresp[1]``
and ``s_axil_rresp[1]`` are the response register gated by ``s_axil_bvalid``
and ``s_axil_rvalid`` as they leave the port, so they fall with them. This
holds in a core reset too, which stops ``cfg_clk`` before the response
register can be cleared.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Output
     - Forced low by
     - Falls within
   * - ``up_valid``
     - ``core_rst_n``
     - 500 ps
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid``, ``s_axil_rvalid``
     - ``core_rst_n`` or ``cfg_rst_n``
     - 600 ps
   * - ``s_axil_bresp[1]``, ``s_axil_rresp[1]`` (release 1.3 on)
     - ``core_rst_n`` or ``cfg_rst_n``
     - 600 ps

Each time counts from the fall at the reset pin to the fall at the output
pin, at every corner, and the constraints bound exactly that. The fall is
asynchronous to ``core_clk`` and ``cfg_clk``, so a receiver register can see
it in either of two cycles or go metastable. Treat these outputs as
asynchronous while the reset is asserted and take no transfer from them.
They rise again only from their registers, on their own clock, after the
reset has ended.

From release 1.4 on, each of these outputs stays low, once a reset has
forced it low, until after the register behind it has taken the reset, for
every pulse at least as long as the shortest above, at any phase, in each
reset alone and in both together. It is low at every edge of your receiver's
clock that comes later than the bound above plus the output budget after the
reset pin falls (1,400 ps on the register port, 830 ps on the uplink), with
no gap. The force of each domain comes from a register chain of its own that
the reset clears at once and that lets go on the domain's clock, no earlier
than the domain's registers have taken the reset and no later than the force
did in release 1.3, so the edges given in `Core reset timing`_ and
`Configuration reset timing`_ do not change:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Outputs
     - Force chain
   * - ``up_valid``
     - 2 frame-buffer clock flops, cleared by ``core_rst_n``, and
       ``up_valid``'s register is also cleared by the uplink's own
       synchronizer
   * - The AXI4-Lite handshakes and ``bresp[1]``, ``rresp[1]``
     - 3 ``cfg_clk`` flops, cleared by ``cfg_rst_n``, ``core_rst_n`` and the
       core reset's hold of the configuration domain, which covers the time
       in which ``cfg_clk`` is stopped

Up to release 1.3 a response that waited for its ready when a reset of the
shortest length began could show again for up to one ``cfg_clk`` cycle after
the pin rose, and ``up_valid`` likewise for up to one ``core_clk`` cycle.

Converter return at a window start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane whose converter is in reset when the window opens has no marked word to
start from. If it sees the converter's return only at or after the edge at
which it first samples ``win_start``, it takes the fifth word read after
``win_start`` as time 0, sends zeros from time 0 and rejoins at a later frame
boundary as after any return. A lane whose converter goes into reset after
the window opens and before the lane reads its marked word does the same,
except that after its fifth read it takes its first substituted word as
time 0, 6 to 12 core cycles after the leading lane's time 0. With the converters within the skew that the
integration notes allow, it rejoins with its converter's frames at the same
times as in the other lanes. If it sees the return before that edge, it
waits for the converter's first marked word and takes that word as time 0,
even when it is the sixth read after ``win_start`` or later. It then sends
converter data from time 0 and no zeros.

You can tell the two cases apart from the ports. The specification's
sections "FIFO and re-centring" and "Window" give the earliest edge at which
the lanes sample ``win_start``, counted from the ``adc_clk`` edge that samples
the leading converter's marked word, and the latest edge at which a lane sees
its converter's return, counted from the release of ``adc_rst_n``. When that
latest edge comes before the earliest edge of ``win_start``, the lane takes
its converter's marked word as time 0. When the return can fall on either
side of ``win_start``, both outcomes are allowed.
