Beamforming and Pulse-Compression Image: Interface
==================================================

The board connects to four receivers, two downstream links, the radar's
timing system, a Gigabit Ethernet PHY and an SDR SDRAM. The formats carried
on these ports, the schedule and the arithmetic are given in the
specification. This document gives the ports, their timing, and every
register and memory that the host can reach, with the outcome wherever two
requests can meet on one address or resource.

External ports
--------------

The LVDS ports are on the left and right banks at 2.5 V and use 34 pairs, 14
of them outputs. The single-ended ports are on the top and bottom banks at
3.3 V. Sites are listed in the specification, Pins and banks.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Standard
     - Clock
     - Function
   * - rx\ *k*\ _clk (k = 0 to 3)
     - in
     - 1 pair each
     - LVDS, PCLK pin
     - 240 MHz DDR
     - forwarded clock of receiver *k*
   * - rx\ *k*\ _data[3:0]
     - in
     - 4 pairs each
     - LVDS
     - rx\ *k*\ _clk, 480 Mb/s
     - receiver link lanes
   * - rx\ *k*\ _ret
     - out
     - 1 pair each
     - LVDS, A/B pair
     - clk_proc, 12.5 Mb/s
     - return lane (PRT and dwell messages)
   * - outh_clk, outv_clk
     - out
     - 1 pair each
     - LVDS, A/B pair
     - 240 MHz DDR
     - forwarded clock of output link H, V
   * - outh_data[3:0], outv_data[3:0]
     - out
     - 4 pairs each
     - LVDS, A/B pair
     - 480 Mb/s
     - output link lanes
   * - clk_ref
     - in
     - 1
     - LVCMOS33, PLL input
     - 10 MHz
     - radar reference, source of clk_proc and the output clocks
   * - clk_osc
     - in
     - 1
     - LVCMOS33, PLL input
     - 25 MHz
     - board oscillator, source of clk_host and clk_sdram
   * - prt_trigger
     - in
     - 1
     - LVCMOS33
     - asynchronous
     - PRT trigger, rising edge
   * - sdram_clk
     - out
     - 1
     - LVCMOS33
     - 125 MHz
     - SDRAM clock (sdram_pin_clk)
   * - sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n
     - out
     - 5
     - LVCMOS33
     - clk_sdram
     - SDRAM command
   * - sdram_ba[1:0], sdram_a[12:0]
     - out
     - 15
     - LVCMOS33
     - clk_sdram
     - SDRAM bank and address
   * - sdram_dqm[3:0]
     - out
     - 4
     - LVCMOS33
     - clk_sdram
     - SDRAM byte masks
   * - sdram_dq[31:0]
     - inout
     - 32
     - LVCMOS33
     - clk_sdram
     - SDRAM data
   * - rgmii_rxc
     - in
     - 1
     - LVCMOS33, PCLK pin
     - 125 MHz
     - RGMII receive clock
   * - rgmii_rx_ctl, rgmii_rxd[3:0]
     - in
     - 5
     - LVCMOS33
     - rgmii_rxc, DDR
     - RGMII receive
   * - rgmii_txc
     - out
     - 1
     - LVCMOS33
     - 125 MHz (eth_txc)
     - RGMII transmit clock
   * - rgmii_tx_ctl, rgmii_txd[3:0]
     - out
     - 5
     - LVCMOS33
     - clk_host, DDR
     - RGMII transmit
   * - mdc
     - out
     - 1
     - LVCMOS33
     - 2.5 MHz
     - PHY management clock
   * - mdio
     - inout
     - 1
     - LVCMOS33
     - mdc
     - PHY management data
   * - phy_reset_n
     - out
     - 1
     - LVCMOS33
     -
     - PHY reset, active low
   * - phy_int_n
     - in
     - 1
     - LVCMOS33
     - asynchronous
     - PHY interrupt, active low

Until the host port is built, the RGMII pins carry the bring-up register port
described below, mdc is low, mdio is released and phy_reset_n holds the PHY in
reset. Until the capture controller is built, the SDRAM is held idle with CKE
low, the command lines high, the byte masks set and the data bus released.

Bring-up register port
~~~~~~~~~~~~~~~~~~~~~~

``dbf_host_stub`` turns the RGMII pins into a slow nibble-serial port for the
register bus. All pins are sampled on clk_host through a two-stage
synchronizer, so rgmii_rxc must run below a quarter of clk_host (31.25 MHz)
and rgmii_rx_ctl and rgmii_rxd must be steady around each of its rising
edges.

