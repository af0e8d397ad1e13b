Gingersnap-BF interface
=======================

Gingersnap-BF takes 2-bit complex samples from the 64 elements of an 8 x 8 array tile, forms
``BEAMS`` = 2 x ``BEAM_UNITS`` beams (16 at the planned 8 beam units) by a delay and a phase per
element, and streams 4-bit complex beam samples to the framer in frames of 256 samples. This note
gives what is seen at the ports and registers of ``gsbf_core``, and of ``gsbf_tile`` where the
hardened tile meets the core. The testbench and the reference model are written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 140 MHz (7.142 ns), 25 MHz in scan shift
     - sample input, beamforming, combining, output stream, registers, weight memory
   * - ``hclk``
     - 50 MHz (20 ns), 25 MHz in scan shift
     - AHB-Lite slave only

The two clocks are asynchronous. In functional mode ``clk`` runs at up to 140 MHz and ``hclk`` at
up to 50 MHz, with ``clk`` at least twice the frequency of ``hclk``. Both resets are active low and
asynchronous at the pins. Both clocks must run while either reset is low, and ``hclk`` may stop
between AHB transfers while both resets are high.

``rst_n`` is sampled by ``clk`` through a two-flop synchronizer, so the core enters and leaves
reset on ``clk`` edges. The core is in reset from the second ``clk`` edge after ``rst_n`` falls
until the second ``clk`` edge after it rises. Entering reset this way keeps every weight SRAM input
clean around its clock edge, so the weight memory contents survive ``rst_n``. A weight SRAM access
issued at the edge that enters reset is performed at the next edge, and none follows it. Everything else in
the ``clk`` domain returns to its reset value: registers, counts, the pointing state, the active
weights and phase accumulators (all zero), the sample history (all codes 0), and both output banks
(empty). While the core is in reset:

- sample beats are ignored and not counted as framing errors,
- ``bo_valid`` is low,
- every AHB access is answered ERROR, and an access in flight when the AHB side sees the reset is
  ended with ERROR. A write ended this way may or may not have been performed.

The AHB side sees the reset at most 2 ``clk`` plus 3 ``hclk`` cycles after ``rst_n`` falls
(3 ``hclk`` cycles in test mode). An address phase sampled from then on is answered ERROR, and a
transfer in flight then starts its ERROR response within one more ``hclk`` cycle.

After ``rst_n`` rises, the first beat that the core takes is the one sampled at the third ``clk``
edge after the rise, and beats at the first two edges are ignored. The AHB side keeps answering
ERROR until it has seen the core leave reset, which is at most 4 ``clk`` plus 3 ``hclk`` cycles
after the rise. In either mode, an address phase sampled at the first or second ``hclk`` edge after
``rst_n`` rises is answered ERROR. The core performs a request only after it has seen the request
line low since its own reset ended, so a request that was answered ERROR is never performed later.

``hresetn`` resets the AHB side alone, through a synchronizer that asserts at once and releases at
the second ``hclk`` edge after the rise. The core keeps its registers and goes on beamforming. A
request that the core had already taken is completed inside the core (the held address, data and
direction have no reset), and its answer is discarded. While the AHB side is in reset,
``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and ``ahb_hrdata`` is 0, and no transfer is
accepted: an address phase sampled in reset, or at one of the first three ``hclk`` edges after
``hresetn`` rises, is ignored, nothing is written, and its data phase completes at once with OKAY
and read data 0. The first transfer taken is the one sampled at the fourth edge. After reset the
AHB side raises no new request until the core's acknowledge from any earlier request has fallen.

