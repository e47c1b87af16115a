Beamforming and Pulse-Compression Image: Specification
=======================================================

The image runs on an LFE5U-85F, speed grade 7, CABGA554, on the beamforming
and pulse-compression board of a dual-polarization phased-array weather radar.
Four receivers send 32 element channels (16 columns for each of the H and V
polarizations) over LVDS links. The board forms 8 beams per polarization,
pulse-compresses each of the 16 beams against a selectable reference of up to
128 taps by overlap-save over a 1,024-gate window, and sends the compressed
lines on two output links (H and V) in lockstep. A Gigabit Ethernet host port
carries the register bus, dwell descriptors, weights, references, health
reports and capture readout, and a 128 MB SDR SDRAM holds captures.

The H and V chains are identical and are placed on the two halves of the die.
Element data of both polarizations meet only in the alignment unit at the
center. The events of a line are timed from the board's trigger and sample
count, not from the arrival of data.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Clock domains
   * - Receiver link port
     - ``dbf_rx_port``
     - 4
     - rx\ *k*, osc, proc
   * - Timebase, trigger, alignment, dwell scheduler, return lanes, register
       decode and bridge, built-in test pattern and internal trigger
     - ``dbf_ctrl``
     - 1
     - proc, host
   * - Beamforming array, beam-by-range transpose and lane feed
     - ``dbf_beam``
     - 2 (H, V)
     - proc
   * - Compression lane
     - ``dbf_lane``
     - 2 (H, V)
     - proc
   * - Output link
     - ``dbf_out_link``
     - 2 (H, V)
     - proc, out
   * - PLLs and reset synchronizers
     - ``dbf_clocks``
     - 1
     - all
   * - Ethernet host port
     - ``dbf_host``
     - 1
     - host, rgmii_rxc
   * - Capture unit and readout engine
     - ``dbf_capture``, ``dbf_readout``
     - 1
     - proc, sdram, host
   * - SDRAM controller
     - ``dbf_sdram``
     - 1
     - sdram, host

``dbf_core`` contains every unit, and ``dbf_top`` wraps ``dbf_core`` alone.

Rates
-----

The sample rate is 5 MS/s. The processing clock (clk_proc) runs at 100 MHz,
coherent with the 10 MHz reference, so one sample period is 20 cycles. The link word clock is 120 MHz, so a link carries 24 sixteen-bit word
slots per sample period. The minimum PRT is 250 us, which is 1,250 samples or
25,000 cycles.

.. list-table:: Loads and capacities
   :header-rows: 1

   * - Stream
     - Load
     - Capacity
     - Use
   * - Receiver link payload
     - 8 channels x 32 bits x 5 MS/s = 1.28 Gb/s (16 words per sample)
     - 4 lanes x 480 Mb/s = 1.92 Gb/s (24 word slots)
     - 67 %
   * - Receiver frame
     - 21 words
     - 24 word slots
     - 88 %
   * - Element bus, per polarization
     - 16 elements per sample
     - 20 cycles
     - 80 %
   * - Compression lane, during the window
     - 8 beams x 256 = 2,048 cycles per block
     - 129 samples x 20 = 2,580 cycles
     - 79 %
   * - Output link, during the window
     - 16 data words per sample, 1.28 Gb/s
     - 24 word slots, 1.92 Gb/s
     - 67 %
   * - Output line
     - 1,026 frames x 200 ns = 205.2 us
     - 250 us PRT
     - 82 %
   * - Both output links, PRT average
     - 16 beams x 1,024 gates x 32 bits / 250 us = 2.10 Gb/s
     - 3.84 Gb/s
     - 55 %
   * - Return lane
     - 6 words (PRT message and idle word) per PRT, plus 9 words per dwell
       message until acknowledged, and repeated PRT messages up to
       PRT_REPEAT_END
     - 250 us / 1.28 us = 195 word times
     - 3 % plus dwell messages and repeats
   * - Capture to SDRAM
     - 8 taps x 32 bits x 5 MS/s = 160 MB/s
     - about 350 MB/s usable of 500 MB/s peak
     - 46 %
   * - Upgrade element stream on Ethernet
     - 32 x 312.5 kS/s x 32 bits = 320 Mb/s plus headers
     - 1 Gb/s
     - about 35 %

A receiver's forwarded clock may drift by up to ±200 ppm against the sample
rate, which changes the word slots per sample by ±0.005. The receiver
therefore sends 3 IDLE words after most frames and 2 or 4 after about one
frame in 200. The output link clock is coherent with clk_proc and sends
24 words per sample period.

The capture memory holds 2^27 bytes or 4,194,304 records of 32 bytes, which
is 3,355 lines of 1,250 records, or 0.84 s at the minimum PRT.

Link words and frames
---------------------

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
   * - RL_SYNC
     - 0x7E81
   * - RL_IDLE
     - 0x5555

Receiver link frame
~~~~~~~~~~~~~~~~~~~

A receiver sends one frame per sample. Frames start with SYNC and are
separated by 2 to 4 IDLE words.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - SYNC
   * - 1
     - H0: [15] trigger flag, [14:12] dwell in use, [11:8] status index,
       [7:0] dwell acknowledge (sequence number of the last dwell message
       taken)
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

Receiver *k* carries columns 4k to 4k+3 of both polarizations. Channel *i*
(0 to 3) is H element 4k+i and channel 4+i is V element 4k+i. The trigger flag
is set in the frame of the first sample the receiver takes after it sees the
trigger edge. The dwell in use codes the sequence number *n* of the dwell
that the receiver runs since its last trigger as 1 + ((*n* - 1) mod 7), and
is 0 while it runs none. Any three consecutive sequence numbers, 254, 255 and
1 among them, get different codes, and none of them gets the code of no
dwell. It is the same in every frame of a PRT. The status index cycles through
the 16 words of the receiver's health record.

The receiver link port writes each frame whose CRC checks into its FIFO as
ten 36-bit entries, and a frame with a bad CRC leaves no entry.

.. list-table:: Receiver FIFO entry
   :header-rows: 1

   * - Tag [35:32]
     - Entry
     - Content [31:0]
   * - 1
     - header
     - [31:16] sample index, [15] trigger flag, [14:12] dwell in use,
       [11:8] status index, [7:0] dwell acknowledge
   * - 2
     - sample, eight per frame in channel order 0 to 7
     - [31:16] I, [15:0] Q
   * - 3
     - status word
     - [15:0] status word

Receiver lane training
~~~~~~~~~~~~~~~~~~~~~~

Each receiver link port centers every data lane in its own data eye with
the lane's DELAYF, so that static skew between the lanes, the transmitter's
clock-to-data skew, board skew and the insertion delay of the forwarded clock
through ECLKSYNCB need no setting by the host. Training runs in the rx
domain whenever that domain leaves reset, which is when the forwarded clock
returns after an absence, after the edge clock synchronization sequence at
power-up and after a resync written by the host. The word aligner is held in
reset while a link trains, so the link reports no word lock until training
ends.

The four DELAYF cells sweep together from tap 0 to tap 127, one tap every 24
sclk cycles, which is one sample period of the receiver, so the sweep takes
3,072 cycles. Every lane looks for two sequences that each frame period
carries whatever the payload: three
IDLE nibbles in a row, and two IDLE nibbles followed by the SYNC nibble of
that lane. The search runs at each of the four bit positions of the 4-bit
IDDRX2F word, so a match also gives the position of the word boundary in the
lane's bits, called the lane's phase below. The payload matches either
sequence at a given phase with a probability of 2 in 4,096 per cycle.

The sweep is judged in groups of four taps (96 cycles, four frame periods).
A group is good when one phase has at least 4 matches and at least four times
the matches of the other three phases together. Away from an edge a group
sees about 8 matches at one phase. Near a data transition the sampled bits
change from sample to sample, the sequences stop matching or match at two
phases, and the group is bad. Moving the sample point across a transition
also moves the phase by one bit.

The lanes count their matches side by side and take turns, one lane a
cycle, through one classification and eye-finding pipeline at the end of
each group.

Good groups of one phase form an eye. An eye ends at a bad group, at a change
of phase and at the ends of the tap range. Bad groups with the same phase on
both sides are taken as noise inside one eye, provided that at least two good
groups follow them, because a single good group next to a transition is
often a chance pass. The sample point of each eye is its middle when both
edges lie in the tap range. When only one edge is in range, the sample point
is placed half an eye from that edge, with the eye taken as one unit
interval (83 taps at 25 ps) less the width of the transition seen at that
edge. Of the eyes found, the lane uses the one whose sample point is nearest
to tap 64. The DELAYF cells then move to their taps at one tap per 4 cycles,
and the word aligner is released 32 cycles after the last move.

A lane whose eye lies one unit interval further in the tap range delivers
its bits one bit later than the other lanes. Because every lane picks the
sample point nearest to the middle of the range, the chosen delays differ by
less than one unit interval, and with a skew between any two lanes of less
than 0.9 unit interval the lanes end up in the same bit or in neighboring
bits. Their phases then take at most two neighboring values. The port slips
each lane by 0 to 3 bits so that every lane's words start at the same phase,
choosing the slips with the smallest spread, and the word aligner then finds
SYNC at one common offset as before. A slipped lane is read from older bits,
so a lane without slip keeps the latency that the port had before training
was added.

Training starts again when a sweep finds no eye on some lane, or when the
word aligner has not locked 8,192 cycles (68 us) after training ended. Once a
link has locked it keeps its taps until the rx domain is reset.

When the host sets CONTROL[1] of the link, the port uses the taps of
LANE_DELAY without slips, as before training existed, and follows every
change of LANE_DELAY. Clearing CONTROL[1] trains the link again.

.. list-table:: Training settings (parameters of ``dbf_rx_train``)
   :header-rows: 1

   * - Setting
     - Value
   * - Cycles per tap during the sweep
     - 24 (one sample period)
   * - Taps per group
     - 4
   * - Matches for a good group
     - 4, and four times the other phases together
   * - Unit interval for an eye with one edge in range
     - 83 taps (2,083 ps at an assumed 25 ps per tap)
   * - Settling time after the last DELAYF move
     - 32 cycles
   * - Time without word lock before training again
     - 8,192 cycles

.. list-table:: Training time at 120 MHz (simulation)
   :header-rows: 1

   * - Step
     - Time
   * - Forwarded clock detection and edge clock synchronization
     - 12.8 us
   * - Sweep of 128 taps
     - 25.6 us
   * - Eye choice, move to the chosen taps at 4 cycles a tap, settling
     - 0.6 to 4.2 us
   * - Word lock on the next frame
     - up to 0.2 us
   * - Forwarded clock start to word lock, 17 cases
     - 39.4 to 41.8 us
   * - Resync write to word lock
     - 30.4 us

The time from the return of a forwarded clock to word lock stays inside the
250 samples (50 us) that the rejoin check of the reference model allows for
lock.

Training depends on a few assumptions. The tap size enters only the
placement of an eye with one edge in range, so a tap 20 % off its assumed
25 ps moves such a sample point by about a tenth of a unit interval. A
receiver must send at least two IDLE words before every SYNC, as the
receiver link frame requires. A payload that repeats the IDLE pattern at
another bit position in most frames would look like a transition and can
hold a link in training.

.. list-table:: Training in the unit testbench (``make link-test``, 17 cases of skew, insertion delay and jitter)
   :header-rows: 1

   * - Item
     - Result
   * - Lane skews against the forwarded clock
     - -937 to +937 ps (±0.45 UI) on every lane, with clock insertion delays
       of -683 to 2,337 ps
   * - Jitter on every data and clock edge
     - 0, 150 and 300 ps peak to peak, uniform
   * - IDDRX2F sampling aperture in the model
     - 640 ps
   * - Eye width found
     - 52 to 76 taps
   * - Chosen tap against the middle of the modelled aperture
     - within 6.3 taps over 52 runs (the 17 cases and 40 runs with random
       settings, some in common), 8 taps allowed
   * - Frames after lock
     - every frame delivered, none wrong, no CRC error

Output link frames
~~~~~~~~~~~~~~~~~~

An output link sends one 24-word period per sample period. Each period
holds one frame or only IDLE words. A frame is SYNC, header, 16 payload words,
CRC-16 over header and payload, then 5 IDLE words. A line is one line-start
frame, 1,024 gate frames in gate order and one line-end frame, in consecutive
periods. The H and V links send the same frame type and gate in the same
period. The forwarded clock rises on the first and third bits of every word,
so it does not mark the word boundary, and the boundary can move against it
by two bits when an output domain leaves reset. The downstream receiver must
then align again on the IDLE words.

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

A link mask bit set means that receiver link is masked (zero-weighted). The
line-start frame gives the mask in force at the line start. The line-end frame
gives the OR of that mask and the links that had a missing sample in the
window, and its status flags include flags raised during the line.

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
   * - 7
     - A live link reported a dwell in use other than the line's during this
       line
   * - 8
     - A live link was dropped at this line's trigger because it had not
       acknowledged the dwell in force
   * - 9
     - This line's trigger fell outside the keep-out window, and with
       automatic placement the sample tick was moved (see Trigger keep-out)
   * - 15 to 10
     - 0

Return lane
~~~~~~~~~~~

Each receiver port drives one LVDS pair at 12.5 Mb/s NRZ from clk_proc (8
cycles per bit) as a continuous stream of 16-bit words, most significant bit
first. Between messages the lane sends RL_IDLE. Each message starts with
RL_SYNC and ends with a CRC-16 over all words after RL_SYNC.

.. list-table::
   :header-rows: 1

   * - Word
     - PRT message
     - Dwell message
   * - 0
     - RL_SYNC
     - RL_SYNC
   * - 1
     - [15:12] 1, [11:8] 0, [7:0] next dwell (sequence number of the dwell
       in force from the next trigger, 0 for none)
     - [15:12] 2, [11:9] 0, [8] in force (see Protocol models), [7:0]
       sequence number
   * - 2, 3
     - PRT count of the trigger just accepted [31:16], [15:0]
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

