Frame buffer
============

The frame buffer turns the four lanes' sample streams into the uplink's
channel order. Each lane writes its samples into its own corner-turn buffer
(``ctram_64x64``), and a copy engine moves each completed block of two frames
into the sixteen frame banks (``fbank_256x64``). The read sequencer reads one
complete half at a time in uplink order and sends it over ``up_*``. All
cycle counts here are ``core_clk`` cycles.

Blocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Contents
   * - ``fb_xbar`` (``u_xbar0`` to ``u_xbar3``)
     - One column slice per lane: the sample capture registers on the lane's
       gated clock, the corner-turn write port, the copy engine, the pin
       multiplexers of the column's four banks and the column's read
       register
   * - ``fb_rdseq`` (``u_rdseq``)
     - Completion tracking, the slot table, the overrun verdict, the read
       sequencer, the column multiplexer, the output queue and the uplink
       registers
   * - ``ctram_64x64`` (``u_ctram0`` to ``u_ctram3``)
     - Corner-turn buffer of lane k, written on the lane's gated clock and
       read on the frame-buffer gated clock
   * - ``fbank_256x64`` (``u_fbank0`` to ``u_fbank15``)
     - Frame bank n = 4k + 2s + b, in column k, slot s, bank b of the slot

Corner turn
-----------

A lane presents two samples a cycle on ``smp_*``: elements c and c+8 at frame
t. The column captures them at the end of that cycle and writes them into the
corner-turn buffer in the next cycle, as one 32-bit half-word at address
``32 * (t div 2 mod 2) + q`` with ``q = 8 * (c div 16) + (c mod 8)``. Even
frames go to the low half-word and odd frames to the high half-word, using
the buffer's bit mask. Within a frame a lane delivers q = 0 to 31 in
consecutive cycles, so two frames fill one 32-word buffer in 64 cycles while
the lane fills the other.

The cycle in which the capture register holds the last pair of an odd frame
(q = 31) marks the buffer as full. In the next cycle the copy engine starts
reading the buffer in order of q, one word a cycle. Each word read is
written to the frame bank in the following cycle, straight from the buffer's
read port. The copy of a buffer therefore takes 32 cycles, and its words are
not overwritten by the lane until 64 cycles after the buffer became full.
The copy may be deferred (see `Arbitration`_) by up to 32 cycles without
losing a word, because it must end before the other buffer becomes full.

Bank map
--------

A half is 32 frames, so 16 buffers (u = 0 to 15, u = (t mod 32) div 2). Word
q of buffer u of lane k goes to bank ``4k + 2s + (u mod 2)`` at address
``8q + (u div 2)``, where s is the slot that the half occupies. Bank b = 0 of
a slot holds frames 4v and 4v+1 of element pair q at address ``8q + v``, and
bank b = 1 holds frames 4v+2 and 4v+3, so that one read of both banks at the
same address gives one uplink beat.

.. list-table::
   :header-rows: 1

   * - Beat bits
     - Source
   * - 63:0
     - bank ``4k + 2s``, address ``8q + v`` (frames 4v and 4v+1)
   * - 127:64
     - bank ``4k + 2s + 1``, address ``8q + v`` (frames 4v+2 and 4v+3)

Each bank receives 32 writes in 128 cycles from its own lane's copy engine.
Every frame-bank write comes from the corner-turn buffer of the same column,
so the path from the buffer's read port to the bank's data pins stays inside
one column.

Reading a half
--------------

A half becomes complete when all four copy engines have written its last
buffer. Completion is registered in cycle Z, which is 35 cycles after the
slowest lane presented the half's last sample pair. The sequencer issues the
half's first read in cycle Z+1 if it is idle, and then one read a cycle in
uplink order (lane k, element pair q, time group v). A read issued in cycle I
reads both banks of the slot in cycle I+2, is registered in its column in
cycle I+3 and after the column multiplexer in cycle I+4, and is presented on
``up_data`` from cycle I+6. The first beat of a half therefore appears in
cycle Z+7, 42 cycles after the last sample of the half left the slowest lane.

Halves complete every 1,024 cycles, exactly as fast as the sequencer reads
them, so with ``up_ready`` held high the uplink carries one beat (8 samples)
in every cycle of the window, with no gap between halves.

Output queue
~~~~~~~~~~~~