With ``test_mode`` at 1 both reset synchronizers are bypassed, and each reset acts straight from
its pin as it falls and as it rises. The ``clk`` domain is then in reset exactly while ``rst_n`` is
low, and the first beat taken is the one sampled at the first ``clk`` edge after the rise. The AHB
side is in reset exactly while ``hresetn`` is low, ignores an address phase at the first ``hclk``
edge after the rise and takes the one at the second. The weight memory is not kept across an
``rst_n`` asserted in test mode. A reset pin must not change close to a clock edge in test mode,
and ``test_mode`` may change only while both resets are steady. With ``scan_en`` at 0 the core
otherwise works as in functional mode.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 4 ``hclk`` periods plus 4 ``clk`` periods (108.6 ns at the nominal clocks)
     - two ``clk`` cycles to enter reset, then long enough for the AHB side's two-flop synchronizer
       to see the core in reset and end a transfer in flight, about 60 ns
   * - ``hresetn``
     - 4 ``hclk`` periods (80 ns)
     - the AHB side's reset synchronizer, and the core's two-flop synchronizer must see the request
       low before the AHB side can raise the next one
   * - both
     - the longer of the two
     -

Ports of gsbf_core
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock
   * - ``hresetn``
     - in
     - 1
     -
     - AHB-Lite reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - beat valid
   * - ``smp_first``
     - in
     - 1
     - clk
     - beat 0 of a sample
   * - ``smp_data``
     - in
     - 128
     - clk
     - 32 elements of one beat
   * - ``bo_valid``
     - out
     - 1
     - clk
     - beam beat valid
   * - ``bo_ready``
     - in
     - 1
     - clk
     - framer ready
   * - ``bo_data``
     - out
     - 128
     - clk
     - one sample of every beam
   * - ``bo_last``
     - out
     - 1
     - clk
     - last beat of a frame
   * - ``bo_frame``
     - out
     - 16
     - clk
     - frame number, sample count bits 23 to 8
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - transfer size, 2 (word) only
   * - ``ahb_hburst``
     - in
     - 3
     - hclk
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - hclk
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - slave ready
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 6
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     -
     - scan chain outputs

Every output is driven from a register, except ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata``, which come from registers through the response multiplexer, and ``scan_out``.

Number formats
--------------

An element sample is 4 bits, {Q, I}, with the I code in bits 1 to 0 and the Q code in bits 3 to 2.
A code c gives the level 2c - 3, so codes 0 to 3 are -3, -1, +1 and +3. Element e = 8y + x (x and
y from 0 to 7) is carried in beat e / 32 at bits 4 (e mod 32) + 3 down to 4 (e mod 32). Beat 0
therefore holds rows y = 0 to 3 and beat 1 rows y = 4 to 7.

A weight word is 64 bits, one per beam and pointing.

.. list-table:: Weight word
   :header-rows: 1

   * - bits
     - field
     - format
   * - 11:0
     - phase P
     - unsigned, 1/4096 turn
   * - 23:12
     - phase x gradient GX
     - signed, 1/4096 turn per element
   * - 35:24
     - phase y gradient GY
     - signed, 1/4096 turn per element
   * - 43:36
     - delay D
     - unsigned, 1/16 sample
   * - 49:44
     - delay x gradient DX
     - signed, 1/16 sample per element
   * - 55:50
     - delay y gradient DY
     - signed, 1/16 sample per element
   * - 63:56
     - rate R
     - signed, 2^-20 turn per sample

Beamforming
-----------

Every complete sample is a slot, numbered by its sample count n (0 for the first slot after
``rst_n``). For each beam b and slot n the core computes the following, exactly.

Phase accumulator. Each beam has a 20-bit accumulator A. Slot n uses A(n) and then sets
A(n+1) = A(n) + R (sign-extended, modulo 2^20). At the slot where a pointing switches in,
A is {P, 8'b0} of the new word and the following slot uses {P, 8'b0} + R. Before the first switch
after reset every active word and accumulator is zero.

Element delay and tap. For element (x, y) the delay is d = D + DX x + DY y in 1/16 sample, a signed
integer. The tap is floor((d + 8) / 16), clipped to 0 to 7.