The PRT message tells every receiver which dwell to run from the next trigger.
The board makes that choice once per PRT, CHOICE_AT = 12,000 cycles after *t0*
(see Dwell scheduling), and sends the PRT message as soon as the lane is free
after it. The lane then sends the message of the dwell in force while the
receiver has not acknowledged it and the message of the next queued dwell
while that is not acknowledged. When both are acknowledged it repeats the PRT
message, and it starts no PRT message later than PRT_REPEAT_END = 18,000
cycles after *t0*, so every copy has ended before the earliest next trigger at
20,600 cycles. After that the lane sends RL_IDLE. PRT messages are not
acknowledged, because their count identifies them. Every message is followed
by one RL_IDLE word, so that the receiver's acknowledgement reaches the board
before the lane chooses its next message. A dwell message with its idle word
takes 9 words (1,152 cycles), so a PRT of 25,000 cycles carries about 20
copies, and the first PRT message ends at most 1,152 + 768 cycles after the
choice, which is 6,680 cycles before the earliest next trigger.

A receiver holds at most two dwell messages, normally that of the dwell it
runs and the one taken after it. It drops the older one when it takes a third,
and when it switches to the newer one. At each trigger it runs the dwell named
by the last PRT message that it received with a good CRC since its previous
trigger, if it holds that message. Otherwise it runs the dwell of the older
message it holds, which is its present dwell while it still holds it, or none
if it holds none, and the board drops it at the trigger-flagged header if that
differs from the dwell in force (see Link states). The board never sends a
message beyond the first queued dwell, so two are enough for a receiver that
follows the PRT messages.

Two rules stop a return lane that fails unnoticed from letting a receiver's
acknowledgement age until the sequence numbers wrap. A receiver that receives
no good PRT message before 4 triggers in a row, or a PRT message that names a
dwell other than none, its acknowledged one or the one before or after it,
treats this as a loss of its return lane (see Protocol models).

Timebase and trigger
--------------------

The board counts samples continuously. A 32-bit sample count advances on the
sample tick, which comes every 20 cycles. The cycle phase counts 0 to 19 from
the release of the proc reset, and the board places the tick against the
trigger as given under Trigger keep-out.

The PRT trigger input passes a two-stage synchronizer, and its rising edge is
detected on clk_proc. An edge is accepted unless it comes less than
TRIG_HOLDOFF cycles after the last accepted trigger, and the first edge after
a reset is always accepted. An ignored edge is counted (IGNORED_EDGES) and sets
flag 3 of the next line. The cycle on which an accepted edge is detected is
the trigger cycle *t0*. The first sample tick after *t0* has sample count *B*,
which is sample 0 of the line. Every accepted trigger advances the PRT count
and, while a dwell is in force, starts one line.

If TRIG_MISSING is not zero and no trigger is accepted within TRIG_MISSING
cycles of the last accepted one, a missing trigger is counted
(MISSING_TRIGGERS) and flag 2 of the next line is set. The check restarts
from the detection, so a run of missing triggers is counted once every
TRIG_MISSING cycles. No line is generated for a missing trigger.

TRIG_HOLDOFF values below 20,600 act as 20,600. A line occupies the output
link from T_GATE0 - 20 to T_GATE0 + 20 x 1,025 after its line start, so the
line-end frame of one line leaves before the line-start frame of the next
only if triggers are at least 20 x 1,026 = 20,520 cycles apart. The floor
leaves 80 cycles over that. The reset value of 24,000 cycles (240 us) passes
PRTs down to 4 % below the minimum PRT and ignores ringing up to that time.

Trigger keep-out
~~~~~~~~~~~~~~~~

The trigger is asynchronous to clk_proc and to the receivers' sampling clocks,
but in the radar its phase against the 10 MHz reference is constant. Two
keep-out rules make the choice of sample 0 the same on all receivers and on
the board.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
   * - Trigger edge at the board pin against the receivers' sampling instants
     - at least 20 ns before or after, on either side of the span of all
       receivers' sampling instants (receiver skew up to 2 ns)
   * - Board sample tick against the trigger cycle *t0*
     - the first tick after *t0* comes 3 to 17 cycles after it

The first rule stops two receivers from flagging different samples (DR-01).
The second allows the one cycle of synchronizer uncertainty in *t0*, and a
drift of the trigger by up to 7 cycles, without moving *B*. The board keeps
the second rule itself. At the first accepted trigger after a reset of proc
it places the tick 10 cycles after *t0*, in the middle of the window. At
every later accepted trigger it checks the distance from *t0* to the next
tick, and if that is outside 3 to 17 it moves the tick to 10 cycles after
*t0* (a re-phase). The sample period that contains the move is shorter or
longer than 20 cycles, and can be as short as 10. A short period cuts the
element bus sample in it, so the last samples of a line whose window is still
open can be wrong rather than zero. That line's end frame shows every link in
its mask, because every link leaves Live at the re-phase. A re-phase sets flag 9 of the line, is counted in
TIMEBASE_PHASE, and returns every link in Measure or a later state to Locked,
because the offsets it measured may be one sample wrong. The links measure
again at the next trigger and are live from the third trigger after the
re-phase. In the radar the trigger phase against the 10 MHz reference is
constant, so a re-phase means that the trigger source has moved.

The board's tick need not line up with the receivers' sampling instants. The
link offsets map each receiver's flagged sample onto *B*, so only the tick's
place against the trigger matters, and the first rule keeps every receiver's
choice of sample constant. The phase is set from the trigger rather than from
frame arrivals, because the link latencies are unknown until they are
measured against *B*.

This holds while the trigger keeps one position against the 200 ns sample
period, which is so when every PRT is a multiple of 200 ns. A PRT that is an
odd multiple of 100 ns puts alternate triggers at two positions 100 ns apart.
They split the sample period into two intervals, and the first tick after each
trigger is the same tick only if the tick lies in the same interval as the
receivers' sampling instants. The board cannot tell which interval that is, so
the host then fixes the phase by writing TICK_CONTROL with bit 5 set. The
written phase must put both trigger positions 3 to 7 and 13 to 17 cycles
before a tick, with the tick in the receivers' interval. The cycle after the
write has no tick, and the next tick falls on the first cycle of the written
phase after it. Every link from Measure on returns to Locked, and the board no
longer places the tick itself. A trigger outside 3 to 17 cycles then sets flag
9 and is counted without moving the tick.

A fixed write is accepted while links are live. The sample period that contains
the move can be cut, and the sample count can slip by one sample against the
receivers, so every line in flight at the write (line start up to its line-end
frame) ends with flag 9 and every link in its line-end mask. The links measure
again at the next trigger, so the two lines that follow are masked and the
links are live from the third trigger after the write (dr16_tick_write).

A write with bit 5 clear returns to automatic placement, and the next accepted
trigger places the tick as after a reset. That placement moves the tick within
the sample of *B*, so live links stay live and no flag is set. The timebase
reports the move in cycles with the trigger, and every link from Prove on
shifts L_k by the same amount, so the check at that trigger is made against the
new tick. The flagged header of that trigger is then taken as L_k. A link whose
header misses the shifted window leaves Live as misaligned. A proc reset also
returns to automatic placement.

A trigger pulse must be at least 30 ns wide. Ringing within TRIG_HOLDOFF of an
accepted trigger is ignored as described above.

Cross-link alignment
--------------------

The alignment unit pops the four receiver FIFOs and writes each element sample
into a de-skew buffer of 64 samples per link (one EBR per link) at the board
sample count ``index + offset_k``, where ``offset_k`` is set for link *k*
when its latency is measured. Entries carry a valid bit and the sample count
bits above the buffer address, so an entry that was not written for the
sample being read is read as missing. The eight samples of a frame are
written together once its status entry has arrived, so a frame cut short by a
stopped forwarded clock writes none. A sample is written only if its board
sample count is 1 to 62 samples ahead of the sample being read. The buffer is
read continuously at sample count ``current - D_ALIGN`` with D_ALIGN = 16
samples, and the read schedule never restarts at a trigger. PRTs of 1,250 or
1,251 samples and one cycle of trigger jitter therefore need no special case
(DR-03).

Pattern injection (see Health report and built-in test) replaces the de-skew
writes of each selected link with the board's pattern, written for every
sample tick at the sample count just counted, 16 samples ahead of the read. A
link under test is in service for the line mask from the next line start
whatever its link state, and a line masks only the links that are neither live
nor under test. The link state machine keeps running on its receiver, so
LINK_STATUS and LINK_LATENCY still describe the receiver. The dwell unit
leaves links under test out of its acknowledgement rules, because their data
do not come from a receiver.

Link states
~~~~~~~~~~~

The latency L_k of link *k* is the number of cycles from the sample tick of
*B* to the arrival of the link's trigger-flagged header at the alignment unit.
Because it counts from the tick and not from *t0*, the synchronizer's
uncertainty does not enter it.

.. list-table::
   :header-rows: 1

   * - State
     - Left when
   * - Down
     - the port reports word lock and FIFO ready (to Locked)
   * - Locked
     - a trigger is accepted (to Measure)
   * - Measure
     - a trigger-flagged header arrives within 280 cycles of the tick of *B*.
       L_k and ``offset_k`` are set so that the flagged sample lands on *B*
       (to Prove). With no flagged header by then, back to Locked.
   * - Prove
     - REJOIN_FRAMES frames with consecutive sample indices have arrived and
       the flagged header of the next trigger is within ±10 cycles of L_k (to
       Candidate). A flagged header outside the window but within 280 cycles
       measures L_k again, a missing one returns to Locked, and a gap in the
       sample indices restarts the frame count.
   * - Candidate
     - at the next accepted trigger, if the link has acknowledged the dwell
       messages of the dwell in force and of the queued dwell (to Live)
   * - Live
     - the latency check or the dwell check fails, no header arrives for 50
       cycles (to Locked), or the link is dropped at a trigger because it
       has not acknowledged the dwell in force (to Locked at its flagged
       header of that trigger)

Every state goes to Down when word lock or FIFO ready is lost, and every state
from Measure on returns to Locked at a re-phase of the sample tick. A line
uses only the links that were live at its line start, and the other links are
masked and give zeros. A link dropped at a trigger is masked from that line
start but writes its frames up to its flagged header, so the line before
takes every sample of the link up to *B* - 1, and the link gives zeros from
sample *B* on.

A live link is checked at every accepted trigger. Its trigger-flagged header
must arrive within ±10 cycles (half a sample) of L_k. A link that fails is
misaligned by a whole sample (DR-01). The same header must carry the dwell in
use of the dwell in force after this trigger, or 0 when no dwell is in force.
The code of three bits is enough, because a live link runs the dwell in force,
the one before it, the first queued dwell or none, and these four get
different codes. A link that fails either check leaves Live at once, and its
samples give zeros from the first frame not written on. That is the flagged
frame when the flagged header fails (sample *B*, or *B* - 1 for a flag one
sample early), and *B* + 1 for a flag one sample late, because the unflagged
frame at L_k is written as sample *B* and the check fails only at L_k + 10.
Flag 4 (latency) or flag 7 (dwell) of the line is set and LINK_STATUS records
it. Its mask bit is set from the next line start, and masks change only at
line starts, so the line-end frame shows the link in its mask.

A link that has word lock and has acknowledged its dwell messages measures L_k
at the first trigger, proves it at the second and is live from the third, so
it rejoins within three PRTs of lock. The requirement allows ten PRTs. The
other links are not stalled.

Element bus
~~~~~~~~~~~

The element bus of each polarization carries the 16 elements of one sample on
cycles 0 to 15 of the sample period, element *e* on cycle *e*. The V bus runs
4 cycles after the H bus, because both read the same de-skew memories (link
*k*'s H channels on read cycles 4k to 4k+3 and its V channels on 4k+4 to
4k+7). With each element the bus carries ``eb_addr``, the board sample count
of the sample modulo 512, and ``eb_wset``, the weight set of the line whose
window contains the sample. The weight set changes at sample ``B + ws`` of the
new line. When a PRT below the minimum makes the windows of two lines overlap,
the samples from the newer line's ``B + ws`` on take that line's weight set,
link mask and missing count.

A missing entry or a masked link gives zeros on the bus. The line-end frame
counts, up to 65,535, the element samples of the line's window that a link
unmasked at the line start did not supply. H and V are counted together, so
each missing link sample adds 8. Once a link has left Live, its reads stop
at its first missing entry, so an old entry whose tag wraps is never used.

Beamforming
-----------

Each polarization has 8 beam engines. Engine *b* multiplies the 16 elements of
a sample by the weights of beam *b* in the set named by ``eb_wset``,
accumulates the products exactly (at least 37 bits), rounds and saturates I
and Q as given under Arithmetic, and writes the beam sample into its own
transpose buffer at ``eb_addr``. Each complex product uses three MULT18X18D
(the three-multiplier form), which gives the same integers as the direct form.

Each engine holds 32 sets of 16 complex weights in one EBR in 512 x 36 mode,
at address ``{set[4:0], element[3:0]}``. The host writes a weight through the
second EBR port while the array runs. A read of the address being written in
the same cycle gets the new weight, because the engine substitutes the
written word for the EBR output in that case.

Transpose and compression
-------------------------

Overlap-save parameters
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - FFT length N
     - 256
     -
   * - Reference length M
     - up to 128 taps
     -
   * - Valid gates per block
     - 129
     - N - M + 1
   * - Blocks per line
     - 8
     - 8 x 129 = 1,032 gates, of which gates 0 to 1,023 are sent
   * - Input samples per line
     - 1,159
     - 7 x 129 + 256
   * - Window start ws
     - 0 to 91 samples
     - 1,250 - 1,159 = 91 at the minimum PRT
   * - Block *j* of a line
     - samples ``B + ws + 129j`` to ``B + ws + 129j + 255``
     -

Beam-by-range transpose
~~~~~~~~~~~~~~~~~~~~~~~

Each beam has a 512-sample circular buffer (one PDPW16KD with the output
register on), written by its engine at ``eb_addr`` and read by the lane
through a pipelined 8-to-1 multiplexer. At each line start the lane feed takes
``line_base = (B + ws) mod 512`` from the line context and reads sample *i* (0
to 255) of block *j* of beam *b* at address ``(line_base + 129j + i) mod
512``. The lane feed presents the sample L_TR cycles after the read schedule
names it. L_TR is given under Fixed trigger-to-first-gate latency.

The lane reads on the schedule of a window that starts at sample 91 whatever
the window start, and the buffer absorbs the difference. The largest distance
between the newest sample written and the oldest sample still to be read
comes at the end of each block's read with ws = 0 and is about 455 samples of
the 512, so line *n*'s last block is still readable while line *n* + 1 is being
written at the minimum PRT. Up to two lines are in flight in the transpose and
the lane.