Behind the uplink registers sits a queue of 8 beats. The sequencer issues a
read only while fewer than 9 beats are issued and not yet accepted (the
credit), so every issued beat has a place in the queue or the output
register when ``up_ready`` is low. ``up_data``, ``up_half`` and ``up_last``
hold while ``up_valid`` is high and ``up_ready`` low.

Slots and verdicts
------------------

The two slots hold at most two halves: the one being written and the one
being read. A slot is released when the sequencer has issued the last read
of its half. The writer never waits for the reader. Instead, each half is
placed when the previous half completes, and a verdict decides whether it is
kept.

1. In cycle Z, when half n-1 completes, half n is placed. If a slot holds no
   half (it is neither being written nor waiting for or under its last
   reads), half n takes it and is kept. If both slots are free, it takes the
   one that half n-1 did not take.
2. Otherwise half n takes the slot of the half being read, which is the slot
   that the reader releases first.
3. In cycle Z+40 the verdict is taken. If that slot has been released by
   then, half n is kept. If not, half n is discarded. ``OVERRUN`` counts one
   and the half is never sent. The uplink skips its number, so the receiver
   sees the gap in ``up_half``.

A discarded half leaves its slot to the half being read, and the next half
is placed by the same rule, in the slot that the reader releases first. One
overrun therefore costs exactly one half. No verdict is taken for a half
after the window's last half.

Arbitration
~~~~~~~~~~~

The reader always has the banks first. While a placed half waits for its
verdict, the copy engine of column k writes into the slot only after the
reader has issued its last read of column k of that slot. In addition, a copy
never writes a bank in the cycle in which the reader reads the same column
and slot. The deferred word stays in the corner-turn buffer, because the copy
engine simply does not advance. Columns 0 to 2 are normally passed long
before the verdict, so a late reader holds back only the copy of column 3,
and only its first buffer.

The deferral is bounded by the verdict. The fastest lane's first buffer of a
half becomes full 30 - d cycles after Z, where d (0 to 12 cycles) is that
lane's lead over the slowest lane, and its copy would start one cycle later.
After a verdict that keeps the half, every copy may proceed from cycle Z+41,
so the copy starts at most 10 + d cycles late, which is at most 22 cycles
against the 32 that the corner-turn buffer allows. After a discarding verdict
the copy engines step through their buffers without writing, at the same
rate.

This gives the safety rules:

- A half is sent only once all four columns have written all of it.
- A word is written into a slot only after the reader has issued every read
  of the old half in that column and slot, so no unread word is ever
  overwritten.
- A copy never waits longer than the corner-turn buffer can hold.

Stall tolerance
~~~~~~~~~~~~~~~

Each cycle with ``up_valid`` high and ``up_ready`` low (a stall) delays every
later beat of the run by one cycle, and the reader cannot catch up, because
the next half completes exactly when the reader would need it. Let Λ be the
number of stall cycles since ``up_valid`` last rose. A read can be issued
only after the beat 9 places before it has been accepted, which happens
Λ cycles later than without stalls. The reader's reads therefore run
Λ - 2 cycles late (0 for Λ of 2 or less).

Without stalls, the last read of the half being read is issued in cycle Z,
where Z is the completion of the following half. The verdict in cycle Z+40
needs that read by cycle Z+39, so the reads may run 39 cycles late, and the
stall tolerance is 39 + 2 = 41 cycles.

A run of halves sent back to back loses nothing as long as the stalls add up
to at most 41 cycles. With 42 or more, the half whose verdict comes next is
discarded, and the reader then drains and waits for the next kept half, so
Λ starts again from 0. The verdict delay of 40 cycles keeps the copy
deferral at most 22 cycles for a lane skew of 12 cycles (see
`Arbitration`_), 10 cycles inside the limit. Each further cycle of verdict
delay, up to that limit, and each further queue entry would add one cycle of
tolerance.

Predicting overruns
~~~~~~~~~~~~~~~~~~~