Element phase. p = (A[19:8] + GX x + GY y) mod 4096, in 1/4096 turn. The phase index is
k = floor((p + 256) / 512) mod 8, so a phase just below one turn gives k = 0.

Rotation. The element sample at tap t is the one that arrived t slots earlier (t = 0 is slot n
itself). Slots only count complete samples, so gaps in ``smp_valid`` do not age the history. Before
eight samples have arrived since reset, the missing samples have codes 0 (level -3 for I and Q).
With levels I and Q, the rotated element is

- I' = I c - Q s
- Q' = I s + Q c

with c and s from the table.

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - c
     - 2
     - 1
     - 0
     - -1
     - -2
     - -1
     - 0
     - 1
   * - s
     - 0
     - 1
     - 2
     - 1
     - 0
     - -1
     - -2
     - -1

Sum. The beam sum is the sum of I' (and of Q') over all 64 elements, from -384 to +384. The tile
partial sum over one quadrant lies in -96 to +96.

Requantization. With v the sum and s = ``SHIFT`` (0 to 7), r = v for s = 0 and
r = floor((v + 2^(s-1)) / 2^s) otherwise, then r is saturated to -7 to +7. The beam byte is
{Q, I} with I in bits 3 to 0 and Q in bits 7 to 4, each in two's complement. ``SHIFT`` is taken
at the edge after the one that issues the slot.

Beam beat. One beat of ``bo_data`` carries one slot. Bits 8j + 7 down to 8j hold beam j for j from
0 to ``BEAM_UNITS`` - 1, and bits 64 + 8j + 7 down to 64 + 8j hold beam ``BEAM_UNITS`` + j. Bytes
above the beams in each half are zero. At 8 beam units beam b is ``bo_data[8b+7:8b]``.

Sample input
------------

A beat is taken at a ``clk`` edge where ``smp_valid`` is 1. There is no backpressure. A beat with
``smp_first`` set is held as beat 0 and sets the held flag. The next beat without ``smp_first``
is beat 1. It completes the sample, clears the flag and issues a slot. The slot issues at the
``clk`` edge after the one that takes its beat 1. Two kinds of beat are
framing errors, each counted once in ``FRAMING_ERRORS`` and never issued:

- a beat without ``smp_first`` while the flag is clear,
- a beat with ``smp_first`` while the flag is set, which replaces the held beat 0 and keeps the
  flag set.

Cycles without ``smp_valid`` may fall anywhere, also between beat 0 and beat 1. ``rst_n`` clears
the flag.

Beam output
-----------

The output is a valid and ready stream. A beat transfers at a ``clk`` edge where ``bo_valid`` and
``bo_ready`` are both 1. ``bo_valid`` never waits for ``bo_ready``, and once raised it stays high,
with ``bo_data``, ``bo_last`` and ``bo_frame`` held, until the beat transfers. ``bo_last`` marks
the 256th beat of a frame, and ``bo_frame`` carries the frame number on every beat.

Frames
------

A frame is 256 consecutive slots whose first slot has a sample count that is a multiple of 256.
Its frame number is bits 23 to 8 of that count. The count, the history and the phase accumulators
advance with every slot, whatever ``enable`` is. The results go to two output banks used in turn.

- At a slot whose count is a multiple of 256, a frame starts only if ``enable`` is 1. It goes to
  the bank after the one that took the last frame (bank 0 after reset). If that bank is not empty
  (full or still draining), the whole frame is dropped and ``DROPPED_FRAMES`` counts it, and the
  next frame asks for the same bank again.
- A started frame always completes, even if ``enable`` is cleared during it.
- A bank is full when its frame's last slot has been written. Full banks are sent in the order in
  which they filled, each as 256 beats in slot order. With the output idle, the first beat of a
  full bank is loaded into the register that drives ``bo_data`` at edge 14 of the bank's last
  slot, with edges numbered as under Latency.
