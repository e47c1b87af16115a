Beamforming and Pulse-Compression Image: Specification
=======================================================

The image runs on an LFE5U-85F, speed grade 7, CABGA554. It receives 32
element channels (16 columns for each of the H and V polarizations) from four
receivers, forms 8 beams per polarization, pulse-compresses each of the 16
beams over a 1,024-gate window by overlap-save, and sends the compressed lines
on two output links in lockstep. This section fixes the formats, widths,
arithmetic and schedule that the RTL, the reference model and the testbenches
share. Every number that verification needs is stated here once.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Processing clock (clk_proc)
     - 100 MHz, coherent with the 10 MHz reference
   * - Sample rate
     - 5 MS/s, one sample every 20 clk_proc cycles
   * - Receiver and output link word rate
     - 120 MHz (16-bit words on 4 lanes at 480 Mb/s)
   * - Word slots per sample period
     - 24 (nominal on receiver links, exact on output links)
   * - Minimum PRT
     - 250 us, 1,250 samples, 25,000 cycles
   * - Return lane
     - 12.5 Mb/s (clk_proc / 8)

Link word and lane mapping
--------------------------

All receiver and output links carry one 16-bit word per 120 MHz cycle on four
data lanes and a forwarded 240 MHz DDR clock. Lane *l* (0 to 3) carries bits
``W[4l+3:4l]`` of word W, most significant bit first, so ``W[4l+3]`` is the
first bit of the word on lane *l*. The forwarded clock is centered in the data
eye at the transmitter. All lanes of a link share one word boundary.

.. list-table:: Link constants
   :header-rows: 1

   * - Name
     - Value
   * - SYNC
     - 0xB5C3
   * - IDLE
     - 0x3C3C
   * - CRC-16
     - polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR,
       computed over the 16-bit words MSB first

Receiver link frame
~~~~~~~~~~~~~~~~~~~

A receiver sends one frame per sample. Frames start with SYNC and are
separated by IDLE words. Because the forwarded clock may drift by up to
±200 ppm against the sample rate, the number of IDLE words between frames is
normally 3 and occasionally 2 or 4.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - SYNC
   * - 1
     - H0: [15] trigger flag, [14:12] zero, [11:8] status index, [7:0] dwell
       acknowledge (sequence number of the last dwell message applied)
   * - 2
     - H1: sample index [15:0], incremented by one every sample, wrapping
   * - 3 + 2c, 4 + 2c
     - channel *c* (0 to 7): I then Q, two's complement
   * - 19
     - status word *status index* of the receiver's health record
   * - 20
     - CRC-16 over words 1 to 19
   * - 21 and up
     - IDLE

Receiver *k* carries columns 4k to 4k+3 of both polarizations: channel *i*
(0 to 3) is H element 4k+i and channel 4+i is V element 4k+i. The trigger flag
is set in the frame of the first sample the receiver takes after it sees the
trigger edge.

Output link frames
~~~~~~~~~~~~~~~~~~

An output link sends exactly one 24-word period per sample period. Each period
holds one frame or only IDLE words. A frame is SYNC, header, 16 payload words,
CRC-16 over header and payload, then 5 IDLE words.

.. list-table::
   :header-rows: 1

   * - Word
     - Line-start frame
     - Gate frame
     - Line-end frame
   * - 0
     - SYNC
     - SYNC
     - SYNC
   * - 1
     - [15:12] 1, [11:1] 0, [0] polarization (0 H, 1 V)
     - [15:12] 2, [11:10] 0, [9:0] gate
     - [15:12] 3, [11:1] 0, [0] polarization
   * - 2, 3
     - PRT count [31:16], [15:0]
     - beam 0 I, Q
     - PRT count [31:16], [15:0]
   * - 4
     - dwell number
     - beam 1 I
     - [3:0] link mask that applied over the line, [15:4] 0
   * - 5
     - [4:0] weight set H, [9:5] weight set V, [13:10] reference, [15:14] 0
     - beam 1 Q
     - number of element samples replaced by zeros in the window, saturating
   * - 6
     - [6:0] window start, [10:7] link mask at line start, [15:11] 0
     - beam 2 I
     - status flags
   * - 7
     - status flags
     - ...
     - 0
   * - 8 to 17
     - 0
     - beam *b* I in word 2+2b, Q in word 3+2b
     - 0
   * - 18
     - CRC-16 over words 1 to 17
     - CRC-16 over words 1 to 17
     - CRC-16 over words 1 to 17
   * - 19 to 23
     - IDLE
     - IDLE
     - IDLE

A link mask bit set means that receiver link is masked (zero-weighted).