Arithmetic
~~~~~~~~~~

All samples are two's complement. Rounding is round-half-up,
``round(v, s) = floor((v + 2^(s-1)) / 2^s)``, and ``sat(v, w)`` clamps v to
the w-bit signed range.

.. list-table::
   :header-rows: 1

   * - Stage
     - Width and operation
   * - Element sample
     - 16-bit I and Q
   * - Weight
     - 16-bit I and Q, scale 2^15
   * - Beamformer
     - exact complex sum over 16 elements of x·w, then
       ``sat(round(acc, 15), 16)`` for I and Q
   * - FFT input
     - 16-bit beam sample, sign-extended
   * - Forward FFT data
     - 18 bits (D = 18 in the pseudo-code)
   * - Inverse FFT data
     - 17 bits (D = 17 in the pseudo-code)
   * - Twiddle
     - ``c = clamp(floor(cos(θ)·32768 + 0.5), -32767, 32767)`` and the same
       for sin(θ), θ = 2πk/L
   * - Reference spectrum
     - 16-bit I and Q, scale 2^15
   * - Reference multiply
     - ``sat(round(X·H, 15), 17)``, X the 18-bit forward FFT output
   * - Output
     - ``sat(y, 16)`` of the inverse FFT output

The forward transform carries two bits above the 16-bit input and the inverse
transform one. The widths are set by full-scale chirps. The pseudo-code is
linear up to its roundings, so the largest component that any phase of a sum
of chirps can give at a clamp point is the sum of the magnitudes that each
chirp gives alone. The table lists that bound for 128-tap chirps of amplitude
32,767 (the chirp of the accuracy test) at every start position in the block.
The roundings move a value by far less than the 1,024 LSB that the model test
keeps as margin.

.. list-table::
   :header-rows: 1

   * - Clamp point
     - One chirp
     - Chirps 200 samples apart
     - Up to three chirps at least 128 samples apart
     - Limit
   * - Forward, stage 0 BF2II and twiddle
     - 32,767
     - 49,151
     - 65,534
     - 131,071
   * - Forward, stage 1 BF2II and twiddle
     - 35,207
     - 56,269
     - 87,884
     - 131,071
   * - Forward, stage 2 BF2II and twiddle
     - 46,155
     - 73,516
     - 98,531
     - 131,071
   * - Forward, stage 3 BF2II (FFT output)
     - 34,807
     - 66,287
     - 70,890
     - 131,071
   * - Reference multiply, matched Hamming reference
     - 5,512
     - 10,471
     - 11,179
     - 65,535
   * - Inverse, every stage
     - 31,128
     - 31,128
     - 31,739
     - 65,535
   * - Output
     - 31,128
     - 31,128
     - 31,129
     - 32,767

A 17-bit forward transform would overflow at stages 2 and 3 for chirps 200
samples apart. Complex Gaussian noise with a standard deviation of 8,192
reaches at most 40,914 in the forward transform over 64 seeds.

FFT structure
~~~~~~~~~~~~~

Both transforms are 256-point radix-2² decimation-in-frequency single-delay
feedback pipelines at one sample per cycle. They take natural-order input and
give bit-reversed output. The forward transform uses ``W = exp(-jθ)`` and
D = 18, the inverse ``W = exp(+jθ)`` and D = 17. The reference model
computes exactly the following, and the pipeline must give the same integers.

::

   for s in 0..3:                         # radix-2^2 stage, L = 256 >> 2s
     for each block of L points, n in 0..L/4-1:
       a_q = x[base + n + q*L/4], q = 0..3
       b0 = a0 + a2;  b2 = a0 - a2         # BF2I, exact
       b1 = a1 + a3;  b3 = a1 - a3
       b3 = -j*b3 (forward) or +j*b3 (inverse)
       c0 = b0 + b1;  c1 = b0 - b1         # BF2II, exact
       c2 = b2 + b3;  c3 = b2 - b3
       c_q = sat(round(c_q, 1), D)         # one shift per stage
       if s < 3:
         c_q = sat(round(c_q * W_L^(n*m_q), 15), D), m = (0, 2, 1, 3)
       x[base + n + q*L/4] = c_q

The complex product with the twiddle is computed exactly before rounding, so
any multiplier arrangement gives the same result as the direct form. For a
16-bit input the stage 0 BF2II results lie between -65,536 and 65,534, so the
forward pipeline holds them in 17 bits and forms the stage 0 twiddle product
with three multipliers, as the inverse transform does at every stage. The
stage 1 and 2 twiddles of the forward transform and the reference multiply
take an 18-bit operand, for which the sum of the three-multiplier form no
longer fits an 18-bit multiplier input, and use four multipliers.

Compression chain
~~~~~~~~~~~~~~~~~

The forward FFT output passes a bit-reversal buffer, so the reference multiply
and the inverse FFT see natural bin order. The reference spectrum H[k] is
stored in natural bin order, 16 references of 256 bins per lane. The inverse
FFT output, in bit-reversed order, is written to the gate buffer, which keeps
time indices 127 to 255 of each block as gates ``129j + (n - 127)``. Gates 0
to 1,023 are sent and gates 1,024 to 1,031 are dropped. With the reference
taken as ``h = IFFT(H)`` the output is
``y[g] = sum_k h[k] x[B + ws + g + 127 - k]`` up to rounding, with unit noise
gain when the energy of h is 1, because the forward and inverse transforms
each shift by 4 bits in total.

The gate buffer is a ring of 2,048 entries. Time index *n* (127 to 255) of
beam *b* in block *j* is written to entry
``(64·line + 1,032·j + 129·b + n - 127) mod 2,048``, where line counts line
starts modulo 32. The offset of 64 entries per line keeps block 0 of a line
off the last gates of the previous line down to a line spacing of about
20,100 cycles, below the hold-off floor of 20,600. A lane may use 24
multipliers and uses 24 (11 in the forward transform, 9 in the inverse
transform and 4 in the reference multiply).

The host writes the reference memory through the second EBR port while the
lane runs. A read of the bin being written in the same cycle gets the new
word, because the lane substitutes the written word for the EBR output in
that case.

Accuracy
~~~~~~~~

The reference model measures the signal-to-quantization-noise ratio of the
compressed output against a double-precision direct convolution with the
double-precision reference ``h = IFFT(H)``.

.. list-table::
   :header-rows: 1

   * - Input
     - SQNR, lowest of 8 seeds
     - Median
     - Limit asserted by the model test
   * - 128-tap LFM chirps at full scale (32,767), compressed peak 0.95 of
       the input amplitude
     - 66.45 dB
     - 66.54 dB
     - 63.0 dB, and at most 3 dB below the chirps at 29,000
   * - The same chirps at 29,000
     - 65.23 dB
     - 65.58 dB
     - 62.0 dB
   * - Complex Gaussian noise, sigma 8,192 (1/4 of full scale)
     - 58.32 dB
     - 58.65 dB
     - 55.0 dB

The reference is a Hamming-weighted matched filter of a chirp that sweeps 0.8
of the sample rate, and the figures against the unquantized design reference
are lower by at most 0.14 dB. No stage saturates for these inputs, so the
figures are set by rounding, and the full-scale chirps gain 1.2 dB over those
at 29,000. The chirps at 29,000 and the noise give the same output integers
as with a 17-bit forward transform, because neither reaches its range. The
figures are those of ``python3 -m pytest model`` (test ``test_sqnr``), and
each limit is about 3 dB below the figure measured when it was set. The model
test ``test_headroom`` counts every clamp in both transforms, the reference
multiply and the output over chirp pairs 200 samples apart at every start
position with 16 phase pairs and over 32 seeds of the accuracy input, and
requires none. It also checks the bound of the table under Arithmetic with
its margin.

Line schedule and fixed latency
-------------------------------

The control unit asserts the line start (``line_start``) with the line
context and ``line_base`` on the cycle after the trigger cycle, and two
register stages in ``dbf_core`` bring it to the beamformers and lanes on
cycle *t0* + 3. Every step of the line counts from that cycle. The element
buses pass one register stage in ``dbf_core`` and the weight, reference and
link-control writes two, so the placer can break the routes between floorplan
regions.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle after line_start
   * - Lane feed reads block *j* of beam *b* from the transpose, 256 cycles
     - T_READ + 2,580·j + 256·b, T_READ = 7,400
   * - Line-start frame body handed to the output link
     - T_GATE0 - 20
   * - Gate frame *g* handed to the output link
     - T_GATE0 + 20·g, T_GATE0 = 10,400
   * - Line-end values handed to the lanes (``line_end_valid``)
     - 30,000, before gate 1,000 at T_GATE0 + 20·1,000 = 30,400
   * - Line-end frame body handed to the output link
     - T_GATE0 + 20·1,024

T_READ follows from the latest window. With ws = 91, block 0 ends at sample
``B + 346``, which reaches the element bus D_ALIGN = 16 samples after it is
written, about ``20 x (347 + 16) = 7,260`` cycles after *t0* with *B* up to 20
cycles after *t0*. T_READ = 7,400 leaves about 120 cycles for the de-skew
read, the beam engine and the transpose write, and the same holds for each
later block because both the reads and the samples advance by 2,580 cycles
per block.

The lane must have block *j* of beam 7 in the gate buffer before
T_GATE0 + 2,580·j, when gate 129j leaves. That block's last sample is read at
T_READ + 2,580·j + 2,047, which leaves 953 cycles. The lane latency, from the
read of a sample from the transpose (including L_TR) to the gate-buffer write
of the same stream position, must be at most 950 cycles.

Line context
~~~~~~~~~~~~

At each accepted trigger a line context is latched: PRT count, dwell number,
weight set H, weight set V, reference, window start, link mask and status
flags. It travels with the line, because at the minimum PRT the last block of
line *n* is compressed and sent after trigger *n* + 1 (DR-07). The beamformer
switches weight set at the line's first window sample ``B + ws``, the lane
switches reference at the line's first block (the reference travels with the
lane-feed samples), and the output link takes the context with the
line-start frame body.

Fixed trigger-to-first-gate latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first gate frame of each line leaves both links the same number of
cycles after the trigger, whatever the window start, link state, dwell or
reference length, and gate 0 of all 16 beams is formed from the same element
sample. The count, in clk_proc cycles from the first clk_proc edge that
samples the trigger high to the first bit of the gate-0 frame's SYNC word at
the output pins, is

::

   L_FIRST_GATE = L_SYNC + 3 + T_GATE0 + L_OUT

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles
     - Source
   * - L_SYNC, first clk_proc edge that samples the trigger high to *t0*
     - 2
     - two-stage synchronizer, edge detector registered into trig_accept
   * - line_start at the lanes after *t0*
     - 3
     - 1 in ``dbf_ctrl``, 2 register stages in ``dbf_core``
   * - T_GATE0
     - 10,400
     - schedule
   * - L_OUT, start of the cycle that hands over the first word of the frame
       body to the first bit of SYNC at the pins
     - 231.0 to 238.4 ns (23.1 to 23.8 cycles)
     - the hand-over cycle, then 221.0 to 228.4 ns from the clk_proc edge
       that takes the word in ``tb_out_link`` at four phases of the output
       clocks against clk_proc, varying with the cycle of the hand-over among
       the 5 of the 50 ns pattern
   * - L_TR, transpose read latency (inside T_GATE0)
     - 4
     - read request registered at T_READ, data on the lane feed 4 cycles
       later
   * - Lane latency (inside T_GATE0)
     - 863, 867 with L_TR
     - feed register 1, forward FFT 299, bit reversal and reference
       multiply 263, inverse FFT 299, gate writer 1
   * - L_FIRST_GATE, trigger edge to the first bit of the gate-0 SYNC word
     - 10,428.1 to 10,428.8 cycles from the first sampling edge, and
       104,295,967 ps from the trigger edge on every line of case short
     - sum of the terms, first top-level run with the registered routes
       (``make tb-short``)

The output link sends 120 MHz words, and the 100 MHz and 120 MHz clocks line
up every 50 ns (5 cycles). A frame body handed over on a given clk_proc cycle
therefore reaches the word grid with a delay that depends on the cycle's
position among those 5, and L_OUT is constant only for triggers of one such
phase. In the radar the trigger phase is constant, and so is the latency. The
testbench measures the time from the trigger edge to the first bit of the
gate-0 SYNC word for each line on both links. It must be equal within 2 ps
for all lines of one phase and on both links, and within one output word
(8.33 ns) across phases. The measured figure also contains the time from the
trigger edge to the first clk_proc edge that samples it, which is constant for
a trigger of constant phase.

Dwell scheduling
----------------

A dwell is a run of PRTs with one set of beam and receiver parameters. The
host appends dwell descriptors to a queue of depth 4 by writing the four
staging words and then the commit register. The descriptor's dwell number,
weight sets, reference and window start go into the line context of each of
its lines, and its receiver message is sent to the receivers ahead of the
dwell.

.. list-table:: Dwell descriptor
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

A window start above 91 acts as 91, and a number of PRTs of 0 acts as 1.
Descriptors get sequence numbers 1 to 255 in commit order, wrapping from 255
to 1. Sequence number 0 is never sent, so a receiver that reports 0 holds no
dwell message.

The PRT count is 0 at the first accepted trigger after a reset of proc and
advances at every accepted trigger, whether or not a line is produced. A line
is produced at an accepted trigger only while CONTROL[0] (lines enable) is set
and a dwell is in force.

The board and every receiver must change dwell at the same trigger, so the
board chooses the dwell of each trigger one PRT ahead and names it in the PRT
message (see Return lane). At each accepted trigger the dwell named at the
previous trigger becomes or stays in force, and then, CHOICE_AT = 12,000 cycles
after *t0*, the board chooses the dwell of the next trigger by these rules. The
choice comes this late because the message of a dwell queued behind a
one-PRT dwell is sent only once that dwell is in force, and it then has about
ten message times to be acknowledged. It comes this early so that the PRT
message and its copies reach the receivers before the earliest next trigger
at 20,600 cycles.

* A dwell lasts its number of PRTs. The next trigger is a boundary if the
  dwell in force has reached its last PRT, or if no dwell is in force.