- A bank is empty again once its last beat is loaded into the register that drives ``bo_data``.
  A frame start is decided at the edge after the one that issues its first slot, from the bank
  states before that edge, so a bank whose last beat loads at that same edge is still busy.
  ``enable`` is taken at that edge too.

With no backpressure the stream keeps up with the input, one frame of 256 beats for every 512
``clk`` cycles at the full sample rate. A frame that is dropped never appears at the port, and
``bo_frame`` shows the gap.

Latency
-------

With edge 1 the ``clk`` edge that takes beat 1 of a sample, the first-cycle beams of
that slot are written into the output SRAM at edge 11 and the second-cycle beams at edge 12. The
latency is the same for every slot, and at most 15 cycles.

AHB-Lite slave
--------------

The slave takes one transfer at a time. A transfer is taken at an ``hclk`` edge where ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ alike). IDLE and BUSY transfers get a
zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst is a sequence of single
transfers. The slave answers ERROR, with the usual two-cycle response, to:

- an ``ahb_hsize`` other than 2 (32 bits), or an address with bits 1 to 0 not zero,
- an address outside the map below,
- any access while the AHB side sees the core in reset, or in flight when it sees the reset.

Every other transfer crosses to the core by a request and acknowledge handshake and completes with
OKAY after a number of wait states that depends on the two clocks and on the weight memory, about
8 ``hclk`` cycles. The longest data phase is that of a weight access right behind another
transfer, which ends fewer than 6 ``hclk`` plus 11 ``clk`` cycles after its address phase is
sampled (at most 9 ``hclk`` cycles at 140 MHz and 50 MHz). Write data is taken in the first cycle
of the data phase. Writes to read-only registers are ignored and answered OKAY. Unused register
bits read 0.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000 to 0x1FFF
     - weight memory
     - RW
     - kept
     - 1024 words of 64 bits, two 32-bit halves each
   * - 0x2000
     - ``CTRL``
     - RW
     - 0
     - 0 ``enable``, 1 ``arm`` (write 1 to arm, reads 0)
   * - 0x2004
     - ``SHIFT``
     - RW
     - 0
     - 2:0 requantizer shift
   * - 0x2008
     - ``NEXT_POINTING``
     - RW
     - 0
     - 5:0 pointing to arm
   * - 0x200C
     - ``SWITCH_COUNT_LO``
     - RW
     - 0
     - 31:0 of the switch count
   * - 0x2010
     - ``SWITCH_COUNT_HI``
     - RW
     - 0
     - 15:0, bits 47:32 of the switch count
   * - 0x2014
     - ``STATUS``
     - RO
     - 0
     - 5:0 active pointing, 8 armed, 9 staged, 10 late switch
   * - 0x2018
     - ``SAMPLE_COUNT_LO``
     - RO
     - 0
     - 31:0 of the sample count; a read captures bits 47:32
   * - 0x201C
     - ``SAMPLE_COUNT_HI``
     - RO
     - 0
     - 15:0, bits 47:32 captured by the last read of ``SAMPLE_COUNT_LO``
   * - 0x2020
     - ``DROPPED_FRAMES``
     - RO
     - 0
     - 31:0 dropped frames, wrapping
   * - 0x2024
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - 31:0 framing errors, wrapping

Addresses from 0x2028 to 0xFFFF are unmapped. The sample count is the number of slots issued since
reset, so it is the count that the next slot will carry.

Weight memory. Pointing p (0 to 63) and beam b (0 to 15) hold one word at byte address
8 (16p + b), low half first. A write changes only its half. The word is stored in SRAM b / 4 at
address 4p + (b mod 4). Beams from ``BEAMS`` to 15 are stored but not used.

Pointings
---------