.. list-table:: Status flags
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - PRT count mismatch: the dwell descriptor's PRT count differed from the
       board's count, and the board took the descriptor's count
   * - 1
     - Dwell queue underrun: the dwell in force was repeated
   * - 2
     - A missing trigger was detected since the previous line
   * - 3
     - A trigger edge was ignored (closer than the hold-off) since the
       previous line
   * - 4
     - A link was found misaligned during this line
   * - 5
     - A weight set in use by this line was written during the line
   * - 6
     - A reference in use by this line was written during the line
   * - 15 to 7
     - 0

Return lane
~~~~~~~~~~~

Each receiver port drives one LVDS pair at 12.5 Mb/s NRZ from clk_proc (8
cycles per bit), as a continuous stream of 16-bit words, most significant bit
first. Between messages the lane sends RL_IDLE (0x5555). Each message starts
with RL_SYNC (0x7E81) and ends with a CRC-16 over all words after RL_SYNC.

.. list-table::
   :header-rows: 1

   * - Word
     - PRT message
     - Dwell message
   * - 0
     - RL_SYNC
     - RL_SYNC
   * - 1
     - [15:12] 1, [11:0] 0
     - [15:12] 2, [11:8] 0, [7:0] sequence number
   * - 2, 3
     - PRT count [31:16], [15:0]
     - dwell number, receiver message [31:16]
   * - 4
     - CRC-16
     - receiver message [15:0]
   * - 5, 6
     -
     - first PRT count [31:16], [15:0]
   * - 7
     -
     - CRC-16

A PRT message is sent after every accepted trigger and is not acknowledged.
Dwell messages carry their own 8-bit sequence numbers, and a receiver
acknowledges them cumulatively in H0 of its frames.

Timebase, trigger and alignment
-------------------------------

The board counts samples continuously: a 32-bit sample count advances every
20 cycles at the cycle where the cycle phase equals TIMEBASE_PHASE. The
trigger input passes a two-stage synchronizer and its rising edge is detected.
An edge that comes less than TRIG_HOLDOFF cycles after the last accepted
trigger is ignored and counted. If TRIG_MISSING is non-zero and no trigger is
accepted within that many cycles of the last one, a missing trigger is
flagged and counted. The cycle on which the edge is detected is the trigger
cycle *t0*. The first sample tick after *t0* has sample count *B*, sample 0 of
the line.

The alignment unit writes each element sample into a de-skew buffer of 64
samples per link at the board sample count ``index + offset_k``, where
``offset_k`` is fixed for link *k* when it locks. Entries carry a valid bit and
the sample count bits above the buffer address, so an entry that was not
written for the sample being read is read as missing and gives zeros. The
buffer is read continuously at sample count ``current - D_ALIGN`` with
D_ALIGN = 16 samples, and the read schedule never restarts at a trigger.

At every accepted trigger the latency from *t0* to the arrival of each link's
trigger-flagged frame is compared with the latency measured when the link
locked. A difference of more than 10 cycles (half a sample) marks the link
misaligned and it is dropped. Masks change only at line starts.

The element bus of each polarization carries the 16 elements of one sample on
cycles 0 to 15 of the sample period. The V bus runs 4 cycles after the H bus,
because both read the same de-skew memories.

Arithmetic
----------

All samples are two's complement. Rounding is round-half-up: ``round(v, s) =
floor((v + 2^(s-1)) / 2^s)``. ``sat(v, w)`` clamps v to the w-bit signed
range.

.. list-table::
   :header-rows: 1

   * - Stage
     - Operation
   * - Element sample
     - 16-bit I and Q
   * - Weight
     - 16-bit I and Q, scale 2^15
   * - Beamformer
     - exact complex sum over 16 elements of x·w, then
       ``sat(round(acc, 15), 16)`` for I and Q
   * - FFT input
     - 16-bit beam sample, sign-extended to 17 bits
   * - FFT and inverse FFT data
     - 17 bits
   * - Twiddle
     - ``c = clamp(floor(cos(θ)·32768 + 0.5), -32767, 32767)`` and the same
       for sin(θ), θ = 2πk/L
   * - Reference spectrum
     - 16-bit I and Q, scale 2^15
   * - Reference multiply
     - ``sat(round(X·H, 15), 17)``
   * - Output
     - ``sat(y, 16)`` of the inverse FFT output

FFT structure
~~~~~~~~~~~~~

Both transforms are 256-point radix-2² decimation-in-frequency single-delay
feedback pipelines, and they take natural-order input and give bit-reversed
output. The forward transform uses ``W = exp(-jθ)`` and the inverse
``W = exp(+jθ)``. The reference model computes exactly the following, and
the pipeline must give the same integers.

