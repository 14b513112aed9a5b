Amid-RXFE specification
=======================

Amid-RXFE is the digital receive path of a 3-D ultrasound probe ASIC. Four
time-interleaved converters each deliver eight 12-bit sub-converter words per
``adc_clk`` cycle. Four lane partitions (``rxfe_lane``, placed as ``u_lane0``
to ``u_lane3``) remove offset, gain and sampling-skew mismatch and tag each
sample with its element. The top (``rxfe_top``) corner-turns the samples into
channel-pair words, buffers 64 samples of all 256 channels in two halves, and
sends them over a 128-bit valid/ready uplink at 8 samples per core cycle, which
is 42.19 MS/s per channel. The kit is ASAP7 and ``core_clk`` runs at 1.35 GHz at
the SS corner (0.63 V, 100 C).

Ports, registers and resets are given in the interface document. This document
gives the behaviour behind them, the numbers that a model needs to be bit
exact, and the physical plan.

Sample stream
-------------

Converter k delivers one word per ``adc_clk`` cycle. Sub-converter p (the
phase, 0 to 7) fills bits ``12p+11:12p`` with a two's-complement sample. The
samples of one converter form the stream ``s[n]`` with ``n = 8w + p`` for word
w. A word marked by ``adc_sync`` carries elements 0 to 7, and every eighth word
is marked, so one frame of 64 samples holds one sample of each of the
converter's 64 elements. A marked word arrives every 32 core cycles.

Once the window has a time 0 (see `Window`_), n counts from the first sample
of the time-0 word. Sample n belongs to element ``n mod 64`` and time (frame)
``n div 64``. Channel ``64k + e`` is element e of lane k. Words read before
time 0 are history. They fill the filter's taps but are never tagged or sent.

The lane handles the stream in word pairs. A marked word always opens a pair.
Pair m holds words ``2m`` and ``2m+1`` and issues one phase of both words in
each of 8 core cycles, so sample A is ``s[16m+p]`` and sample B is
``s[16m+8+p]`` in cycle p of the pair. Their elements are c and c+8, with
``c = (16m + p) mod 64``.

Correction arithmetic
---------------------

Every operation below is exact integer arithmetic on two's-complement values.
``>>>`` is an arithmetic shift right (a floor division by a power of two).
``sat_N`` clips to the range of an N-bit signed number. Word lengths follow
the signal groups of the fixed-point method of the reference thesis: the
input group (12 bits), the corrected-signal group (16 bits with 3 fraction
bits), the coefficient group (18 bits, Q2.16) and the error group (16 bits).

Offset
~~~~~~

Each phase p has a 24-bit signed accumulator ``acc[p]`` with 12 fraction bits,
reset to 0 by ``core_rst_n``. The offset is
``o[p] = sat_12((acc[p] + 2048) >>> 12)``, and the word's sample becomes
``x1 = s - o[p]`` (13 bits). The offset used on a word is the one before that
word's own update. After the word, if ``OFFSET_EN`` is set and the word is an
update word (see `Update qualification`_), the accumulator moves toward the
sample::

    acc[p] = acc[p] + (((s << 12) - acc[p]) >>> OFFSET_SHIFT)

``OFFSET_SHIFT`` is 10 after reset. A value below 4 is taken as 4.

Gain
~~~~

Each phase has an 18-bit signed gain ``g[p]`` (1.0 is 0x10000)::

    x2 = sat_16((x1 * g[p] + 4096) >>> 13)

At unity gain ``x2`` is eight times the input sample, which leaves a factor of
two of headroom for gain above 1.

Adaptive filter
~~~~~~~~~~~~~~~

Each phase p has ``TAPS`` 18-bit signed coefficients ``c[p][j]`` in Q2.16. With
``D = TAPS div 2``, coefficient j weights the sample ``j - D`` places away in
the interleaved stream::

    y[n] = sat_16((sum over j of c[p][j] * x2[n + j - D] + 32768) >>> 16)

After ``core_rst_n``, ``c[p][D]`` is 0x10000 and every other coefficient is 0,
so the filter passes ``x2`` unchanged. ``y[n]`` is the corrected sample sent
to the top.

Adaptation
~~~~~~~~~~