* At a boundary the first queued descriptor is named if lines are enabled and
  every live receiver has acknowledged its dwell message by the choice.
  Otherwise the dwell in force is named again, also when the queue is empty.
  It then repeats at the boundary with flag 1 (underrun), and at that trigger
  a descriptor that was queued at the choice is named whatever the
  acknowledgements. The grace is one PRT, which is far longer than a message
  takes on the return lane, and a receiver that has still not acknowledged is
  dropped when the descriptor comes into force.
* Away from a boundary, and with no descriptor queued, the dwell in force is
  named again. A descriptor committed after the choice waits for the next
  one, so it must be acknowledged 120 us into the last PRT of the dwell
  before it to come into force without an underrun.
* When a descriptor comes into force, its first-PRT count is compared with
  the board's PRT count for this trigger. On a mismatch the board takes the
  descriptor's count and sets flag 0, so the host can re-anchor the count
  after a missing trigger or a reset of proc (DR-10).
* At every trigger, a live receiver that has acknowledged neither the message
  of the dwell in force (after this trigger) nor that of the next queued
  dwell is dropped with flag 8, and LINK_STATUS records it. It rejoins by the
  normal path once it acknowledges.
* A receiver becomes live only if it has acknowledged the message of the
  dwell in force or of the next queued dwell, and that of the next queued
  dwell, as the queue stands after the trigger.

A named descriptor comes into force at the next trigger even if lines have
been disabled in between, because the receivers have been told to switch. A
dwell counts only the PRTs that produce a line.

A receiver whose return pair fails while its forward lanes stay good cannot
stop the dwell sequence. A receiver that notices the loss clears its
acknowledgement (see Protocol models) and is dropped at the next trigger. One
that does not notice keeps its acknowledgement, so the board repeats the dwell
in force once at the next boundary, names the next dwell at the repeat, and
drops the receiver when that dwell comes into force, because its
acknowledgement then covers neither the dwell in force nor the queued one.
Either way the receiver stays masked until its return lane works again.

A receiver takes dwell messages in sequence order and reports the sequence
number of the last one taken in H0 of each frame, so its acknowledgement is
cumulative. Dwell messages have their own sequence space, separate from the
PRT messages, so a lost dwell message cannot be hidden by a later PRT message
(DR-05). The receiver's rules and the use of word 1 bit 8 are given under
Protocol models.

The dwell unit takes each receiver's acknowledgement from the alignment unit,
which decodes H0 of every header it pops and forgets the acknowledgement while
the link has no word lock or FIFO ready.

Host port
---------

The host reaches the register bus through UDP datagrams on the Gigabit
Ethernet port. Each command datagram carries a 32-bit sequence number and a
list of register operations, and the board executes each sequence number
exactly once and in order.

.. list-table:: Command datagram (UDP payload, 32-bit words, big-endian)
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - sequence number
   * - 1
     - [7:0] number of operations *n* (0 to 64), [8] session open, [15:9] 0,
       [31:16] session identifier
   * - 2 + 2i
     - operation *i*: [31] write, [23:0] word address
   * - 3 + 2i
     - write data (ignored for a read)

.. list-table:: Response datagram
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - sequence number of the command
   * - 1
     - [7:0] number of operations *n*, [9:8] result (0 executed, 1 no
       session), [15:10] 0, [31:16] session identifier of the command
   * - 2 + 2i
     - operation *i*: [1:0] register bus status
   * - 3 + 2i
     - read data (0 for a write)

The operations of one command are executed in order, each as one register bus
access. The rules for sessions, sequence numbers, retransmission and the
stored response are given under Protocol models, Host command channel.

Either end can restart without the other. The board holds one session, with
its identifier, the next expected sequence number and the stored response. A
command with the open bit set and an identifier other than that of the
session in force opens a new session whatever its sequence number. It must
carry no operations. The board takes its identifier, expects the number after
the command's and stores its response. An open with the identifier in force
is an ordinary command of that session, so a repeated open gets the stored
response again. A command without the open bit whose identifier differs from
the session in force, or any command but an open while the board holds no
session, is answered with result 1 and not executed. Within a session a
number other than the expected one and the one below it is dropped without a
response. For one datagram lifetime (HOST_LIFETIME = 2 s) after a reset of the
host port the board answers no command, so that an open sent before the reset
cannot reopen the lost session.

A restarted host waits for HOST_LIFETIME, so that no datagram of its earlier
session is still in flight, and then opens a session with an identifier
drawn at random. If the open goes unanswered through its retries, the host
opens again with a new identifier, because the one it drew can equal the
session in force. A host that receives result 1 opens a new session and
sends the command again in it. If it sent an open of the refused session less
than HOST_LIFETIME before, it first waits until that time has passed. A
command answered with result 1 may still have been executed, before the reset
or in its own session, so the host reads DWELL_STATUS before it repeats a
descriptor commit.

Structure
~~~~~~~~~

The host port (``dbf_host``) runs in clk_host. The Ethernet layer
(``dbf_eth``) hands each UDP datagram for UDP_PORT to the command channel and
sends the datagrams that the transmit arbiter passes to it. The remaining
parts are in ``dbf_host_core``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Reset
   * - ``dbf_host_command``
     - command channel: checks each datagram, holds the session and executes
       the operations through the register master, stores the response in
       one EBR
     - host PLL
   * - ``dbf_host_master``
     - register master for the command channel and the health unit, decodes
       the host block (0x000000 to 0x00FFFF), the SDRAM domain (0x090000 to
       0x09FFFF, sbus) and every other address (pbus)
     - host PLL
   * - ``dbf_host_status``
     - host status block, configuration of the Ethernet layer, SOFT_RESET
     - host PLL, S registers host service
   * - ``dbf_host_health``
     - health reports, HEALTH_SNAPSHOT, one EBR
     - host service
   * - ``dbf_host_mdio``
     - PHY reset timer and clause 22 management master
     - timer host PLL, master host service
   * - ``dbf_host_tx``
     - transmit arbiter
     - host PLL

The command channel takes a datagram word by word. It decides from words 0
and 1 and the datagram length whether the datagram is malformed, opens a
session, is refused, executed, repeated or dropped, and only then takes the
operations, so no datagram is buffered in the host port. Each operation is
one register bus access. The responses of the operations go into the EBR as
they complete, words 0 and 1 last, and the EBR then holds the stored response
until the next command is executed. A response with result 1 is built in a
separate part of the same EBR and leaves the stored response untouched. The
channel takes the next datagram only after its response has been sent, so the
Ethernet layer's frame buffer absorbs the commands that arrive meanwhile.

The register master serves one access at a time. The command channel has
priority and holds the master from the first to the last operation of a
command, so health reads fall between commands. The host status block answers
three cycles after the request. Because the master sets the address a cycle
before the request, the block decodes it into a one-hot select ahead of the
request, then gathers the register within its group of 16 and then the group,
so that no stage has more than a few levels of logic. The testbench checks
that the address and write data hold from a cycle before the request until the
answer. The pbus and sbus bridges answer status 3 after 1,024 cycles
themselves, and the master ends an access after 1,056 cycles with status 3
only if a bridge never answers. A bridge registers its address decode
from the address of the cycle before the request, which the master sets a
cycle ahead and holds until the answer on both buses (the host core's unit
bench checks it), and it registers its time-out compare, so its answer is
steered only by registers and takes no cycle more.

Ethernet layer
~~~~~~~~~~~~~~

The Ethernet layer (``dbf_eth``) is a Gigabit MAC on RGMII with its own
IPv4, ARP, ICMP echo and UDP handling. It passes the UDP datagrams sent to
the command port to the command channel, builds every datagram the board
sends, and answers ARP and ping without help from the rest of the host port.
Only 1000 Mb/s full duplex is served.

.. list-table:: Addresses after reset (host registers 0x20 onwards)
   :header-rows: 1

   * - Item
     - Value
   * - MAC address
     - 02:DB:F0:00:00:01 (locally administered)
   * - IPv4 address
     - 192.168.1.100
   * - Command port
     - 56304 (0xDBF0)
   * - Health report source port
     - command port + 1
   * - Readout source port
     - command port + 2

Receive path
^^^^^^^^^^^^

Five IDDRX1F cells on rgmii_rxc capture a byte, RX_DV and RX_ER per clock.
Between frames the in-band status nibble is kept as the link state. The
receive MAC, in the rgmii_rxc domain, strips the preamble, checks the FCS and
the length, and writes the frame into the receive buffer. The frame becomes
visible to clk_host only when its last byte has arrived and every MAC check
has passed (commit on good). A frame that fails a check or does not fit is
taken back whole by returning the write pointer to the end of the last good
frame.

The receive buffer is an asynchronous FIFO of 1,024 words of 32 bits in two
EBRs. Each frame occupies one header word, holding its length in bytes
([10:0]) and its size in words including the header ([26:16]), followed by
the frame bytes from the destination address to the FCS, big-endian, after
two zero bytes. The two bytes put the IPv4 header on word 5 and the UDP
payload on word 12, so both sums and the payload are read word by word. The
write and read pointers cross as Gray codes that step by one word per clock,
so a single bit changes at a time although a frame is committed or released
at once.

On clk_host the receive side takes each frame twice. The first pass reads
every word of the frame, decodes the Ethernet, ARP, IPv4 and UDP or ICMP
fields and sums the IPv4 header and the transport bytes (up to the IPv4 total
length) as 16-bit one's complement words. The second pass, for a datagram to
the command port that passed every check, reads the payload words from word
12 and delivers them on udp_rx. A frame is released from the buffer when it
has been delivered, answered or dropped. Each frame is counted once, under the
first check it fails, in the order given in the interface document, Ethernet
layer, Receive.

Transmit path
^^^^^^^^^^^^^

Datagrams from the host port are written into one of two slots of 512 words
(two EBRs) while the one's complement sum of the payload is kept. When the
last word is written, the addresses, the length and the sum wait for the
frame builder, and the other slot takes the next datagram. The builder makes
the frame as eleven 32-bit header words followed by the payload. In 13 cycles
before the frame starts it passes header words 4 to 10 through two
accumulators, for the IPv4 header checksum and for the UDP checksum (with the
pseudo-header and the payload sum), and then streams the frame a byte per
cycle. ARP replies use the same eleven words with the ARP layout. Echo
replies take their header from the builder and their data straight from the
request in the receive buffer, which the receive side holds until the reply
has left.

The transmit MAC adds the preamble, pads to 60 bytes, appends the FCS and
leaves at least 12 idle bytes between frames. The byte leaves through
ODDRX1F cells on clk_host (low nibble on the rising edge), and rgmii_txc is
an ODDRX1F on eth_txc with D0 = 1 and D1 = 0, so the clock edge is 2 ns after
each data change. A datagram and a reply never interleave within a frame, and
a waiting reply and a waiting datagram are sent in turn.

Buffer sizes
^^^^^^^^^^^^

A maximum frame of 1,518 bytes with its FCS and two lead bytes fills 381
words, 382 with the header, so the receive buffer holds two maximum frames
and the start of a third, or 56 minimum frames of 18 words. The first pass
reads 4 bytes per cycle and the second delivers 3 words in 4 cycles when
udp_rx_ready is high, so a maximum frame leaves the buffer in about 900
cycles while the next takes 1,538 byte times (cycles) to arrive. The host side
therefore keeps up with the line whenever the command channel takes its
words, and the buffer absorbs the datagram held while the command channel
works plus more than one further maximum frame. The ±100 ppm between
rgmii_rxc and clk_host changes neither figure.

A transmit slot holds the largest payload, 368 words (1,472 bytes = 1,500
bytes of IPv4 MTU less 20 bytes of IPv4 header and 8 of UDP header). The
payload is written at 4 bytes per cycle and sent at 1, so with two slots the
next datagram is ready before the current one has left, and back-to-back
datagrams of 368 words leave at line rate with the 12 to 13 byte gap.

Each buffer is two PDPW16KD blocks of 512 x 36 with a registered read
address and the output register on, which gives three cycles of read latency
and keeps the block's long clock-to-output out of the logic that follows.
Each block has its own write register, so the two blocks of a buffer have
different nets; with identical nets the static placer stacks them and does
not converge. Like the other 36-bit block memories, the buffers depend on the
order of the two 18-bit read halves on silicon, which is not settled.

.. list-table:: Resources of dbf_eth (synthesis of the unit alone, synth_ecp5 -nowidelut)
   :header-rows: 1

   * - LUTs
     - FFs
     - EBRs
     - Multipliers
   * - 3,492 (2,554 LUT4 and 469 CCU2C)
     - 3,472
     - 4
     - 0

The counters take 1,024 of the flip-flops (the 16-stage ring and the output
copy) in place of a 16-way multiplexer of 32 bits, which would cost about
500 LUTs without wide LUTs.

Transmit arbiter
~~~~~~~~~~~~~~~~

The arbiter passes one whole datagram at a time to the Ethernet layer. When
it is free it chooses a response, then a health report, then a readout
datagram, and it keeps the choice until the last word has been taken. It
loads the destination and source port in the cycle after the choice, before
the first word passes, so they are stable through the datagram, and the
words leave through an output register. A response therefore waits for at
most the datagram in progress, which is at most 258 words for readout and 93
for a health report, taken at one word per cycle (2.1 us and 0.7 us) while
the Ethernet layer has buffer room. Health reports and readout datagrams are
sent only while a session is open, to the session host.

PHY management
~~~~~~~~~~~~~~

phy_reset_n is held low after the host PLL locks, and management accesses are
refused for a further time, against an assumed PHY. The MDIO master sends the
32-bit preamble, start, opcode, PHY and register address, turnaround and 16
data bits of a clause 22 frame at an MDC below the 2.5 MHz limit of the
management interface, and releases MDIO for the turnaround and data of a
read. The host starts an access through MDIO_CONTROL and polls MDIO_STATUS.
phy_int_n is synchronized and shown live and sticky in PHY_INTERRUPT. The
reset times and the MDIO timing are given in the interface document, PHY
management.

Soft resets
~~~~~~~~~~~

SOFT_RESET gives a one-cycle pulse in clk_host for each domain bit written
with 1 (proc, host service, Ethernet receive, sdram, output H and V, receivers
0 to 3). The clock unit stretches each pulse into a reset of the target domain
through ``dbf_reset_sync``, and the Ethernet layer stretches and synchronizes
its own. The host service reset is made in the host port. It starts when no
health report or readout datagram is in the transmitter, so no datagram is
cut, and holds the health unit, the MDIO master and the S registers for 16
cycles. It also clears the Ethernet and command counters. The command path has
no soft reset.