::

   for s in 0..3:                         # radix-2^2 stage, L = 256 >> 2s
     for each block of L points, n in 0..L/4-1:
       a_q = x[base + n + q*L/4], q = 0..3
       b0 = a0 + a2;  b2 = a0 - a2         # BF2I, exact
       b1 = a1 + a3;  b3 = a1 - a3
       b3 = -j*b3 (forward) or +j*b3 (inverse)
       c0 = b0 + b1;  c1 = b0 - b1         # BF2II, exact
       c2 = b2 + b3;  c3 = b2 - b3
       c_q = sat(round(c_q, 1), 17)        # one shift per stage
       if s < 3:
         c_q = sat(round(c_q * W_L^(n*m_q), 15), 17), m = (0, 2, 1, 3)
       x[base + n + q*L/4] = c_q

The complex product with the twiddle is computed exactly before rounding, so
the three-multiplier form in the RTL gives the same result as the direct form.

Compression chain
~~~~~~~~~~~~~~~~~

A block is 256 beam samples; block *j* of a line starts at sample
``B + ws + 129j``, where ws is the window start (0 to 91). The forward FFT
output passes a bit-reversal buffer, so the reference multiply and the inverse
FFT see natural bin order. The reference spectrum H[k] is stored in natural
bin order. The inverse FFT output, in bit-reversed order, is written to the
gate buffer, which keeps time indices 127 to 255 of each block as gates
``129j + (n - 127)``. Gates 0 to 1,023 are sent and gates 1,024 to 1,031 are
dropped. With the reference taken as ``h = IFFT(H)`` the output is
``y[g] = sum_k h[k] x[B + ws + g + 127 - k]`` up to rounding, with unit noise
gain when the energy of h is 1, because the forward and inverse transforms
each shift by 4 bits in total.

Schedule and fixed latency
--------------------------

Every step of a line is timed from its trigger cycle *t0* and never from data
arrival.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle after *t0*
   * - Lane reads block *j* of beam *b* from the transpose, 256 cycles
     - T_READ + 2,580·j + 256·b, T_READ = 7,400
   * - Line-start frame handed to the output link
     - T_GATE0 - 20
   * - Gate frame *g* handed to the output link
     - T_GATE0 + 20·g, T_GATE0 = 10,400
   * - Line-end frame handed to the output link
     - T_GATE0 + 20·1,024

The lane must complete block *j* of beam 7 in the gate buffer before
T_GATE0 + 2,580·j, so the lane latency from the first sample read to the last
gate written is at most 950 cycles.

Line context
------------

At each accepted trigger a line context is latched: PRT count, dwell number,
weight set H, weight set V, reference, window start, link mask and status
flags. It travels with the line. The beamformer switches weight set at the
line's first window sample, the lane switches reference at the line's first
block, and the output link takes the context at the line-start frame.

Register bus
------------

The register bus runs in the host clock domain (clk_host, 125 MHz from the
local oscillator). A master holds ``req`` with ``we``, a 24-bit word address
and 32-bit write data until ``ack``, which comes with read data and a 2-bit
status: 0 OK, 1 domain in reset, 2 decode error, 3 time-out. One request is
outstanding at a time.

.. list-table:: Address map (word addresses)
   :header-rows: 1

   * - Range
     - Domain
     - Contents
   * - 0x000000 to 0x0000FF
     - host
     - status block
   * - 0x010000 to 0x0100FF
     - proc
     - control and status registers
   * - 0x020000 to 0x020FFF
     - proc
     - weights H, address {beam[2:0], set[4:0], element[3:0]}, data
       {I[15:0], Q[15:0]}, write-only
   * - 0x030000 to 0x030FFF
     - proc
     - weights V, as weights H
   * - 0x040000 to 0x040FFF
     - proc
     - reference spectra H, address {reference[3:0], bin[7:0]}, data
       {I[15:0], Q[15:0]}, write-only
   * - 0x050000 to 0x050FFF
     - proc
     - reference spectra V
   * - 0x060000 to 0x06000F
     - proc
     - dwell queue
   * - 0x100000 + 0x10000·k
     - proc
     - receiver link *k*

Dwell descriptor
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - [15:0] dwell number, [19:16] reference, [26:20] window start,
       [31:27] 0
   * - 1
     - PRT count of the dwell's first PRT
   * - 2
     - [15:0] number of PRTs, [20:16] weight set H, [25:21] weight set V,
       [26] capture trigger, [31:27] 0
   * - 3
     - receiver message