Phase 0 is the reference sub-converter and never adapts. For phase p of 1 to
7, with bit p of ``ADAPT_EN`` set, sample A of pair m (``n = 16m + p``)
updates row p when it is an update sample. The desired value is phase 0
interpolated linearly to the sample's instant from the two phase-0 samples of
the pair, both after offset and gain::

    d = ((8 - p) * x2[16m] + p * x2[16m + 8]) >>> 3
    e = sat_16(d - y[n])
    c[p][j] = sat_18(c[p][j] + ((e * x2[n + j - D] + 2^(15 + MU)) >>> (16 + MU)))

for every j at once. The increment is rounded, because a floored increment
biases every adapted row by half an LSB per update, which leaves a gain error
of about ``2^(10+MU) / A^2`` against phase 0 for a tone of amplitude A.
``MU`` is 1 after reset, the largest step that the model shows converging
within one or two halves without diverging at full-scale input.

The update is delayed by one pair. The row that phase p uses in pair m holds
every update from pairs up to ``m - 2``, and none from pair ``m - 1``. The
pipeline below meets exactly this rule, and a model that applies the update
of pair m just before pair ``m + 2`` is bit exact.

Update qualification
~~~~~~~~~~~~~~~~~~~~

A word is an update word only if it is at or after time 0, it was read while
``win_open`` was high, and it holds converter data (not a zero substituted
during a converter reset). The offset of phase p moves only on update words.

An update of row p from pair m reads ``x2`` from words ``2m - 1`` (taps
before sample A), ``2m`` and ``2m + 1`` (the reference and the later taps).
It therefore happens only if word ``2m`` is an update word and words
``2m - 1`` and ``2m + 1`` both hold converter data. A history word before
time 0 may serve as taps, but the cleared history at a window start does not.
This keeps a substituted zero out of every update at both edges of a converter
reset.

Offsets and coefficients therefore stay exactly as they are between windows,
during register accesses and during resets other than ``core_rst_n``. The last
pair's update is written before the lane drops ``win_busy``, so the next
window starts from it.

Independent elements
~~~~~~~~~~~~~~~~~~~~

Neighbouring samples of the stream belong to different elements. The filter
and the interpolated reference therefore assume a stream that is smooth
across elements. This holds when every element carries one common
calibration signal, which the probe applies in calibration windows. With 64
independent element signals, which is normal imaging, adaptation converges
toward an interpolator and replaces an element's signal with its neighbours'
signals. Adaptation is therefore enabled only in calibration windows, and
``ADAPT_EN`` is cleared for imaging windows, which holds every coefficient in
its flops. The model measures both cases (see `Model results`_).

Lane pipeline
-------------

The lane is one clock domain on its gated ``core_clk``, apart from the FIFO's
write side on ``adc_clk`` and the register bank on its gated ``cfg_clk``.

FIFO and re-centring
~~~~~~~~~~~~~~~~~~~~

``adc_fifo`` holds 10 entries of 97 bits (the word and its ``adc_sync`` bit).
Its write side writes one entry at every ``adc_clk`` edge while ``adc_rst_n``
is released. The pointers count modulo 10, and the write pointer crosses to
the read side through ``sync_2ff`` stages as codes 3 to 12 of the 4-bit Gray
code, whose wrap from 12 to 3 also changes a single bit.

The read side re-centres at the first read slot that comes at least 2 core
edges after the edge that first samples ``win_open`` high, or at least 3 core
edges after the end of a core reset or after the edge that first sees the
converter's return. That read is taken 4 entries
behind the synchronized write pointer, and the side then reads one entry every
4 core cycles. ``STATUS`` then reads a distance of 4, and after a converter
reset that the lane has absorbed, 4 - s, where s (from -4 to 2) is the number
of entries that the read pointer moved forward, so a mark read 1 or 2 words
late gives 3 or 2, and one read 1 to 4 words early gives 5 to 8. ``adc_clk`` and ``core_clk`` share one reference, so the
distance stays put, and ``STATUS`` reports it as seen at the last read. The
first ``win_sync`` of a window comes within 34 core cycles of the window's
open while the converter runs. Each word is read between 18 and 22 core
cycles after the ``adc_clk`` edge that samples it at the pins, or up to 4
cycles later when the pointer's crossing resolves late. That delay is set at
the re-centring and holds until the next one.