.. include:: protocol_models.rst

Capture
-------

The capture unit records any 8 of 64 taps into the SDRAM at the sample rate.

.. list-table:: Taps
   :header-rows: 1

   * - Tap
     - Signal
   * - 0 to 15
     - aligned H elements 0 to 15, as on the H element bus
   * - 16 to 31
     - aligned V elements 0 to 15, as on the V element bus
   * - 32 to 39
     - H beams 0 to 7, beamformer output
   * - 40 to 47
     - V beams 0 to 7
   * - 48 to 55
     - compressed H beams 0 to 7, gate frame payload
   * - 56 to 63
     - compressed V beams 0 to 7

Every record is 8 words of 32 bits, one per selected tap slot. For each line
the unit writes one marker record and CAPTURE_LENGTH sample records (1 to
1,249). At the minimum PRT a line then takes 1,250 records of 32 bytes in
250 us, which is the 160 MB/s of the rates table.

The host arms a capture in CAPTURE_CONTROL. The capture starts at the next
line start, or with CAPTURE_CONTROL[3] set at the first line of a dwell whose
descriptor has the capture trigger bit set. Each captured line gets a region of
1 + CAPTURE_LENGTH records. The first region starts at record 0 and each
region follows the one before it. In one-shot mode the capture stops at the
first line whose region would pass the end of memory. In ring mode that line's
region starts again at record 0, so a region is never split across the wrap.
A ring capture stops after CAPTURE_POST_LINES further lines once a line of the
dwell in CAPTURE_STOP_DWELL is captured, and either mode does so after the
host writes the stop bit. The registers, the record layout and the start and
stop rules are given in the interface document, Capture registers, Capture
memory layout and Capture start and stop.

Capture unit
~~~~~~~~~~~~

``dbf_capture`` runs on clk_proc and sees the taps where the beamformers and
output links see them: the element buses, the beam tap of each ``dbf_beam``
and the gate frame stream of each lane. The beam tap presents the eight beams
of a sample on eight consecutive cycles after the engines write the transpose.
Every element and beam sample is written, whatever the selection, into one
EBR per source (H elements, V elements, H beams, V beams) at the sample count
modulo 4 and the element or beam number, so a sample stays readable for four
sample periods after it arrived. A sample is complete two cycles after V
beam 7, the last tap of a sample to arrive (about 40 cycles after H element 0
on the bus). The gate frame payload of each lane is written into distributed
memory at the gate number's parity and the beam number, and a gate is
complete once both lanes have delivered word 16 of its frame.

Every line start is tracked, captured or not, because the line-end values, the
gate frames and sample *B* arrive in line order for every line. At most two
lines are in flight, because a line's last event, its line-end frame at
T_GATE0 + 20 x 1,024 = 30,880 cycles after the line start, comes before the
line start after next (at least 41,200 cycles). The sample stream belongs to
the newest line whose sample *B* has been completed. It gives sample record
*m* for samples *B* to *B* + CAPTURE_LENGTH - 1, and it passes to the next line
when that line's *B* completes. A line whose stream passes on early is marked
cut short.

Each record is written as one or two masked bursts.

.. list-table::
   :header-rows: 1

   * - Burst
     - Record
     - Words
     - Issued
   * - Sample part
     - *P* + 1 + *m*
     - slots with taps 0 to 47, and from *m* = 1,024 also the compressed
       slots, as zeros
     - when sample *B* + *m* is complete
   * - Compressed part
     - *P* + 1 + *g*, *g* below CAPTURE_LENGTH and 1,024
     - slots with taps 48 to 63
     - when gate *g* is complete
   * - Marker
     - *P*
     - all
     - after the line's end values, its line-end frame and its last sample
       record

The last sample record of a line is complete at most 20 x (1,248 + 17 + 16) +
45 = 25,665 cycles after the line start, the line-end values are handed over
at 30,000 and the line-end frame body starts at 30,880, so the marker follows
every other burst of its line.

A serializer writes each burst into the record FIFO as a header word (record
address, mask, marker flag) followed by the words of the masked slots only,
one slot per cycle. A word reaches the FIFO three cycles after its slot is
chosen (slot to tap number, tap memory with its output register), and the
header is delayed as much, so it never meets the last word of the burst
before. Compressed parts go first, then sample parts, then markers. The gate
memory entry of a gate is rewritten from word 1 of the frame two gates later,
23 cycles after the gate is complete. A compressed part waits for at most one
burst in progress and reads its last entry at most 18 cycles after the gate is
complete, so it is read out in time. Sample entries hold for four sample
periods, far longer than a sample part can wait. With a mixed selection the
two parts of a sample period take at most 2 + 8 = 10 FIFO words in 20
cycles.

A burst is dropped when the FIFO is not ready or has fewer than 15 free words
at its turn (9 for the burst, 6 for words of the burst before that are not yet
counted in the registered room check), or when a newer burst of its kind
arrives before it is taken. Every drop is counted in CAPTURE_LOST and sets
bit 8 of the next marker that is queued. A dropped marker leaves its region
without a valid marker, and the flag then goes to the marker after it.

Record FIFO
~~~~~~~~~~~

The record FIFO holds 1,024 words of 36 bits in two EBRs (PDPW16KD, write port
on clk_proc, read port on clk_sdram with the output register on). Its pointers
cross the clock domains in Gray code through two-stage synchronizers. The
write pointer is published after the last word of a burst, one step per clock
so that one bit of the Gray code changes at a time. The read side fetches
words two cycles ahead into a four-word ring and presents the head word from
an output register. A reset of either domain flushes both sides, and each
side reports ready only once it sees the other side out of reset.

On clk_sdram the writer moves each burst into one of four record slots of 8
words, with zeros for masked-out words, and queues a write command for it
only when all 8 words are in the slot. It issues the commands in queue order,
except that a command to another row of the bank just written waits behind the
next command when that one goes to another bank. The controller then opens the
row during the other burst. Markers are never reordered.

The FIFO depth follows from the worst case on the SDRAM side, in clk_sdram
cycles (8 ns), with the command spacings of the SDRAM controller.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Capture input, mixed selection
     - 10 words per 25 cycles, a 9-word marker per line
   * - Write to an open row or to another bank
     - 8 cycles
   * - Write to another row of the bank written last (WRITE to PRECHARGE 9,
       ACTIVE 3, WRITE 3)
     - 15 cycles
   * - Longest run of two streams (line *n*'s gates and line *n* + 1's
       samples at the minimum PRT, 25,340 to 30,880 cycles after line *n*'s
       start)
     - 277 sample periods
   * - Growth if both streams alternate on one bank and nothing is reordered,
       10 x (1 - 25/30) words per period over 277 periods
     - 462 words
   * - Refresh, PRECHARGE ALL, AUTO REFRESH and reopening (about 15 cycles
       every 937) over the same 55 us
     - 45 words
   * - Readout read taken just before the capture writes (READ to WRITE 13
       cycles, and a row change)
     - 8 words
   * - Marker and the room check
     - 24 words
   * - Worst case
     - 539 words

A single EBR (512 words) would not hold this worst case, so the FIFO has two.
With the reordering above, two alternating streams cost 8 cycles per write
once two commands are queued, which is 16 of every 25 cycles, and the FIFO
then drains between the reorder opportunities. The same-bank case also arises
within one line, where the sample stream runs about 503 records ahead of the
gate stream and the two meet one bank in four depending on the trigger phase.
Without the reordering that case would last for the 1,024 gates of a line and
lose records.

Readout
~~~~~~~

``dbf_readout`` takes a readout request (word address and word count, both
multiples of 8) from the host block on clk_host and hands it to its SDRAM side
by a four-phase handshake. The SDRAM side reads one record per request and
raises ``rd_req`` only when the readout FIFO (512 words, one EBR) has room for
the 8 words on top of every word requested and not yet returned. It waits one
cycle after each acknowledgement so that its registered room check sees the
new count. The host side starts a datagram only when all of its data words
are in the FIFO, so a datagram is handed to the transmit arbiter without a
gap. Readout goes from the SDRAM controller to the Ethernet transmit side in
the host domain without passing through proc. Capture writes have priority in
the SDRAM controller, so a readout during a mixed capture at the minimum PRT
gets the remaining 9 of every 25 cycles at best.

SDRAM controller
~~~~~~~~~~~~~~~~

The SDRAM is 128 MB, two x16 512 Mb SDR SDRAMs of the 133 MHz class side by
side on a 32-bit bus, run at 125 MHz (clk_sdram) with CAS latency 3 and bursts
of 8. One burst is one capture record of 8 words, and consecutive records go
to consecutive banks. The data sheet figures, command spacings, address
mapping and pin budget are given in the interface document, SDRAM pins, SDRAM
timing and SDRAM commands. Every figure of the memory is assumed until the
board's part is named.

``dbf_sdram`` contains the I/O cells (``dbf_sdram_io``) and
``dbf_sdram_core``, which holds the controller (``dbf_sdram_ctrl``), the
memory test engine (``dbf_sdram_test``), the multiplexer that gives the
controller's ports to the test, and the register bridge from clk_host
(``dbf_regbus_bridge``, as used for the proc domain). Capture writes and
readout reads share the controller. A write and a read offered together are
taken write first, so readout runs on the remaining bandwidth and can be held
off for as long as the capture keeps the write port busy.

Requests pass an input register, where their rows are also compared with the
open row of every bank. The controller takes one request at a time, decides
its first command in the next cycle (burst, PRECHARGE or ACTIVE), and then
issues the commands as their timers allow. The burst itself waits for the
data bus, so the PRECHARGE and ACTIVE of a request to another bank are issued
while the previous burst is still on the bus. Each bank and the bus have
down-counters loaded with the spacings of the interface document one cycle
after the command, each with a registered ready flag, and no command follows
another in the next cycle, which every spacing of at least 2 cycles allows.
The command passes one fabric register and then the I/O register, so the pins
change 2 cycles after the decision, and the write data takes the same path
from the pop. A request is taken no earlier than 3 cycles after the previous
take, which gives the requester the cycle after its acknowledge to change its
request and the input register one more cycle to show it.

Rows stay open after each burst (open-row policy). A sequential stream then
finds its row open in every bank and changes row once per 512 records per
bank. The capture unit writes the sample and compressed slots of one record
in two masked bursts, one after the other to the same bank and row, and with
open rows the second is a hit that costs only its 8 data cycles. With auto
precharge, that second burst would wait for tWR, tRP and tRCD of the same bank,
about 13 cycles. Refresh closes every row at least every 7.7 µs, far inside
the 120 µs row limit (tRAS maximum).

The pins are driven from the I/O logic: the command, address and mask lines
and the data outputs from output registers (OFS1P3BX for lines that must come
up high, OFS1P3DX for the others), the data pins' enables from tristate
registers and read data into input registers (IFS1P3DX) behind a DELAYG. The
clock pin is an ODDRX1F on sdram_pin_clk rather than a direct output of the
global clock, so it leaves through the same kind of I/O cell and path as the
pins it samples and its skew to them does not depend on fabric routing. Yosys
maps the register cells to TRELLIS_FF with the syn_useioff attribute, and
nextpnr places each in the I/O logic of its pin or stops with an error.

Refresh
^^^^^^^

The memory needs 8,192 AUTO REFRESH commands in every 64 ms, 7.8125 µs or
976.6 cycles apart on average. The controller makes one due every
*N* = 937 cycles from a free-running counter and issues it once the request in
service has finished. The longest wait from due to issue, *L*, comes when the
refresh falls due as a request to a different row of the bank just written is
taken.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles after the refresh is due
   * - PRECHARGE of that bank (tWR after the previous write)
     - 8
   * - ACTIVE, then WRITE (tRP, tRCD)
     - 11, 14
   * - PRECHARGE ALL (tWR after that write)
     - 23
   * - AUTO REFRESH (tRP)
     - 26

A row is refreshed again 8,192 refreshes later. Because the counter does not
restart at each refresh, that takes at most 8,192 *N* + *L* = 7,675,930
cycles, 61.41 ms, which leaves 2.59 ms (4.1 %) of the 64 ms. The oscillator
tolerance (±100 ppm, A) takes 6.1 µs of that. The gap between two refreshes
is at most *N* + *L* = 963 cycles (7.70 µs), below the average interval, so
the memory never falls behind even over a short window. Refreshes that fall
due while one waits are counted (up to 3), and since *L* is far below *N*
none is lost. SDRAM_REFRESH_MAX reports the longest gap seen.

Soft reset
^^^^^^^^^^

The controller tells two resets apart. The power reset is set from
configuration and ends with the first release of the host reset (rst_host,
taken into clk_sdram through two registers), and it runs the power-up
sequence: CKE low, 200 µs without a command, PRECHARGE ALL, eight AUTO
REFRESH and the mode register. The domain reset (rst_sdram) follows the host
PLL's lock and the soft reset of SOFT_RESET[3]. Once the memory has been
initialized, a domain reset leaves the memory initialized and its contents in
place, because nothing in the memory needs the power-up sequence again while
its supply stays up. A loss of the host PLL's lock stops clk_sdram and with it
the refresh, so the contents survive it only if the clock returns within the
refresh margin.

The domain reset is asserted asynchronously by its synchronizer, so the
controller takes it through one register (halt) before any command or I/O
register sees it. Every register then sees the soft reset in the same cycle,
and no register can be reset a cycle earlier than its neighbours. From that
cycle:

.. list-table:: Controller during a soft reset
   :header-rows: 1

   * - Part
     - Behaviour
   * - Command decision
     - No command is decided and no request is taken. The request in
       service is dropped and its acknowledge is not given.
   * - Command register and I/O registers
     - Not reset. A command decided before the reset was seen (at most two,
       one in each stage) reaches the pins whole with its own bank and
       address, and NOP follows. CKE stays high.
   * - Write data
     - The remaining beats of a write burst are masked with DQM, so a burst
       cut by the reset writes only the words popped before it and leaves
       the others as they were. The data pins are released.
   * - Read data
     - Words still due from the memory are ignored, and the DQM of the hold
       masks them on the bus.
   * - Bank and bus timers, bank state
     - Keep counting, so the spacings of a command that reached the pins
       are still kept after the release.
   * - Refresh timer and pending count
     - Keep counting. A refresh that falls due during the hold is given
       after the release.
   * - init_done, refresh count and SDRAM_REFRESH_MAX
     - Kept.