Writing ``CTRL`` with ``arm`` set copies ``NEXT_POINTING`` and the 48-bit switch count into the
armed registers, sets ``armed``, clears ``staged`` and ``late``, and starts a load of that pointing
into the staging registers (four reads on each weight SRAM). ``staged`` is set when the load is
complete, five ``clk`` cycles after ``armed``. The switch happens at the first slot whose count
n satisfies n - S >= 0, taken as a signed 48-bit difference with S the armed count, while
``armed`` and ``staged`` are both set. At that slot every beam takes its staged word and its
accumulator restarts from the word's phase, ``armed`` and ``staged`` are cleared and the active
pointing becomes the armed one. If n differs from S the switch is late and ``late`` is set.

.. list-table:: Requests that meet
   :header-rows: 1

   * - case
     - outcome
   * - pointing load and AHB access on one weight SRAM in one cycle
     - the load goes first, and the AHB access waits
   * - AHB write to a word of the pointing being staged
     - cannot happen. The slave passes one transfer at a time, and the access after the arm
       reaches the core only once the arm's acknowledge has crossed to the AHB side and back.
       That takes more than ten ``clk`` cycles in functional mode, and the load's four reads
       take four, so the priority of the row above never acts at the ports. An ``hresetn`` that
       ends the arm's transfer early holds the next access off for longer, by its minimum length.
       The staged words are those written before the arm. Arm again after writing a pointing.
   * - arming again during a load
     - the load restarts with the new pointing, and ``staged`` stays clear until it completes
   * - staging complete after the count has passed
     - the switch happens at the first slot after staging completes, and ``late`` is set
   * - arming with a count already passed
     - as the row above
   * - ``NEXT_POINTING`` or switch count rewritten while armed
     - no effect until the next arm
   * - an arm performed in the cycle in which the previous arm's switch is due
     - the due switch completes with the old staged words, and the new arm is kept: ``armed`` is set,
       ``staged`` is clear and the new load starts. ``late`` is cleared by the arm, so a late
       switch in that cycle is not reported.
   * - a new frame whose bank is full or draining
     - the frame is dropped and counted (see Frames)
   * - ``SAMPLE_COUNT_LO`` and ``SAMPLE_COUNT_HI`` read across a carry
     - the pair read low then high is one count, because the low read captures the high word
   * - ``SHIFT`` written while samples flow
     - order free between the write and the slot that issues in the same cycle. Each slot uses one
       value.
   * - ``enable`` written while samples flow
     - order free between the write and a frame start in the same cycle

Tile interface
--------------

``gsbf_tile`` is laid out once and placed four times. Every port except the clock, the reset and
the tie-offs goes straight to or from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - reset from the core's synchronizer, active low
   * - ``tile_qx``, ``tile_qy``
     - in
     - 1 each
     - west
     - quadrant, tied at the core
   * - ``bc_data``
     - in
     - 56 x ``BEAM_UNITS``
     - north
     - broadcast: beam unit u's parameters at bits 56u + 55 down to 56u
   * - ``fd_valid``
     - in
     - 1
     - south
     - feed valid, one cycle per slot
   * - ``fd_data``
     - in
     - 64
     - south
     - quadrant samples, local element l = 4 yl + xl at bits 4l + 3 down to 4l
   * - ``ps_data``
     - out
     - 16 x ``BEAM_UNITS``
     - east
     - partial sums: beam unit u's I at bits 16u + 7 down to 16u and Q at 16u + 15 down to 16u + 8,
       signed. Bit 0 of each sum is always 0, because every rotated element is even, and the core
       does not read it.
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - west
     - tile scan chains

A broadcast word is bits 55:0 of the weight word with the phase field replaced by the beam's
accumulator bits 19 to 8. Tile (qx, qy) covers x = 4 qx + xl and y = 4 qy + yl, with u_tile0 to
u_tile3 at (0, 0), (0, 1), (1, 0) and (1, 1). In the first cycle of a slot beam unit u forms beam
u, in the second beam u + ``BEAM_UNITS``. The tile writes its history at the edge after
``fd_valid`` is registered, and its partial sum leaves four edges after the broadcast is
registered.