The converter counts as running only once its write side has written 4 entries
after its reset. A flag on the write side records this and crosses like the
pointer, through two ``core_clk`` stages, so a re-centred pointer never lands
on entries left from before the reset. Counting the first ``adc_clk`` edge
that samples ``adc_rst_n`` high as the first, the write side writes from the
third edge and the flag rises at the sixth. A release that comes with an
``adc_clk`` edge can be taken one ``adc_clk`` edge later. If core edge k is
the first that comes with or after that sixth ``adc_clk`` edge, the lane sees
the return at edge k + 1, or at k + 2 when the crossing resolves late. Only a
flag that rises within one core cycle before edge k can resolve late. A flag
that rose while the lane clock was stopped is seen at edge k + 1, where k is
the first edge after the restart. Seeing it at edge e means that the
synchronized flag is high after edge e, so the lane's registers first sample
it at e + 1. The synchronized pointer and flag are stale while the lane clock
is stopped, which is why re-centring waits until they have been refreshed.

A return seen 2 edges before the first read slot of a window moves the
re-centring to the next slot, and nothing is read at the first one, unless
it is seen at the edge that first samples ``win_open``. A return seen 1 edge
before that slot lets the side re-centre at the slot and again at the next
one.

Window start in the lane
~~~~~~~~~~~~~~~~~~~~~~~~

While ``win_open`` is high and the converter runs, every marked word read
from the FIFO pulses ``win_sync``. The first marked word read after the
``win_start`` pulse is time 0. A lane whose converter is in reset at
``win_start``, or goes into reset before that marked word is read, takes a
substituted word as time 0 instead (see `Converter reset`_). The word counter
starts at time 0 and advances with every word read, so the element and time
tags count core cycles from time 0.

At each rise of ``win_open``, every stage valid and the filter's history are
cleared before the first word enters. ``win_busy`` rises at the edge that
first samples ``win_open`` high. ``win_sync`` is a registered pulse in the
cycle after a marked word with converter data is delivered.

After every re-centring the read side hunts for the frame. It substitutes
zeros until a marked word with converter data is read at a frame boundary of
the lane's time index (before time 0 any marked word counts). At a window
start, the few history words before the first marked word are therefore zeros.
For the lane that leads the window start, time 0 is its second marked word, so
a full frame of converter data normally precedes it. The exception is a
converter return seen 1 edge before the window's first read slot when the word
read at that slot is marked. The second re-centring at the next slot restarts
the hunt, so every word up to time 0 is substituted, word -1 included. A lane
that re-centres just after that frame's marked word takes its first marked
word as time 0. It then starts with a zero history word before time 0, which
enters the first taps, and by the update qualification below it adapts nothing
from pair 0.

Window stop in the lane
~~~~~~~~~~~~~~~~~~~~~~~

A half is 32 frames (2,048 samples of a lane, 1,024 core cycles). The lane
counts ``win_stop`` in the half of the last word delivered before the edge
that first samples it. It reads every word of that half and then the first
word of the next half, whose samples serve only as the filter's look-ahead.
It then stops reading, and ``win_busy`` falls 1 to 4 cycles after the last
tagged sample has left on ``smp_*``, once the last update of every adapting
phase has been written. If no time 0 exists when ``win_stop`` is first sampled, the
lane stops reading at once and tags nothing. The lane must see ``win_open``
low for at least one edge between windows.

Converter reset
~~~~~~~~~~~~~~~

While lane k's converter is in reset, as seen through the lane's
synchronizer, each word that the lane would read is replaced by a word whose
``x2`` values are 0 and whose samples ``y`` are 0, and no update uses it. The
reset must be held for at least 3 ``adc_clk`` cycles. When it ends, the read
side re-centres and hunts for the frame. A marked word read 1 or 2 words after
a frame boundary of the lane's time index moves the read pointer forward by
that much, and one read 1 to 4 words before the next boundary holds it back by
that much, so that later marked words are read exactly at frame boundaries.
A marked word read 3 words after a boundary moves nothing, and that converter
then stays at zero for the rest of the window. A converter whose frames stay
where they were, within the skew that the integration notes allow, never
comes back there. From the first marked word at a
frame boundary on, the lane delivers converter data again. A pair can be half
real at either edge of the reset.