After the release the controller closes every row with PRECHARGE ALL as soon
as the bank timers allow, which the hold of 16 host cycles has left in the
first cycle, and then returns to idle, where a pending refresh goes first. A
request presented in the first cycle after the release is taken 2 cycles
later. The refresh counter does not restart, so refreshes keep their
schedule. The worst gap comes when a refresh waits *L* = 26 cycles behind a
request and the reset arrives just before it is issued: the hold (up to 20
cycles with the halt register), PRECHARGE ALL and tRP put it 49 cycles after
it fell due, a gap of *N* + 49 = 986 cycles (7.89 µs) once. That is within
one refresh of the average interval, and the memory allows eight to be
postponed. Every row is closed within the hold plus 4 cycles of the reset's
start, far inside tRAS max.

The memory test engine, the port multiplexer, the capture writer and the
readout reader are reset with rst_sdram directly, one cycle before the
controller sees halt. A request that they made before can still be
acknowledged in that cycle, to a requester already in reset, and is then
dropped. Write data is taken only up to the edge at which halt rises, so
every beat taken comes from the requester before its reset, and every later
beat is masked.

The unit bench ``tb_sdram_reset`` (``make sdram-reset``) drives this against
two memory models: a reset with the controller idle and a write requested in
the first cycle after the release (taken 2 cycles later), a reset at the
third word of a write burst, one in the middle of a read burst, and six
beside capture-rate writes and reads over a millisecond. Every word read
back must hold the value last written, or the one before for a word of a
burst that a reset cut. CKE must stay high, no command may reach the pins
from the fifth cycle of a hold to its end, PRECHARGE ALL must be the first
command after each release, the refresh count must equal the memory's, no
refresh interval may exceed 1,000 cycles (953 seen), and neither model may
report an error.

Bandwidth
^^^^^^^^^

The bus carries 4 bytes per cycle, 500 MB/s at 125 MHz. A refresh idles it for
16 cycles (precharge, tRP, tRFC and the first ACTIVE after it) every 937
cycles, 1.7 %, and a sequential stream loses 1 cycle at each row change (4 per
512 records), so one sequential stream of reads or writes gets 491 MB/s.

When writes and reads alternate, each write after a read waits for the
13-cycle turnaround, and a request to a bank whose open row belongs to the
other stream needs PRECHARGE and ACTIVE. Those are hidden behind the previous
burst when the banks differ (9 cycles from a write to the next read instead
of 8) and cost up to 7 cycles more when the two streams meet in one bank.

.. list-table:: Bus time, from the smoke testbench
   :header-rows: 1

   * - Traffic
     - Measured
     - MB/s
   * - 1,024 sequential writes
     - 8.14 cycles per burst
     - 491
   * - 1,024 sequential reads
     - 8.16 cycles per burst
     - 490
   * - Capture of one record every 25 cycles (160 MB/s) with sequential
       readout in other rows, same bank in turn or two banks apart
     - 515 to 517 read bursts beside 512 writes in 12,827 to 12,838 cycles
     - 160 readout
   * - Every burst a new row of one bank (controller unit test)
     - 15.1 cycles per write, 14.1 per read
     - 264 writes, 283 reads

Capture at 160 MB/s is 5 million bursts per second (in mixed capture the two
bursts of a record count separately). Readout beside it gets about 160 MB/s,
more than the Ethernet port can carry (about 118 MB/s of UDP payload), so
readout runs at the Ethernet rate during a capture.

Implementation
^^^^^^^^^^^^^^

``dbf_sdram_core`` (controller, memory test, register bridge and port
multiplexer) is placed out of context at 167 MHz, and the whole unit is
placed on its pins of the pin plan to check that every I/O register goes into
the I/O logic of its pin.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - clk_sdram, out of context, seeds 1, 2, 3
     - 180.4, 184.5, 183.8 MHz
   * - clk_host (register bridge), out of context, seeds 1, 2, 3
     - 192.8, 170.9, 196.5 MHz
   * - Logic, out of context
     - 1,646 TRELLIS_COMB (1,260 LUT4 after synthesis), 1,014 TRELLIS_FF,
       no EBR, no multiplier
   * - I/O logic on the pins
     - 57 SIOLOGIC sites with 120 registers (output, tristate and input) and
       the ODDRX1F of sdram_clk

Health report and built-in test
-------------------------------

Every HEALTH_INTERVAL milliseconds the health unit reads 91 registers over the
register bus, writes them to its EBR and sends the report without
acknowledgement. The report holds the host status block, ETH_LINK, the control
and status registers listed in the interface document, Host datagrams, and for
each receiver its STATUS, its last complete 16-word health record and its lane
eye status. A read answered with status 1, 2 or 3 gives a zero word, and the
highest status of each item is reported, so a receiver link in reset or a
register not built shows as an item status rather than a gap. At about 20
cycles for a read through the proc bridge the report takes about 2,000 cycles
(16 us), far below the shortest interval.

An eight-word summary of the last report is readable in the host status block
(HEALTH_SNAPSHOT). It is updated when the last read of a report ends, also
while no session is open.

.. list-table:: Health snapshot
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - PRT_COUNT
   * - 1
     - LINK_STATUS
   * - 2 to 5
     - CRC error count of receiver link 0 to 3 (STATUS[31:16])
   * - 6
     - [31:16] IGNORED_EDGES, [15:0] MISSING_TRIGGERS, each saturating at
       65,535
   * - 7
     - UNDERRUNS

The receiver health record of each link is gathered from the status words of
the FIFO's status entries, which come only from frames with a good CRC. A
record is complete when the status words of indices 0 to 15 have arrived in
that order with no other index between them, starting at an index 0. An index
0 always starts a new record, and any other break (a lost frame, an index out
of order, or the link leaving word lock or FIFO ready) discards the record
being gathered. The last complete record stays readable, also after the link
is lost, until a newer one completes, and HEALTH_RECORDS counts the records
completed since the proc reset. Until the first record completes the record
reads as zeros. A receiver completes a record every 16 frames (3.2 us), faster
than 16 register reads, so a read of word 0 holds the record: it returns word
0 of the last complete record, and words 1 to 15 then return that same record
until word 0 of the link is read again, while newer records go on completing
in a third buffer. The 16 words read in order from word 0, as the health
report reads them, therefore come from one record. Words 1 to 15 return zeros
until a read of word 0 has found a complete record.

Built-in test has three functions, selected by registers.

* Pattern injection replaces the samples of the links selected in
  BIT_PATTERN[3:0], before the de-skew buffer, with a pattern from the board,
  so the chain can be checked against the model without receivers. The pattern
  is given in the table below.
* The SDRAM test writes an address-dependent pattern over a range of records
  (the whole memory after reset), reads it back, and reports the number of
  wrong words and the first wrong word address. It is refused while a capture
  is armed, and a capture armed during a test aborts it. The test takes the
  controller's ports between requests, holds capture and readout requests off
  while it runs, and gives the ports back once its last read has returned. A
  test of the whole memory takes about 0.55 s. Its registers are given in the
  interface document, SDRAM registers.
* The internal trigger replaces the trigger pin while BIT_TRIGGER_PERIOD is not
  zero. Values below 25,000 act as 25,000.

The pattern index *p* of a sample is its sample count less *B* of the PRT that
holds it, modulo 1,024. A window therefore starts at *p* = ws, and a window
that reaches past the next *B* carries the restarted pattern from there on.
Element *e* = 8k + c names channel *c* (0 to 7) of link *k*, with channels 0
to 3 the H and 4 to 7 the V elements of the link. Values are 16-bit two's
complement.

.. list-table:: Built-in test pattern
   :header-rows: 1

   * - BIT_PATTERN[4]
     - I
     - Q
   * - 0, ramp
     - ``((8p + 256e) mod 8192) - 4096``
     - ``-I - 1``
   * - 1, tone
     - ``T[a]`` with ``a = (p · ((e + 1) mod 32)) mod 32``
     - ``T[(a - 8) mod 32]``

``T[a] = floor(8000 · cos(2πa/32) + 0.5)``, so the tone of element *e* has a
frequency of (*e* + 1)/32 of the sample rate and an amplitude of 8,000, and the
tone of element 31 is constant. The ramp and the tone stay 12 dB below full
scale, and no sample is zero in both I and Q. The reference model gives the
same values (``model.bist.pattern``), and cases bit_ramp and bit_tone_internal
run the whole chain with no receiver connected.

The internal trigger is generated on the board timebase ...") in the specification.

The internal trigger is generated on the board timebase. Its period is counted
from *t0* of the last accepted trigger, from the pin or internal, and it fires
on the first cycle at least the period after that *t0* that lies 11 cycles
before a sample tick, which is where an automatic placement keeps *t0*. Its
period is therefore the written period rounded up to whole samples, and it
never re-phases the tick. When the internal trigger is selected while the pin
triggers at a whole number of samples, the internal triggers carry on the
pin's grid: the first comes one period after the last pin trigger, whenever
the write executes, and a pin that goes on pulsing at the same period marks
every internal trigger to the cycle. If the period has already passed when the
write executes, the first internal trigger comes on the next cycle 11 cycles
before a tick. After a proc reset with no accepted trigger the period counts
from the reset release. The hold-off and the missing-trigger check apply to
the internal trigger as to the pin, and the pin is ignored while the internal
trigger is selected.

Field upgrade
-------------

The field upgrade decimates all 32 aligned elements by 16 (312.5 kS/s each)
and streams them to the radar computer as a best-effort UDP stream with
sequence numbers and no retransmission (DR-12). It adds two adaptive weight
sets per beam engine in distributed RAM, written in turn, because the 32
precomputed sets fill each engine's EBR (DR-09). New weights are written into
the adaptive set that is not in force, and a dwell descriptor selects it at
the dwell boundary, so no PRT is lost. The upgrade adds at most 10 % of the
base design's LUTs and no pins or clocks, uses DSP row R10 of the top region,
and leaves the shipping units in their regions.

Resets
------

Each clock domain has a synchronous reset of its own, asserted asynchronously
and released synchronously (``dbf_reset_sync``, three stages) after its clock
runs and its PLL is locked. Valid and strobe outputs are low in reset. A
clock-crossing FIFO flushes when either side is reset and reports not ready
to the other side until both sides are out of reset, and the register bridge
answers for a domain in reset. No port therefore accepts a transfer while the
logic behind it is in reset.

The host can reset one domain alone by writing 1 to its bit of SOFT_RESET
(host address 0x000006). The write is answered with status 0. The host port
turns the one-cycle write strobe into a level held for 16 clk_host cycles
(128 ns), which covers at least 12 cycles of every target clock, and that
level enters the domain's reset synchronizer like a lost PLL lock. A domain
reset in this way stays in reset for 16 host cycles plus up to three cycles
of its own clock. The command path (MAC, UDP layer, command channel, register
master and the host registers without S) has no SOFT_RESET bit, so a soft
reset never cuts the path that carries its own command. DOMAIN_RESET (host
address 0x000003) shows every domain's reset with the same bit map.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - SOFT_RESET bit
     - Released when
     - What the reset does
   * - proc
     - 0
     - processing PLL locked and no soft reset held
     - Stops all processing. A line whose window is open is abandoned, and
       the output links send IDLE-only periods. The dwell queue empties and
       no dwell is in force, so no line is produced until a descriptor is
       committed. The PRT count restarts from 0 and is re-anchored by the
       next descriptor with flag 0. Every link returns to Down and rejoins
       by the normal path. Registers return to their reset values. Weight
       and reference memories keep their contents. Register accesses to proc
       return status 1 and are not performed.
   * - host
     - none
     - host PLL locked
     - Returns the command path, the register bridge and the host status
       block to idle. A proc access in flight may or may not be executed in
       proc, and its answer is lost. Processing continues.
   * - host service
     - 1
     - 16 host cycles after the reset starts
     - The reset starts once no health report or readout datagram is in the
       transmitter, so no datagram is cut short. Health report, readout
       engine, MDIO master, Ethernet counters and the registers marked S
       return to their reset values. Commands are executed as before.
   * - Ethernet receive
     - 2
     - host PLL locked, rgmii_rxc present and no soft reset held
     - Resets the RGMII receiver and the receive MAC. A frame that arrives
       during the reset is lost, and the host retransmits a command that
       was in it. A frame that begins after the release is received.
       ETH_LINK keeps its last value through the reset and takes the
       in-band status again once the receiver has seen the line idle, so
       the transmitter goes on sending and the response to the SOFT_RESET
       write is not lost. Only rst_host and the loss of rgmii_rxc clear
       ETH_LINK.
   * - sdram
     - 3
     - host PLL locked and no soft reset held
     - The controller decides no command during the reset. Commands already
       decided reach the pins whole, the rest of a write burst is masked,
       and CKE stays high. After the release it closes every row with
       PRECHARGE ALL and goes on with the refresh schedule, which the reset
       does not restart. The memory stays initialized and keeps its
       contents, apart from the words of a write burst that the reset cut,
       which keep their old values, and SDRAM_STATUS[0] stays 1. A memory
       test in progress stops and SDRAM_TEST returns to 0. Register
       accesses to the SDRAM domain return status 1 while it is in reset and
       are not performed. One that begins within 3 host cycles after the
       release can still be refused in the same way.
       Processing continues. Only configuration runs the power-up sequence,
       and a later loss of the host PLL's lock recovers the same way.
   * - out H or out V
     - 4 (H), 5 (V)
     - that output PLL locked and no soft reset held
     - Flushes the output link FIFO. The forwarded clock and lanes stop for
       up to 160 ns during the reset, and the link then sends IDLE words. The
       frame being sent and the frame bodies handed over during the reset
       and the flush are discarded, and the link resumes with the next frame
       body after them, in the middle of a line if one is in progress, in
       the period the other link sends the same body in. The other link and
       the lane continue.
   * - rx\ *k*
     - 8 + *k*
     - forwarded clock present, the edge clock synchronization sequence
       done and no soft reset held
     - Flushes the port's FIFO and drops word lock. Link *k* goes Down,
       gives zeros from its first missing sample, is masked from the next
       line start and rejoins by the normal path. The link's CRC error count
       returns to 0. The link's registers stay in proc and answer with
       status 0. The other links are not affected.
   * - osc
     - none
     - configuration only
     - Restarts the edge clock synchronization sequencers, so each receiver
       link resynchronizes and rejoins.