.. list-table::
   :header-rows: 1

   * - Direction
     - Framing
     - Content, first nibble first
   * - request, on rgmii_rxd
     - one nibble per rising edge of rgmii_rxc while rgmii_rx_ctl is high,
       the request is issued when rgmii_rx_ctl falls
     - 15 nibbles: {we, 3'b000, address[23:0], write data[31:0]}
   * - answer, on rgmii_txd
     - one nibble every 4 clk_host cycles with rgmii_tx_ctl high, and
       rgmii_txc at clk_host / 4
     - 9 nibbles: {2'b00, status[1:0], read data[31:0]}

A request with fewer than 15 nibbles is dropped without an answer, and with
more than 15 only the last 15 count. A request that arrives while the
previous one is still waiting for its answer from the bus is dropped.

Receiver and output links
~~~~~~~~~~~~~~~~~~~~~~~~~

A receiver link carries 16-bit words at 120 MHz on four lanes at 480 Mb/s
with a 240 MHz forwarded clock centered in the data eye at the transmitter.
The receiver's sample rate is locked to clk_ref, and its forwarded clock may
drift by up to ±200 ppm. The board delays each data lane by a DELAYF set from
LANE_DELAY (0 to 127 taps) and aligns the word boundary itself, so a static
skew between lanes of a link is removed by calibration.

.. list-table:: Receiver input budget at 480 Mb/s (figures marked A are assumed)
   :header-rows: 1

   * - Item
     - ps
   * - Unit interval
     - 2,083
   * - Transmitter clock-to-data skew (A)
     - 300
   * - Board skew within a link after lane calibration (A)
     - 100
   * - Clock and data jitter, peak to peak (A)
     - 150
   * - IDDRX2F sampling window, setup plus hold (A)
     - 500
   * - Remaining margin, shared between the two sides of the eye
     - 1,033

An output link carries the same word format at 24 words per sample period.
Its clock is coherent with clk_ref. Both links leave in lockstep, with the
same frame type and gate in the same period. The forwarded clock is sent as
the pattern 1010 from an ODDRX2F, which puts its edges on the data
transitions, and a DELAYF of 42 taps then moves it by about half a bit
(1,040 ps at an assumed 25 ps per tap) into the center of the eye.

.. list-table:: Output budget at 480 Mb/s, each side of the eye (figures marked A are assumed)
   :header-rows: 1

   * - Item
     - ps
   * - Half unit interval
     - 1,042
   * - Skew between the five ODDRX2F outputs of a link (A)
     - 100
   * - Board skew within a link (A)
     - 100
   * - Variation of the 42-tap clock delay over process, voltage and
       temperature, ±20 % (A)
     - 208
   * - Half the sampling window of the downstream receiver (A)
     - 250
   * - Remaining margin
     - 384

Trigger
~~~~~~~

The trigger is sampled by a two-stage synchronizer on clk_proc and acts on
its rising edge. A pulse must be at least 30 ns wide. The keep-out of the
trigger edge from the receivers' sampling instants and from the board's
sample tick is given in the specification, Trigger keep-out.

Ethernet and SDRAM
~~~~~~~~~~~~~~~~~~

The RGMII port expects a PHY that delays its own receive clock by 2 ns
(RGMII-ID receive timing). The transmit clock eth_txc leaves the host PLL 90°
(2 ns) after clk_host, which centers it in the transmit data, so the PHY must
not add a transmit delay.

.. list-table:: RGMII transmit budget (figures marked A are assumed)
   :header-rows: 1

   * - Item
     - ns
   * - Half period at 125 MHz DDR
     - 4.0
   * - Clock shift from the PLL, nominal setup and hold at the PHY
     - 2.0 each
   * - Skew between rgmii_txc and the data at the PHY (A)
     - ±0.5
   * - Setup and hold that the PHY needs (A)
     - 1.0 each
   * - Margin on each side
     - 0.5

The SDRAM clock pin runs 180° after clk_sdram, so a command launched on a
clk_sdram edge reaches an SDRAM clock edge 4 ns later. The budget of the
SDRAM port is made with the capture controller, from the routed output delays
and the memory's data sheet.

Register bus
------------

The register bus runs in the host clock domain. Its master is the host port,
or the testbench through the ``hbus_*`` ports of ``dbf_core`` until the host
port is built. The master holds ``hbus_req`` with ``hbus_we``, a 24-bit word
address and 32-bit write data until ``hbus_ack``, a one-cycle pulse that
comes with read data and a 2-bit status. One request is outstanding at a
time, and requests are executed in the order they are issued.

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - executed
   * - 1
     - DOMAIN_RESET
     - the domain behind the address is in reset, the access was not
       executed, read data is 0
   * - 2
     - DECODE_ERROR
     - no register at this address, or a write to a read-only register
   * - 3
     - TIMEOUT
     - no answer from the domain within 1,024 host cycles

Addresses below 0x010000 are answered in the host domain. Every other address
is carried into the proc domain by a four-phase handshake. An access to proc
while proc is in reset is answered at once with status 1 and never stalls the
bus.

.. list-table:: Address map (word addresses)
   :header-rows: 1

   * - Range
     - Domain
     - Contents
   * - 0x000000 to 0x0000FF
     - host
     - host status block
   * - 0x010000 to 0x0100FF
     - proc
     - control and status registers
   * - 0x020000 to 0x020FFF
     - proc
     - weights H, write-only
   * - 0x030000 to 0x030FFF
     - proc
     - weights V, write-only
   * - 0x040000 to 0x040FFF
     - proc
     - reference spectra H, write-only
   * - 0x050000 to 0x050FFF
     - proc
     - reference spectra V, write-only
   * - 0x060000 to 0x06000F
     - proc
     - dwell queue
   * - 0x070000 to 0x0700FF
     - proc
     - capture (not built)
   * - 0x080000 to 0x0800FF
     - proc
     - health and built-in test (not built)
   * - 0x100000 + 0x10000·k, k = 0 to 3
     - proc
     - receiver link *k*

Addresses in the ranges of units that are not built return status 2.

Host status block
~~~~~~~~~~~~~~~~~

The status block answers in the host domain, so it can be read when clk_ref
is missing (DR-11). Every address from 0x000000 to 0x00FFFF not listed here
returns status 2, and so does a write to any register except SCRATCH.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - HOST_ID
     - RO
     - 0xDBF00101
     - image identifier, host domain
   * - 0x01
     - PLL_LOCK
     - RO
     - 0
     - [0] processing, [1] host, [2] output H, [3] output V
   * - 0x02
     - CLOCK_ACTIVE
     - RO
     - 0
     - [3:0] forwarded clock of receiver *k* seen in the last 1 ms window,
       [4] clk_proc seen in the last window
   * - 0x03
     - DOMAIN_RESET
     - RO
     - 0xFF
     - [0] proc in reset, [1] host in reset
   * - 0x04
     - PROC_FREQUENCY
     - RO
     - 0
     - clk_proc cycles in the last 1 ms window of clk_host (125,000 host
       cycles), 100,000 when clk_ref is present, in steps of 8
   * - 0x05
     - SCRATCH
     - RW
     - 0
     - no function
   * - 0x10 to 0x17
     - HEALTH_SNAPSHOT
     - RO
     - 0
     - health snapshot (specification, Health report and built-in test),
       reads 0 until the health unit is built

Control and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word addresses 0x010000 + offset. IGNORED_EDGES, MISSING_TRIGGERS and
UNDERRUNS are 32-bit counters that saturate. Writing CONTROL[1] clears them
and LINK_STATUS[15:12].

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0xDBF00001
     -
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] lines enable, [1] write 1 to clear the counters (reads 0)
   * - 0x02
     - TRIG_HOLDOFF
     - RW
     - 24,000
     - hold-off in cycles, values below 20,600 act as 20,600
   * - 0x03
     - TRIG_MISSING
     - RW
     - 0
     - missing-trigger time-out in cycles, 0 turns the check off
   * - 0x04
     - TIMEBASE_PHASE
     - RO
     - 0x0000000A
     - [4:0] cycle phase of the sample tick in use, [5] phase fixed by
       TICK_CONTROL, [31:16] triggers outside the keep-out window since the
       last clear, saturating
   * - 0x05
     - PRT_COUNT
     - RO
     - 0
     - PRT count of the last accepted trigger
   * - 0x06
     - IGNORED_EDGES
     - RO
     - 0
     - trigger edges ignored by the hold-off
   * - 0x07
     - MISSING_TRIGGERS
     - RO
     - 0
     - missing triggers detected
   * - 0x08
     - LINK_STATUS
     - RO
     - 0x0F00
     - [3:0] word locked, [7:4] aligned (Candidate or Live), [11:8] mask
       in force, [15:12] misaligned since the last clear, [19:16] failed the
       dwell check since the last clear, [23:20] dropped for a missing
       acknowledgement since the last clear (bits 12 to 23 sticky)
   * - 0x09 to 0x0C
     - LINK_LATENCY *k*
     - RO
     - 0
     - [8:0] L_k, cycles from the sample tick of *B* to link *k*'s
       trigger-flagged header, as last measured
   * - 0x0D
     - REJOIN_FRAMES
     - RW
     - 16
     - CRC-clean frames in a row needed before a link can rejoin
   * - 0x10
     - DWELL_STATUS
     - RO
     - 0
     - [2:0] queue level, [31:16] dwell number in force (0 with none)
   * - 0x11
     - UNDERRUNS
     - RO
     - 0
     - PRTs repeated because the next dwell was not acknowledged
   * - 0x12
     - TRIGGER_PHASE
     - RO
     - 0
     - [4:0] cycle phase (0 to 19) of the last accepted trigger's cycle *t0*
   * - 0x13
     - TICK_CONTROL
     - RW
     - 0
     - [4:0] cycle phase for the sample tick, values above 19 act as 19,
       [5] fixed. A write with [5] set moves the tick to the first cycle of
       the written phase from the second cycle after the write, and returns
       every link from Measure on to Locked. A write
       with [5] clear returns to automatic placement at the next trigger.

Weights and references
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Address bits
     - Data
   * - Weights H (0x020000), V (0x030000)
     - [11:9] beam, [8:4] set, [3:0] element
     - [31:16] I, [15:0] Q, scale 2^15
   * - References H (0x040000), V (0x050000)
     - [11:8] reference, [7:0] bin in natural order
     - [31:16] I, [15:0] Q, scale 2^15

Both are write-only. Reads return status 2. Each polarization holds 32 weight
sets of 8 beams by 16 elements and 16 references of 256 bins. The memories
are not cleared by reset.

Dwell queue
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x060000 to 0x060003
     - STAGING 0 to 3
     - RW
     - descriptor words 0 to 3 (specification, Dwell descriptor)
   * - 0x060004
     - COMMIT
     - WO
     - any value appends the staging words to the queue
   * - 0x060005
     - QUEUE_STATUS
     - RO
     - [2:0] level, [4] full

The queue holds 4 descriptors. The staging words are readable and keep their
values after a commit, so a descriptor that differs in one word needs one
write and a commit. A commit to a full queue is refused with status 2.

Receiver link registers
~~~~~~~~~~~~~~~~~~~~~~~

Link *k* (0 to 3) is at 0x100000 + 0x10000·k + offset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0
     - LANE_DELAY
     - RW
     - 0
     - DELAYF taps, [6:0] lane 0, [14:8] lane 1, [22:16] lane 2, [30:24]
       lane 3
   * - 1
     - STATUS
     - RO
     - 0
     - [31:16] CRC errors (saturating), [2:1] bit alignment, [0] word locked
   * - 2
     - CONTROL
     - RW
     - 0
     - [0] write 1 to resynchronize the link, reads 0

Capture registers
~~~~~~~~~~~~~~~~~

These registers belong to the capture unit, which is not built. Word
addresses 0x070000 + offset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - CAPTURE_CONTROL
     - RW
     - [0] arm, [1] ring mode, [2] write 1 to stop
   * - 0x01, 0x02
     - CAPTURE_TAPS
     - RW
     - tap numbers (0 to 63) of slots 0 to 3 and 4 to 7, 8 bits each,
       slot 0 in [7:0]
   * - 0x03
     - CAPTURE_LENGTH
     - RW
     - sample records per line, 1 to 1,249
   * - 0x04
     - CAPTURE_STOP_DWELL
     - RW
     - [15:0] dwell number that stops a ring capture, [16] enable
   * - 0x05
     - CAPTURE_POST_LINES
     - RW
     - lines recorded after the stop condition
   * - 0x06
     - CAPTURE_STATUS
     - RO
     - [0] armed, [1] running, [2] stopped, [3] wrapped
   * - 0x07
     - CAPTURE_WRITE_POINTER
     - RO
     - record address of the next record

Health and built-in test registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These registers belong to the health and built-in test unit, which is not
built. Word addresses 0x080000 + offset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - HEALTH_INTERVAL
     - RW
     - milliseconds between health reports, 0 stops them
   * - 0x01
     - BIT_PATTERN
     - RW
     - [3:0] links replaced by the pattern, [4] 0 ramp, 1 tone
   * - 0x02
     - BIT_TRIGGER_PERIOD
     - RW
     - internal trigger period in cycles, 0 selects the trigger pin, values
       below 25,000 act as 25,000
   * - 0x03
     - SDRAM_TEST
     - RW
     - [0] write 1 to start, [1] running, [2] done, [3] failed
   * - 0x04
     - SDRAM_TEST_ERRORS
     - RO
     - error count of the last test
   * - 0x05
     - SDRAM_TEST_ADDRESS
     - RO
     - first failing word address

Host datagrams
--------------

Command datagrams and their rules are given in the specification, Host port.
The board answers every command it executes, or whose response it has
stored, to the sender's address and port.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host write to a weight set that is in force, or named by a line still
       in flight
     - Accepted with status 0 and in effect from the next sample that reads
       the weight. A sample that reads the weight in the cycle of the write
       gets the new value. Flag 5 is set in the line-end frame of every line
       whose context names that set of that polarization (any beam) and
       whose line start came less than 30,000 cycles before the write.
   * - Host write to a reference in force, or named by a line still in
       flight
     - Accepted with status 0 and in effect from the next bin that reads it.
       A bin read on the same clock edge as its write has no bypass and can
       return a corrupted value. Flag 6 is set in the line-end frame of every
       line whose context names that reference and whose line start came
       less than 30,000 cycles before the write, which covers every read of
       the reference by that line.
   * - Descriptor committed at a dwell boundary
     - The dwell of the next trigger is chosen 12,000 cycles after *t0*. A
       commit executed before that cycle takes part in the choice, and a
       commit in that cycle or later waits for the next trigger. The new
       descriptor's message is sent only once it is queued, so a descriptor
       committed just before the choice in the last PRT of the dwell before
       it will normally find its message unacknowledged. The dwell in force then repeats once with flag 1, the
       descriptor is named at the repeat, and when it comes into force every
       live receiver that has not acknowledged it is dropped with flag 8.
   * - Trigger while the dwell of the next trigger is being chosen
     - Cannot occur, because accepted triggers are at least 20,600 cycles
       apart.
   * - Commit to a full queue
     - Refused with status 2. The queue and the staging words are
       unchanged.
   * - Capture readout while a capture runs
     - Accepted. Capture writes have priority on the SDRAM, so readout runs
       at the remaining bandwidth. A range that the capture is writing
       returns, word by word, the old or the new contents (the order is
       free), so a consistent record is read behind CAPTURE_WRITE_POINTER or
       after the capture stops.
   * - Register access to a domain in reset
     - Answered at once with status 1. A write is not executed and a read
       returns 0. The bus does not stall.
   * - Register access in flight when proc enters reset
     - Answered with status 1. A write may or may not have been executed
       (the order is free), and proc registers return to their reset values
       in any case.
   * - Command with a repeated sequence number
     - The stored response of the last executed command is sent again and
       the command is not executed.
   * - Command with an older or unexpected sequence number
     - Dropped without a response.
   * - Session open with a new identifier while a command of the old
       session is being executed
     - The open waits for the command in execution and then opens the new
       session. Commands of the old session that follow get result 1.
   * - Command of another session, or any command while no session is held
     - Answered with result 1 and not executed.
   * - Host write in the first cycle after a proc reset ends
     - Refused with status 1 until the end of the proc reset has passed the
       two-stage synchronizer into the host domain, and executed with status
       0 after that. The proc side takes a request only after it has seen
       the request line low once since its reset, so a request that was
       answered with status 1 is never executed later.
   * - Host write to LANE_DELAY of a live link
     - Accepted. The taps move at once, and CRC errors that follow can drop
       the link, which then rejoins by the normal path.
   * - CONTROL[1] (clear counters) in the cycle a counter advances
     - The clear wins and the event is not counted.
   * - Access that gets no answer within 1,024 host cycles
     - Answered with status 3. A later access waits until the late answer
       has been withdrawn, and is answered with status 3 if that takes
       another 1,024 cycles.