If the converter is in reset at ``win_start``, or goes into reset before the
lane's fifth read after ``win_start`` while the lane has not found time 0, the
lane takes that fifth read as time 0, which is then a substituted word, so that
its halves complete in step with the other lanes. That read comes 2 to 5
cycles after the leading lane's time 0. If the converter goes into reset
later, before the lane reads its marked word, the lane takes its first
substituted word as time 0. That word is read no later than the marked word
would have been, so it comes 6 to 12 cycles after the leading lane's time 0.
The returning converter's marked
words reach the read side within 12 cycles of the leading lane's (see
`Window`_), so in both cases they are read from 4 words before to 2 words
after the lane's frame boundaries, and the read side moves them onto the
boundaries with the converter's frames at the same times as in the other
lanes. The converter counts as in
reset at ``win_start`` when the lane sees its return only at or after the
edge that first samples ``win_start``. A converter whose return the lane has
seen before that edge is waited for, even when the lane is still hunting at
its fifth read. The lane takes the converter's first marked word as time 0,
so it sends converter data from time 0, with a zero history word before it,
and substitutes no zeros.

Stage table
~~~~~~~~~~~

Cycle t0 is the cycle in which ``phase_seq`` registers the tap windows of
phase p of pair m. The words have been corrected by ``offset_est`` and
``gain_mul`` before they enter ``phase_seq``, two samples a cycle, because the
filter of one sample needs the corrected neighbours from the words around it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - t0 - 1
     - The row mux selects row p, registered
   * - t0
     - Tap windows of samples A and B loaded or slid. Row p is radix-4
       encoded, one copy per sample
   * - t0 + 1, t0 + 2
     - The 2 x ``TAPS`` products: digit-group sums, then the joined products
   * - t0 + 3, t0 + 4
     - Sums of up to four taps, then the joined sum with rounding
   * - t0 + 5
     - Saturation, ``y`` registered. ``d - y`` is formed alongside (``d`` is
       ready from t0 + 1)
   * - t0 + 6
     - ``e`` saturated and registered as radix-4 digits, one copy per tap,
       and zero for a sample that does not update
   * - t0 + 7, t0 + 8
     - The ``TAPS`` products ``e * x2``
   * - t0 + 9
     - Rounding constant added and shifted by ``16 + MU``. Row p is read for
       the add
   * - t0 + 10
     - 18-bit add with saturation, written into row p through the row's
       clock gate at the end of the cycle
   * - t0 + 11
     - The updated row is visible

The row is read again for pair m + 1 in cycle t0 + 7, before the write, and
for pair m + 2 in cycle t0 + 15, after it. A sample's delay to the update that
it causes is therefore 11 core cycles, within the specification's bound of 12,
and the model's one-pair delay holds. No stage may be added inside this loop.
The corrected samples leave ``lane_dp`` in cycle t0 + 7, and the lane keeps
``win_busy`` high until the window's last update has been written, 3 cycles
after its last sample.

Top
---

Window
~~~~~~

The top samples ``rx_window`` on ``core_clk``. When it is high and the
previous window has fully drained, the window opens: the lane and
frame-buffer gates open and ``win_open`` rises at every lane. The top waits
for the first ``win_sync`` pulse from any lane and raises ``win_start`` 16
cycles later. The integration notes limit the converters' skew at their
pins to 4 core cycles, and each word is read 18 to 26 cycles after its pin
edge (see `FIFO and re-centring`_), so one frame's marked words reach the
four read sides within 12 cycles of each other. Every lane therefore takes
the same converter frame as time 0.
A lane whose converter is in reset sends no ``win_sync`` and does not hold up
the others.

From idle, the lanes first sample ``win_open`` high 4 core edges after the top
first samples ``rx_window`` high. A lane that reads a marked word at edge r
pulses ``win_sync`` after edge r + 1, the top samples that pulse at edge
r + 2, and if it is the window's first, every lane first samples
``win_start`` at edge r + 18.