The first missing sample of a reset receiver link is one whose frame was in
the port or on its way to the FIFO when the reset began, up to about 1 us
before it. A domain's reset is also held while its PLL is not locked, so the
loss of clk_ref holds proc and both output domains in reset while the host
port still answers (DR-11).

Tests of the soft resets
~~~~~~~~~~~~~~~~~~~~~~~~

Every domain with a SOFT_RESET bit is reset at the pins of the top-level
testbench in three ways: alone (a), in the middle of its traffic (b), and
with an access of its own kind arriving in the first cycles after the
release (c). In every case every line of both output links is compared word
for word with the reference model, in which the reset has the effect given
above, and the frame CRC, framing, order, lockstep and latency checks of the
bench, the two SDRAM models on the SDRAM pins (timing, refresh debt, tRAS
maximum, bus contention) and the status and value of every host access must
pass. The soft reset check requires that each SOFT_RESET write resets each
domain of its bit map exactly once, for 120 to 190 ns (receiver links up to
400 ns), that no domain is reset that no write asked for, that a register
access answered with status 1 overlaps a reset of its domain and that one
beginning inside such a reset is answered with status 1. For proc, sdram
and the host service domain it reports how many host cycles after each
release the next access to the domain began, and fails when no release of
the domain is followed by an access within the bound that the case sets
(first_access_proc 4, first_access_sdram 5, first_access_service 3).

A register access leaves the register master 7 host cycles after the
previous one was answered, so the access after a SOFT_RESET write cannot
be placed on any cycle. In the sdram cases the first access after the
release begins 4.5 host cycles after it, with two refused accesses before
it. A proc read in between would bring it to 1.5 or 2.5 host cycles, where
the register bridge, which takes the release through a two-stage
synchronizer, refused it in one run and performed it in another, as the
phase of clk_proc moved the access by one host cycle. In the service case a
proc read places the access 1.5 to 2.5 host cycles after the release, and
the proc accesses of the proc cases begin 3.8 host cycles after it.

The receivers send frames of 21 words with 3 IDLE words between them, so a
frame is normally on the lanes when a receiver port leaves reset, and the
bench logs where the frame stood at each release. An output link reset is
placed so that the lane hands over a frame body just after the release, and
the bench logs that distance.

.. list-table:: Soft reset tests by domain and aspect
   :header-rows: 1

   * - Domain
     - a. reset alone
     - b. reset in mid-traffic
     - c. access right after the release
   * - proc
     - rst_proc_quiet: no dwell in force and no line in flight. Lines
       before and after the reset equal the model, and the next dwell
       starts after three lead-in triggers.
     - rst_proc: 80 µs into the window of the third line, which is
       abandoned.
     - rst_proc and rst_proc_quiet: a CONTROL write refused with status 1
       during the reset, and a CONTROL read 4 host cycles after the
       release answered with status 0 and the reset value.
   * - host service
     - rst_service, second reset: nothing in the transmitter, so the reset
       begins 44 ns after its write.
     - rst_service, first reset: written while a health report is sent,
       the reset waits until the report has left (372 ns).
     - rst_service, second reset: a READOUT_ADDRESS write 1.5 to 2.5 host
       cycles after the release is performed and read back, and
       HEALTH_INTERVAL reads its reset value.
   * - Ethernet receive
     - rst_eth_rx, third reset: no frame near it.
     - rst_eth_rx, first reset: an ARP request arrives as the reset begins
       and is lost.
     - rst_eth_rx, second reset: an ARP request whose preamble begins as
       the reset ends is answered. In all three the response to the
       SOFT_RESET command arrives at the first sending (no retransmission).
   * - rx0 to rx3
     - rst_rx_quiet (rx3 after line 1) and rst_rx_quiet_ports (rx0, rx1 and
       rx2 after lines 1, 2 and 3): each port reset alone 4 µs after a
       window ends. No window sample is lost, the link is masked until it
       rejoins, and the other links stay live.
     - rst_rx_midline: rx1, rx2, rx3 and rx0 reset 60, 100, 30 and 150 µs
       into the windows of lines 2 to 5. The link gives zeros from its
       first missing sample and rejoins.
     - All three cases: the frame on the lanes at the release is not
       taken, the link trains again, and every sample it delivers
       afterwards equals the model.
   * - out H
     - rst_out_h_quiet: between the output of lines 1 and 2, nothing is
       lost.
     - rst_out_h_midline: 200.16 µs after the trigger of line 1, in the
       middle of the line's output.
     - rst_out_h_midline: the lane hands over a frame body 7 ns (less than
       one clk_proc cycle) after the release. Discarded frames are one run
       next to the reset, and every frame sent is whole and in the period
       of the other link.
   * - out V
     - rst_out_v_midline, second reset: between the output of lines 3 and
       4.
     - rst_out_v_midline, first reset: in the middle of line 1's output.
     - rst_out_v_midline, first reset: as for H.
   * - sdram
     - rst_sdram_idle: the controller only refreshes.
     - rst_sdram_burst: in the middle of a memory test of 1,024 records,
       whose bursts run back to back.
     - Both: the accesses that meet the domain in reset are refused with
       status 1 and not performed, and the first access after the release,
       4.5 host cycles after it, is performed: SDRAM_STATUS[0] is still 1,
       SDRAM_TEST_RECORDS holds the value written, and the memory test
       started at once passes. The SDRAM models report no refresh debt and
       no row open beyond tRAS maximum, and SDRAM_REFRESH_MAX stays below
       1,024 cycles.

The SDRAM unit bench (``make sdram-reset``, which ``make sdram-smoke`` also
runs) adds what the top level cannot reach cycle by cycle: a request in the
first cycle after the release, a
reset at the third word of a write burst and in the middle of a read burst,
and six resets beside capture-rate traffic over a millisecond. It checks
every word read back against the values written, allowing the old value
only for words of a burst cut by a reset, that CKE stays high, that no
command reaches the pins from the fifth cycle of the hold to its end, that
PRECHARGE ALL is the first command after every release, that the refresh
count equals the memory's, that no refresh interval exceeds 1,000 cycles,
and that both memory models report no error. Each of five planted faults
in the controller makes it fail: the power-up sequence run again on a soft
reset, the rest of a cut write burst left unmasked, a recovery that never
precharges, rows left open after the release, and the command pipeline
reset with the domain.

Unknown values after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the device starts at 0 from configuration, but a register
without a reset relies on that start, and a soft reset or a clock that starts
late leaves it holding whatever it last held. The four-state run (``make
fourstate-top``) starts the whole core with every register unknown and fails
when a control signal or an output pin is unknown on an edge of its clock
after its domain's PLL has locked and its reset has been released.

The run simulates ``dbf_core`` as the synthesis front end elaborates it
(``hierarchy``, ``proc`` and ``memory_collect``, no optimization), with the
bench values of the three host port waits, in Icarus Verilog. The netlist
rather than the source is simulated because Icarus rejects several
constructs of the RTL (unpacked array parameters, structure array members,
generate indices in port expressions). A condition that is unknown drives
the netlist's multiplexers to unknown, where an ``if`` in the source would
take its ``else`` branch, so the netlist is the stricter of the two.

.. list-table:: Four-state run
   :header-rows: 1

   * - Item
     - Setting
   * - Clocks
     - clk_ref 10 MHz, clk_osc 25 MHz, rgmii_rxc 125 MHz
   * - Receiver links
     - Links 0 and 1 send frames of zero samples from 3 µs. Links 2 and 3
       are quiet.
   * - Host port
     - RGMII idle with in-band status of a full-duplex 1000 Mb/s link, one
       ARP request for the board's reset address at 15 µs
   * - Trigger
     - One pulse at 10 µs
   * - Length
     - 60 µs
   * - Checked
     - 218 control signals in 11 domains (reset chains, register bus
       requests and acknowledgements, valid and strobe signals, FIFO
       pointers, state registers) listed in
       ``tb/fourstate/control_signals.txt``, on every edge of their clock,
       and the output pins on both edges of the clocks that drive them:
       rx_ret, both output links, every SDRAM pin with the release of each
       data pad, the RGMII transmit pins, phy_reset_n, mdc, mdio and the
       MDIO output enable
   * - Passes when
     - No sample is unknown, every domain leaves reset and is sampled, the
       ARP request is answered on the transmit pins, and links 0 and 1 are
       locked in proc.

A PHY reset register whose reset is removed is planted in a second
elaboration, and the run must fail on phy_reset_n. The first runs found
five registers without a defined value after their release: the external
register write enable and the transmit byte, which are now reset, the
Ethernet receive FIFO's read pointer, which now waits for the end of the
read reset before it follows the frame base, and the receiver port's resync
request and clock activity toggle, which clk_osc samples before the proc
reset and while the forwarded clock is absent and which now start at 0 from
configuration.