A testbench can predict every overrun from the ``up_ready`` pattern with the
following model, in which U0 is the cycle in which ``up_valid`` first rises
in the window (the first beat of half 0).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Rule
   * - Completion of half n
     - Cycle ``Z_n = U0 - 7 + 1024 n``, whether half n is kept or discarded
   * - Issue
     - In each cycle the sequencer issues the next read of the oldest kept
       half that is complete (completion cycle before the current one) and
       not fully issued, if fewer than 9 beats are issued and not accepted.
       A beat is accepted at the end of a cycle with ``up_valid`` and
       ``up_ready`` high
   * - Release
     - A half's slot is released at the end of the cycle in which its
       1,024th read is issued
   * - Placement of half n
     - In cycle ``Z_(n-1)``, the slots held are half n-1 if it was kept, and
       every kept half not yet released. If fewer than two are held, half n
       is kept
   * - Verdict on half n
     - Otherwise half n is kept exactly when the oldest held half is released
       by the end of cycle ``Z_(n-1) + 39``
   * - Beat presentation
     - A read issued in cycle I is presented from cycle I+6, in order

Half 0 of a window always takes slot 0 and is kept. For a single stall burst
in a run of halves, the model reduces to the tolerance above: up to 41 stall
cycles cost nothing, and 42 cost exactly the half whose verdict follows.

Window end
----------

When ``rx_window`` falls, the top raises ``win_stop`` in the first cycle
whose position in the reference half lies between 32 and 1,000, so that
every lane finishes the same half (see the specification, "Window"). The
lanes read that half to its end, and each drops ``win_busy`` once its last
sample has left. The top then lowers ``win_open`` and ``win_stop`` together,
but only once ``win_stop`` has been high for at least 4 cycles, because a
lane reports ``win_busy`` one cycle after it sees the window.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Cycle
   * - Last sample of the window leaves the slowest lane
     - Y
   * - ``win_open`` and ``win_stop`` fall
     - 2 cycles after the last ``win_busy`` falls, and no earlier than 4
       cycles after ``win_stop`` rose
   * - Lane ``core_clk`` gates close
     - 5 cycles after ``win_open`` falls. The last corner-turn write is in
       cycle Y+1
   * - Last half complete, its first beat on the uplink
     - Y+35 and Y+42
   * - Frame-buffer gate closes
     - Within 3 cycles after the last beat is accepted

The status bit ``STATUS[1]`` (draining) is high from the rise of
``win_stop`` until the frame-buffer gate closes. A rise of ``rx_window``
before then waits, and the next window opens only from idle. The top then
raises the gate enables first, clears the frame buffer's state one cycle
later and raises ``win_open`` one cycle after that, so that every lane sees
the window start on a running clock. ``win_open`` rises 4 cycles after the
first cycle in which ``rx_window`` is high.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect on the top
   * - ``core_rst_n``
     - Every core-domain register of the top returns to its reset value:
       window idle, ``win_open``, ``win_start`` and ``win_stop`` low, both
       slots free, no half pending, queue empty, ``up_valid`` and
       ``up_last`` low, ``up_half`` 0, ``OVERRUN`` 0. The reset reaches
       these registers through a two-stage synchronizer, so they clear at
       the third ``core_clk`` edge after the reset is asserted (edge 3 when
       the frame-buffer gate was closed), and a beat
       can still be accepted at the first two edges. The lane and
       frame-buffer gates are open during the reset and for 16 cycles after
       it. ``cfg_phase`` is low. The contents of the
       corner-turn buffers and frame banks are not cleared, and are never
       read before they are written again. The configuration domain is held
       in reset until 4 ``cfg_clk`` cycles after the divider restarts, which
       is one cycle after the core reset ends
   * - ``cfg_rst_n``
     - The AXI4-Lite port, ``SCRATCH`` and the lane register buses return to
       their reset values. A register access to a lane is abandoned and its
       ``reg_req`` dropped. The lane ``cfg_clk`` gates are open during the
       reset and for 4 ``cfg_clk`` cycles after it. The window, the frame
       buffer, the uplink and ``OVERRUN`` carry on unchanged
   * - ``adc_rst_n{k}``
     - Not seen by the top. Lane k delivers zero samples in their usual
       slots, so every half still completes on time

A discard decided by the verdict at the end of cycle Z+40 is counted in
``OVERRUN`` at the end of cycle Z+41. A write to ``OVERRUN`` clears the count
one ``core_clk`` cycle after the ``cfg_clk`` edge that accepts the write. A
discard counted in that same cycle is counted after the clear, so the count
then reads 1.