The top's window controller leaves a core reset together with the lanes
(see the interface's core reset timing), at the edge n + 11 after the last
edge n that samples ``core_rst_n`` low, and first samples ``rx_window`` at
that edge. A window raised during a core reset therefore opens as one raised
in cycle n + 10, and the lanes, whose read slots restart with their reset,
read their first word at edge n + 18.

The top keeps the window's time index. Its reference half starts 16 cycles
after ``win_start`` and lasts 1,024 cycles. Every lane is between 1 cycle
ahead of that reference and 11 cycles behind it, because ``win_sync`` is
registered one cycle after its marked word is read. When ``rx_window`` falls, the top raises
``win_stop`` in the first cycle whose position in the reference half lies
between 32 and 1,000. All four lanes are then in the same half, and that half
is the window's last. The top lowers ``win_open`` and ``win_stop`` once every
lane has dropped ``win_busy``, and lets the frame buffer send the last half
before it closes the gates. A rise of ``rx_window`` before then waits.

If the top first samples ``rx_window`` low at or before the edge at which it
samples the window's first ``win_sync`` pulse, the window has no time 0. The
top then raises ``win_stop`` at once, the lanes first sample it 2 edges after
the top first samples ``rx_window`` low, and each lane drains as the interface
gives for a stop before time 0. The lanes' read slots are not visible at the
top's ports. Seen from there, a lane's first read can come at any of the 4
edges from 2 edges after it first samples ``win_open``, so a prediction of the
fall of ``win_busy`` covers all four.

Corner-turn buffer
~~~~~~~~~~~~~~~~~~

Each lane has one ``ctram_64x64``. Its write clock is the lane's gated
``core_clk`` and its read clock is the frame-buffer gated ``core_clk``. The two
samples of a cycle (elements c and c+8 at time t) are written as one 32-bit
half-word: to the low half for even t and to the high half for odd t, at
address ``32 * (t div 2 mod 2) + q`` with ``q = 8 * (c div 16) + (c mod 8)``. A
64-bit word then holds elements c and c+8 at times t and t+1 in the layout of
a uplink half-beat. The 64 words are two buffers of 32, taken in turn every two
frames. Once both frames of a buffer are written, its 32 words are read in
order of q and each is written to the frame buffer.

Frame buffer
~~~~~~~~~~~~

Sixteen ``fbank_256x64`` banks form two slots of 8 banks, and each slot holds
one half. Lane k owns the four banks of its column. The bank map, the copy
from the corner-turn buffer, the arbitration between copies and reads, the
slot and overrun rule, and the stall tolerance of 41 cycles are given in the
frame-buffer chapter. The reader sends a slot only once all of its half is
written, and a word is never written over before it has been read. One
overrun costs exactly one half, and ``up_half`` shows the gap.

Register port
~~~~~~~~~~~~~

``axil_regs`` is the AXI4-Lite slave and the top's register file on
``cfg_clk``. It serves one transaction at a time and passes an access with
address bit 11 set over the register bus of the lane that bits 10:9 select.

From release 1.3 on, an access to an unmapped offset answers SLVERR. In the
top's window (bit 11 low) every offset from 0x014 to 0x7FC is unmapped, and
in a lane's window the offsets 0x010 to 0x03C. Every other access answers
OKAY, as every access did up to release 1.2. The slave decodes the address
in the cycle that accepts the access and stores the result in ``slverr_q``,
a flop on ``cfg_clk``, so no path runs from an address input to a response
pin within one cycle. ``slverr_q`` is a scan flop in the top's chain 7, with
the other ``cfg_clk`` registers. An unmapped lane access still goes to the
lane, which ignores it, so that the lane's ports and timing stay as they
are.

The response pins are ``slverr_q`` gated with the valid as it leaves the
port::

    s_axil_bresp = {slverr_q & bvalid_q & force_n, 1'b0}
    s_axil_rresp = {slverr_q & rvalid_q & force_n, 1'b0}

``force_n`` is the configuration reset, asserted asynchronously by either
reset input, that already forces the handshakes low. A synchronous clear of
``slverr_q`` alone would not do, because ``core_rst_n`` stops ``cfg_clk``
and the flop would keep its last or power-up value through the whole reset.
Gated so, both pins are 0 whenever no response is offered and in every
reset. They join the outputs that a reset forces low at once, with the
handshakes' bound, as the interface's section "Outputs forced low at once"
gives.

Reset force
~~~~~~~~~~~

The outputs that a reset forces low at once (the interface's section
"Outputs forced low at once") are each a register gated by a force term.
From release 1.4 on, each forced output stays low, once a reset has forced
it low, until after the register behind it has taken the reset. Between the
pin's fall and that point it is low at every edge of the receiver's clock
later than the force bound plus the output budget after the fall. This holds
for every pulse at least as long as the interface's shortest, at any phase,
in each reset alone and in both together, and with the frame-buffer gate open
or closed.

Each domain's force comes from a register chain of its own (``rst_force``),
cleared at once by the reset and released on the domain's clock, one stage an
edge:

.. list-table::
   :header-rows: 1

   * - Force
     - Chain
     - Cleared by
     - Lets go
   * - Register port (``cfg_force_n``)
     - 3 flops on ``cfg_clk``, beside the configuration synchronizer
     - ``cfg_rst_n & core_rst_n & cfg_hold_n``, the reset that the
       synchronizer takes
     - with ``cfg_wait_n``, as before, and never before the third
       ``cfg_clk`` edge after that reset ends
   * - Uplink (``up_force_n``)
     - 2 flops on the frame-buffer clock, beside the uplink's synchronizer
     - ``core_rst_n``
     - at the second such edge after the pin rises, with the uplink
       synchronizer's release

The force term is the chain's last stage ANDed with the reset itself, so an
output still falls with the pin. Up to release 1.3 the term was the
synchronizer's last stage, which a pulse that only one edge samples leaves
high until the next edge, so a held response or beat showed again after the
pin rose. ``up_valid_q`` is also cleared by the uplink's own synchronizer,
beside the top's core reset, because the reset pins are bounded only to one
configuration period and the clock unit's synchronizer may take a pulse at
other edges. No synchronizer's first stage feeds anything but its second
stage. The chain flops are reset-only flops with no scan input, kept off the
chains as the divider is, and ``scan_mode`` holds them released and the
force open in test.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 740.7 ps
     - top port
   * - ``cfg_clk``
     - 1,481.4 ps
     - ``clk_div2`` in ``clk_rst``, rising with every other ``core_clk`` edge
   * - ``adc_clk0`` to ``adc_clk3``
     - 2,963 ps
     - top ports, straight to the lane above
   * - ``scan_clk``
     - 10 ns
     - top port, shift mode only

At each level a ``clk_mux`` at the root of every functional clock selects
``scan_clk`` while ``scan_mode`` is high.

Insertion delay is counted at the slow corner to every register's clock pin,
through the lane's own tree. For ``core_clk`` it starts at the top's port
(limit 650 ps). ``cfg_clk`` has no pin of its own, so its insertion delay
also starts at the ``core_clk`` port and runs through the divider and its
buffer, then through a lane's gate and both levels' trees to the lanes'
registers, or through the configuration root mux and the top's tree to the
top's own (limit 450 ps). For
each ``adc_clk`` it starts at the top's converter pin (limit 380 ps). The top clock unit holds one
``core_clk`` gate and one ``cfg_clk`` gate per lane and one ``core_clk`` gate
for the frame buffer. Their enables sit in flops that ``core_rst_n`` resets.

- A lane's ``core_clk`` gate is open from the window start until the lane has
  drained, and during a core reset and for 16 cycles after it.
- A lane's ``cfg_clk`` gate is open while a register access to that lane is
  pending and for 2 cycles after it, and while the top's configuration
  synchronizer holds the reset and for 3 cycles after it, so that the lane's
  own synchronizer and acknowledge see their edges.
- The lanes' ``cfg_rst_n`` pins are held low until one ``cfg_clk`` cycle
  after the top's synchronizer releases, so every lane samples the reset on
  an open gate however short the pulse. The top's own configuration domain,
  and with it the register port's ready outputs, leaves reset at the edge at
  which the lanes' banks do.
- The frame-buffer gate is open from the window start until the last half has
  been sent, and during a core reset and for 16 cycles after it.

Physical plan
-------------

The lane's outline follows from its synthesized area with the scan flops and
taps at the starting utilization of 68%, and the top's from the lane row,
the SRAM row and its own cells at 62% of the core left after macros,
partitions and their halos. The derivations are in the constraints chapter
(the lane's outline) and in the floorplan chapter (the top's).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization at the floorplan
   * - ``rxfe_lane``
     - 106.110 x 135.000
     - 103.950 x 132.840
     - 67.8%
   * - ``rxfe_top``
     - 457.002 x 181.980
     - 454.842 x 179.820
     - 62.4%

The lanes sit in a row on the south edge, each under its converter's pins,
with channels of 9.76 um between them. The 20 SRAMs form one row above the
lanes, mirrored in pairs around pin channels. The uplink leaves from the
centre of the north edge, and the register port, clocks, resets and scan
enter on the west edge.

Model results
-------------

The bit-exact model in ``model/`` runs the correction on a synthetic stream
with known gain, skew and offset mismatch, and on 64 independent element
signals. Its results, the signal model's bandwidth and the word-length
evidence are in the model chapter.