The run does not cover the data paths (samples, weights, references and
capture records are not listed), the domains of receiver ports 2 and 3,
the SDRAM read path (no memory is attached, and the data pins read the
board's pull-down), a capture, or a soft reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Contents
   * - clk_ref
     - 10 MHz
     - radar reference, PLL input pin in bank 0
     - PLL reference only
   * - clk_proc
     - 100 MHz
     - processing PLL from clk_ref
     - all processing and its registers
   * - rx\ *k* eclk, sclk
     - 240, 120 MHz
     - forwarded clock of receiver *k* on a PCLK pin, ECLKSYNCB and CLKDIVF
     - receiver link port *k*
   * - out_h_eclk, out_h_sclk, out_v_eclk, out_v_sclk
     - 240, 120 MHz
     - one output PLL per link from clk_ref, at the lower corners
     - output links
   * - clk_osc
     - 25 MHz
     - board oscillator, PLL input pin in bank 1
     - edge clock synchronization sequencers, clock activity detectors
   * - clk_host
     - 125 MHz
     - host PLL from clk_osc
     - host port, register bridge, host status block
   * - clk_sdram, sdram_pin_clk
     - 125 MHz
     - host PLL, pin clock 180° after clk_sdram
     - SDRAM controller
   * - eth_txc
     - 125 MHz
     - host PLL, 90° after clk_host
     - RGMII transmit clock pin
   * - rgmii_rxc
     - 125 MHz
     - PHY, on a PCLK pin
     - RGMII receive

.. list-table:: PLL settings (EHXPLLL, feedback from CLKOP)
   :header-rows: 1

   * - PLL
     - Site
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Outputs
   * - Processing
     - X1/Y4 EHXPLL_UL
     - clk_ref 10 MHz
     - 1
     - 10
     - 600 MHz
     - CLKOP_DIV 6 (clk_proc 100 MHz)
   * - Host
     - X125/Y4 EHXPLL_UR
     - clk_osc 25 MHz
     - 1
     - 5
     - 625 MHz
     - CLKOP_DIV 5 (clk_host), CLKOS_DIV 5 (clk_sdram), CLKOS2_DIV 5 at 180°
       (sdram_pin_clk), CLKOS3_DIV 5 at 90° (eth_txc)
   * - Output H
     - X2/Y94 EHXPLL_LL
     - clk_ref 10 MHz
     - 1
     - 24
     - 480 MHz
     - CLKOP_DIV 2 (out_h_eclk 240 MHz), CLKOS_DIV 4 (out_h_sclk 120 MHz)
   * - Output V
     - X124/Y94 EHXPLL_LR
     - clk_ref 10 MHz
     - 1
     - 24
     - 480 MHz
     - CLKOP_DIV 2 (out_v_eclk 240 MHz), CLKOS_DIV 4 (out_v_sclk 120 MHz)

The processing and host PLLs sit at the corners of their input pins, and the
output PLLs at the lower corners next to banks 6 and 3, so that each reaches
its bank's edge clock. The output PLLs take clk_ref over the clock network.
One VCO period of the host PLL is 72° of its outputs and one fine phase step
9°, which sets the two shifted outputs.

The processing clock and the output edge clock come from different PLLs
because 100 MHz and 240 MHz share no VCO frequency between 400 and 800 MHz.
The device has two CLKDIVF on each side and the four receivers use all of
them, so the two receivers of a side use opposite edge clock indices and each
output link takes its 120 MHz clock from the second output of its own PLL
(DR-04). The phase of out_sclk against out_eclk at the ODDRX2F cells is set
by CLKOP_CPHASE 1 and CLKOS_CPHASE 3, which align the two outputs.

The edge clock synchronization sequence of each receiver (ECLKSYNCB stop,
CLKDIVF reset, release) runs on clk_osc, because the forwarded clock is absent
while a link is down. It reruns when the activity detector sees the forwarded
clock return and when the host writes resync.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Signals
     - Method
   * - rx\ *k* to proc
     - element frames
     - asynchronous FIFO, Gray pointers, commit on CRC good
   * - rx\ *k* to proc
     - word lock, FIFO ready, link status
     - two-stage synchronizer (status by handshake)
   * - proc to rx\ *k*
     - lane delays, delay mode, resync
     - handshake
   * - rx\ *k* to proc
     - eye status
     - handshake
   * - rx\ *k* to proc and osc
     - clock activity
     - toggle synchronizer
   * - osc to rx\ *k*
     - ECLKSYNCB stop, CLKDIVF reset, rx reset
     - sequencer on clk_osc, rx reset through a reset synchronizer in the rx domain
   * - proc to out
     - gate frame bodies
     - asynchronous FIFO, constant level because the clocks are coherent
   * - host to proc, host to sdram
     - register accesses
     - four-phase handshake with a domain-in-reset response
       (``dbf_regbus_bridge``)
   * - pins to proc
     - PRT trigger
     - two-stage synchronizer
   * - PLL lock to each domain
     - reset
     - ``dbf_reset_sync``
   * - proc to sdram
     - capture records
     - record FIFO, Gray pointers through two-stage synchronizers
   * - proc to sdram
     - ``capture_armed``
     - registered in proc, two-stage synchronizer in ``dbf_sdram``
   * - sdram to host
     - readout data
     - readout FIFO, Gray pointers through two-stage synchronizers
   * - host to sdram
     - readout start (record address, record count)
     - request and acknowledge levels through two-stage synchronizers. The
       address and count are held from the request until the readout ends,
       and the SDRAM side reads them one cycle after it sees the request.
   * - proc and sdram, sdram and host
     - FIFO side up
     - two-stage synchronizer of the other side's flush
   * - rgmii_rxc to host
     - receive buffer commit pointer, and the read pointer back
     - Gray code stepping by one, two-stage synchronizer
   * - rgmii_rxc to host
     - drop events (FCS, runt, oversize, refused, buffer full)
     - one toggle per event, two-stage synchronizer, edge detect
   * - rgmii_rxc to host
     - in-band link status
     - two-stage synchronizer, taken when two samples agree
   * - rgmii_rxc to host
     - receive clock activity
     - divided clock sampled by a two-stage synchronizer, watched for 1,024
       cycles
   * - host to rgmii_rxc
     - receive domain reset
     - registered request, ``dbf_reset_sync``
   * - PLLs, proc and rx\ *k* to host
     - PLL lock, domain reset states, clock activity, clk_proc count
     - two-stage synchronizers, toggle synchronizers for activity and count
       (``dbf_host_status``)
   * - pins to host
     - PHY interrupt
     - two-stage synchronizer

The routed crossing report (``make crossing-report``) checks this table
against each seed of a release place and route. It reads the routed delays
that the post-route hook writes and follows every path from a register,
block RAM, multiplier or I/O register in one clock to a register or clock
control input in another. Each path is matched with the first line of
``constraints/crossings.tsv`` whose clocks, source and destination names and
destination pin fit. A line states the logic allowed before the first stage
(none, an inverter, or any logic for held words and reset requests), a
bound in periods of the source or destination clock or the shorter of the
two for Gray pointers, always less a setup of 0.36 ns, and the reason for
any bound looser than one destination period. A delay is the source's clock
to output time, the routed net delays and a fixed delay per LUT or carry
cell. The report fails on a path that no line lists, a line that matches no
path, logic or delay beyond its line, a clock pair that nextpnr times and
the report misses or finds shorter, and an input that is missing or cannot
be read. Planted designs with an unsynchronized path, logic before a
synchronizer and a slow path must each fail for their own reason (``make
crossing-selftest``).

The held address and write data of a register bridge load on the clk_host
edge that raises the request, and the destination first uses a value
derived from them one edge after the first edge at which its synchronizer's
first stage can see the request. Their bound is therefore one destination
period plus the routed delay of the same bridge's request path
(``req_level`` to ``u_req.meta``), and the report fails when that path is
not found. The report does not check clock skew within a global network,
the hold window of a first stage, the handshake and FIFO protocols, words
that cross inside two-clock block RAMs, or synchronizer MTBF.

Pins and banks
--------------

The LVDS sides run at 2.5 V and the SDRAM and PHY share 3.3 V on the top and
bottom banks. Outputs use A/B pairs, the only true LVDS drivers, and forwarded
clocks use PCLK pairs of their own bank. The 14 output pairs take 1 of the 8
A/B pairs in bank 7, 6 of 12 in bank 6, 1 of 8 in bank 2 and 6 of 12 in bank
3. Banks 6 and 3 each need two edge clocks, one forwarded and one from the
output PLL at the adjacent lower corner.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - VCCIO
     - Contents
   * - 7 (left, upper)
     - 2.5 V
     - receiver 3
   * - 6 (left, lower)
     - 2.5 V
     - receiver 2, output link H
   * - 2 (right, upper)
     - 2.5 V
     - receiver 0
   * - 3 (right, lower)
     - 2.5 V
     - receiver 1, output link V
   * - 0 (top)
     - 3.3 V
     - clk_ref, SDRAM DQ[15:0], DQM[1:0], A[12:0]
   * - 1 (top)
     - 3.3 V
     - clk_osc, RGMII, SDRAM DQ[31:16], DQM[3:2], BA, command, CKE, CLK
   * - 4 (bottom)
     - 3.3 V
     - MDC, MDIO, PHY reset and interrupt, PRT trigger

The pin table below is generated by ``constraints/pinplan.py``, which checks
every site, bank, pair and pin function against the Trellis database and
writes ``constraints/pins.lpf``.

.. include:: pins.rst

Floorplan
---------

The die has DSP rows at R10, R34 and R58 and EBR rows at R22, R46, R70 and
R82. A logic row holds about 984 LUTs. The DSP and EBR blocks split 7 to the
left of the center gap and 6 to the right, so the V half of a DSP row has 24
multipliers. H occupies the left half and V the right half of every shared
row.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Logic LUTs
     - Contents
     - Planned LUTs
   * - Top
     - 0 to 21
     - about 19,700
     - host port, capture and SDRAM controller, health, DSP row R10 kept for
       the field upgrade
     - 8,000 plus up to 5,190
   * - Beamformers
     - 23 to 40
     - about 15,700
     - beamformers H and V on DSP row R34, weights on EBR row R22
     - 10,000
   * - Alignment and transposes
     - 41 to 52
     - about 10,800
     - alignment and dwell control at the center, transposes and de-skew
       buffers on EBR row R46
     - 6,500
   * - Lanes and output
     - 53 to 93
     - about 36,000
     - lanes on DSP row R58, references and gate buffers on EBR rows R70 and
       R82, output links at banks 6 and 3
     - 21,400
   * - Link ports
     - edge columns at their banks
     -
     - input FIFOs on the nearest EBR row
     - 6,000

The transpose is partitioned by beam. Each engine reads its weights from R22
above it and writes its beam's buffer on R46 below it, and the lane reads one
buffer at a time through the pipelined multiplexer, so no transpose memory is
shared between polarizations and no buffer is far from its engine.

``constraints/floorplan.py`` constrains the cells to these regions before
placement. A cell goes to the region with the longest matching name prefix,
and cells that match no prefix are placed freely.

.. list-table:: Regions in the floorplan script (device grid)
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Cells
   * - beam_h, beam_v
     - 2 to 62, 67 to 124
     - 22 to 45
     - beamformer of each polarization
   * - transpose_h, transpose_v
     - 2 to 62, 67 to 124
     - 41 to 52
     - transpose and lane feed of each polarization
   * - align
     - 40 to 86
     - 38 to 56
     - alignment unit, timebase and the four receiver FIFOs
   * - ctrl
     - 30 to 96
     - 34 to 58
     - dwell scheduler, register decode and return lanes
   * - lane_h, lane_v
     - 2 to 66, 67 to 124
     - 53 to 93
     - compression lane of each polarization
   * - out_h, out_v
     - 2 to 34, 92 to 124
     - 66 to 93
     - output links
   * - rx3, rx2
     - 2 to 16
     - 8 to 46, 44 to 93
     - receiver link ports on the left side
   * - rx0, rx1
     - 110 to 124
     - 8 to 46, 44 to 93
     - receiver link ports on the right side
   * - top
     - 2 to 124
     - 2 to 25
     - register bus bridge, host port, down to the first EBR row, which holds
       its memories
   * - sdram
     - 40 to 90
     - 2 to 25
     - SDRAM controller, readout engine and the SDRAM-side writer of the
       capture unit, in the middle of the top edge along the SDRAM pins
   * - capture
     - 36 to 90
     - 12 to 37
     - capture unit, between the sdram region and the alignment unit, where
       its taps of both halves meet

Cells that the packer ties together (a carry chain, a distributed RAM, a LUT
and the flip-flop it feeds) form one group and share a region, or the
legalizer cannot place them. Only the registers, memories and multipliers of
a group choose its region, by the prefix of their names, because Yosys names
a LUT after whichever of its nets it picks, often one of a distant unit. A
group of LUTs alone is left to the placer.

The receiver FIFOs sit in the alignment region rather than with their link
ports, because the FIFO read data leave the EBR unregistered about 5 ns after
the clock. The write side then crosses from the edge columns at 120 MHz with a
register at each end of the route.

With these regions and every unit in the image, clk_proc, clk_sdram and every
interface clock but clk_host closed on seeds 3 and 4 of place-and-route run 08
(record ``runs/2026-12-21-pnr08-top-regions``), and clk_host reached 111.46 MHz.

Gate-level simulation
---------------------

The gate-level smoke test (``make gate-smoke``) runs ``dbf_core`` as the
release synthesis builds it (``synth_ecp5 -nowidelut``), with the bench values
of the three host port waits, under the top-level testbench. Verilator
simulates the netlist on the Yosys models of the LUT, carry, flip-flop and
distributed RAM cells and on the project's models of the other primitives.
The case ``gate_smoke`` loads one dwell with its two weight sets and
references through the RGMII host port and runs one line on all four
receiver links, with CRC errors on link 2 and links 0 and 3 at +200 and
-200 ppm. It passes when every check of the bench passes and both output
links equal the model word for word. A copy of the netlist with one INIT bit
flipped in a LUT of the H framer's CRC must fail (``make
gate-smoke-planted``).

The simulation has zero delay and two states, so it checks neither timing
nor unknown values, which place and route and the four-state run cover. It
does not run capture or readout through the SDRAM (only its initialization
and refresh), a soft reset, a reference stop, a fixed sample tick, or more
than one line. The bench has no probes inside the netlist, so a case that
needs them stops with an error.

Resources
---------

The device has 83,640 LUTs, 208 EBRs and 156 multipliers (MULT18X18D). The
placed figures are those of seed 4 of place-and-route run 10
(runs/2026-12-21-pnr10-all-fixes, commit 64ecca1), counted by the instance
path of each cell. Yosys names some LUTs after a net of another unit, so the
LUT column is close but not exact. The packer adds a feed-in cell to every
carry chain, and those are counted apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUTs (requirements)
     - LUTs (placed)
     - EBRs (requirements)
     - EBRs (placed)
     - Multipliers (requirements)
     - Multipliers (placed)
   * - Receiver link ports
     - 6,000
     - 6,718
     - 8
     - 4
     - 0
     - 0
   * - Cross-link alignment
     - 1,500
     - 3,080
     - 4
     - 4
     - 0
     - 0
   * - Control, dwell scheduler, built-in test and health records
     - (in host port and health)
     - 4,582
     - 
     - 0
     - 
     - 0
   * - Beamforming arrays
     - 10,000
     - 5,073
     - 16
     - 16
     - 48
     - 48
   * - Transposes
     - 5,000
     - 448
     - 64
     - 16
     - 0
     - 0
   * - Compression lanes
     - 19,000
     - 11,521
     - 32
     - 60
     - 64
     - 48
   * - Output links
     - 2,400
     - 250
     - 8
     - 2
     - 0
     - 0
   * - Capture
     - 3,000 with the SDRAM controller
     - 2,659
     - 6 with the SDRAM controller
     - 6
     - 0
     - 0
   * - SDRAM controller and readout
     - 
     - 2,344
     - 
     - 1
     - 
     - 0
   * - Ethernet layer
     - 3,500 with the dwell scheduler
     - 3,514
     - 8
     - 4
     - 0
     - 0
   * - Host port
     - 
     - 3,085
     - 
     - 2
     - 
     - 0
   * - Health and built-in test
     - 1,500
     - (in control and host port)
     - 2
     - 
     - 0
     - 
   * - Clocks and resets
     - 
     - 127
     - 
     - 
     - 
     - 
   * - Carry feed-in cells added by the packer
     - 
     - 2,184
     - 
     - 
     - 
     - 
   * - Total
     - 51,900 (62 %)
     - 45,588 (55 %)
     - 148 (71 %)
     - 115 (55 %)
     - 112 (72 %)
     - 96 (62 %)

The image meets the 52,000 LUTs of the requirements with 6,412 to spare before
the field upgrade, which may add 10 %. The compression lanes hold every FFT
delay line of 8 points or more and the twiddle tables of stages 0 and 1 in
EBRs, the beamformer accumulators start at 2^14 through the registers' set
and reset, and synthesis disconnects carry outputs that drive nothing, so
the packer adds no feed-out cell for them. These took the image from 55,487
LUTs (run 07) to 45,588. The receiver link ports carry the lane training
(about 1,335 LUTs each), and the host port, Ethernet layer, capture unit and
SDRAM controller together take about 11,600 LUTs against the 6,500 estimated
for them. The EBRs exceed the plan of 94 but stay within the estimate of 148,
and the multipliers stay within the estimate of 112. Each compression lane
uses 24 multipliers, 11 in the forward transform, 9 in the inverse and 4 in
the reference multiply, because the 18-bit forward transform leaves no room
for the three-multiplier product where its operands are 18 bits wide.

The plan needs 54 EBRs and 16 multipliers fewer than the requirements'
estimates.

* The streaming overlap-save transpose keeps one 512-sample buffer per beam
  (16 EBRs) instead of two full lines per beam (64), which saves 48 EBRs.
* Each output link needs one FIFO EBR instead of 4, because its clock is
  coherent with clk_proc and the gate buffer sits in the lane, which saves 6.
* Each lane uses the three-multiplier complex product wherever its operands
  allow it, 24 multipliers instead of 32, which saves 16. The beamformers
  already use three multipliers per engine in the estimate (8 x 3 = 24 per
  polarization).

The lanes' delay lines and twiddle tables, moved into EBRs to save LUTs, take
30 of the EBRs saved back, so 33 fewer than the estimate are used.

A lane uses 30 EBRs: 8 for the references (16 x 256 x 32 bits), 4 for the
gate buffer (2,048 x 32 bits), 1 for the bit-reversal buffer, 10 for the FFT
delay lines and 7 for the twiddle tables. Every delay line of 8 points or
more is an EBR, and the two bits above 36 of the 38-bit lines of forward
stages 1 and 2 are register chains beside their EBRs. Lines of 4 points or
fewer are register chains. The twiddle tables of stages 0 and 1 are EBRs and
those of stage 2 are LUTs. Where the complex product uses three multipliers
(forward stage 0 and the inverse transform), a second table holds d - c and
c + d of each coefficient, so the stage 0 and stage 1 tables of those
products take two EBRs each. The lanes hold no distributed RAM.

Requirement figures
~~~~~~~~~~~~~~~~~~~

Two pairs of figures in the requirements look as if they disagree. Both are
consistent, and the external figure is kept.

* The output links carry 2.1 Gb/s on 3.84 Gb/s. This is the average of both
  links over a 250 us PRT (2.10 Gb/s, see Rates). During the window each
  link carries 1.28 Gb/s, or 2.56 Gb/s for both, and 2.56 x 204.8 / 250 =
  2.10 Gb/s.
* The capture holds 0.8 s of record. 128 MB at 160 MB/s is 0.8 s with
  10^6-byte megabytes and 0.84 s with 2^20-byte megabytes.
