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
     - 1.95 MHz (clk_host / 64)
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

Receiver and output links
~~~~~~~~~~~~~~~~~~~~~~~~~

A receiver link carries 16-bit words at 120 MHz on four lanes at 480 Mb/s
with a 240 MHz forwarded clock centered in the data eye at the transmitter.
The receiver's sample rate is locked to clk_ref, and its forwarded clock may
drift by up to ±200 ppm. The board delays each data lane by a DELAYF (0 to
127 taps) and trains every lane into the middle of its own eye whenever the
link comes up or is resynchronized (specification, Receiver lane training).
Static skew between the forwarded clock and any lane is therefore removed
by training, as long as the skew between any two lanes of a link stays below
0.9 unit interval (1,875 ps). The host can still set the taps itself through
LANE_DELAY and CONTROL[1].

Training leaves each lane's sample point in the middle of the eye that it
measured, so the budget below holds for each side of the sample point after
training. The transmitter's clock-to-data skew, the board skew and the
insertion delay of the forwarded clock through ECLKSYNCB no longer appear
in it, because they shift the eye and the training follows.

.. list-table:: Receiver input budget at 480 Mb/s after training, each side of the sample point (figures marked A are assumed)
   :header-rows: 1

   * - Item
     - ps
   * - Half unit interval
     - 1,042
   * - Half the IDDRX2F sampling window: 320 ps setup and 320 ps hold for a
       centered GDDRX2 receive interface at 400 MHz (the device's
       high-speed I/O interface technical note, Receive Centered Interface)
     - 320
   * - Clock and data jitter, half of 150 ps peak to peak (A)
     - 75
   * - Training error, worst distance of the chosen tap from the middle of
       the modelled aperture in the unit testbench (6.3 taps at 25 ps (A))
     - 158
   * - Drift of the trained lane delay against the clock path over voltage
       and temperature after training, 10 % of a 2 ns difference (A)
     - 200
   * - Remaining margin
     - 289

.. list-table:: Figures assumed for the link and used by the testbench
   :header-rows: 1

   * - Figure
     - Value
     - Use
   * - DELAYF tap
     - 25 ps (A), not found in the data sheet pages consulted
     - DELAYF model, unit interval of 83 taps in training
   * - Forwarded clock insertion delay through ECLKSYNCB to the IDDRX2F
       cells, net of the data path delay at tap 0
     - 1,200 ps (A), not found in the data sheet pages consulted
     - receiver model (``rx_clock_insertion_ps``)
   * - Jitter on every data and clock edge at the pins
     - 150 ps peak to peak, uniform (A)
     - receiver model (``rx_jitter_ps``)
   * - Static skew of each lane against the forwarded clock
     - within ±937 ps (±0.45 UI) (A)
     - receiver model (``rx<k>_lane<l>_skew_ps``), a fixed spread by default
   * - IDDRX2F sampling window
     - 640 ps, each edge samples at a random instant in the window
     - IDDRX2F model (``+iddr_window_ps``)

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

Ethernet
~~~~~~~~

The RGMII port expects a PHY that delays its own receive clock by 2 ns
(RGMII-ID receive timing), so the clock edge arrives at the pins in the
middle of each half-period of data. The clock enters on the PCLK pin E13 and
clocks five IDDRX1F cells directly, with no delay cell on the data inputs.
The sampling edge at the cells is shifted against the pins by the clock
insertion delay less the data input delay (*s* below), and the budget holds
for ``|s| <= 0.7 ns``.

.. list-table:: RGMII receive budget (figures marked A are assumed)
   :header-rows: 1

   * - Item
     - ns
   * - Half period at 125 MHz DDR
     - 4.0
   * - Setup and hold that the PHY guarantees at its pins (A)
     - 1.2 each
   * - Skew between rgmii_rxc and the data on the board (A)
     - ±0.2
   * - Setup and hold of IDDRX1F on a primary clock (A)
     - 0.3 each
   * - Clock insertion less data input delay at the IDDRX1F cells, *s* (A)
     - 0.0
   * - Margin, setup side (1.2 − 0.2 − 0.3 + *s*)
     - 0.7
   * - Margin, hold side (1.2 − 0.2 − 0.3 − *s*)
     - 0.7

The value of *s* has not been taken from a routed design or the device data
sheet. If it exceeds 0.7 ns, each receive data input needs a fixed input
delay of about *s*, which the design does not yet contain.

The transmit clock eth_txc leaves the host PLL 90° (2 ns) after clk_host,
which centers it in the transmit data, so the PHY must not add a transmit
delay.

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

PHY management
~~~~~~~~~~~~~~

The PHY is held in reset (phy_reset_n low) for 1,500,000 cycles (12 ms) after
the host PLL locks, and MDIO_STATUS[18] is set 1,250,000 cycles (10 ms) after
phy_reset_n rises. The assumed PHY needs a reset pulse of at least 10 ms (A)
and up to 5 ms after its reset before it answers management accesses (A).
MDC runs at clk_host / 64 (1.95 MHz). MDIO changes with each falling edge of
MDC, which gives the PHY 256 ns of setup and hold, and read data is taken
through a two-stage synchronizer from the pin about 24 ns before each rising
edge, 488 ns after the previous one.

SDRAM pins
~~~~~~~~~~

The memory is two x16 512 Mb SDR SDRAMs of the 133 MHz class side by side,
sharing clock, command and address. The device on DQ[15:0] and DQM[1:0] holds
the low half of each 32-bit word. Every command, address, mask and data
output leaves from a register in the pin's I/O logic, the data pins' output
enables come from a register there too, and read data is taken by an input
register in the same I/O logic. The clock pin leaves through an ODDRX1F on
sdram_pin_clk with D0 = 1 and D1 = 0, so it takes the same path as the pins it
samples and rises 4 ns (180°) after the clk_sdram edge that launches a
command. A command or write word launched on one clk_sdram edge is sampled by
the memory on the next sdram_clk rising edge, and read data is taken by the
clk_sdram edge 4 cycles after the edge that launched the READ.

Figures marked (A) are assumed until the board's memory part and routed
output delays are known.

.. list-table:: Command and write data at the memory
   :header-rows: 1

   * - Item
     - Setup ns
     - Hold ns
   * - Half period between the launch edge and sdram_clk
     - 4.0
     - 4.0
   * - Output delay of a pin against the clock pin, same I/O logic type (A)
     - −0.5
     - −0.5
   * - Phase error of sdram_pin_clk against clk_sdram at the I/O logic (A)
     - −0.2
     - −0.2
   * - Trace mismatch between clock and command or data (A)
     - −0.1
     - −0.1
   * - Memory input setup tIS, tDS and hold tIH, tDH (A)
     - −1.5
     - −0.8
   * - Margin
     - 1.7
     - 2.4

The read window is taken from the launch of the READ at the I/O logic
(time 0). The memory sees that edge at *E* = 4.0 ns + output delay + trace,
and with CAS latency 3 word 0 is valid on its pins from *E* + 16 ns + tAC to
*E* + 24 ns + tOH. The trace adds once more on the way back.

.. list-table:: Read data at the FPGA
   :header-rows: 1

   * - Item
     - ns
   * - Output delay of the clock pin (A)
     - 2.5 to 4.0
   * - Phase error of sdram_pin_clk against clk_sdram (A)
     - ±0.2
   * - Trace, one way (A)
     - 0.3 to 0.5
   * - Access time tAC and output hold tOH at CAS latency 3 (A)
     - 5.4 and 2.7
   * - Word 0 valid at the FPGA pin, latest start and earliest end
     - 30.6 and 33.6
   * - Capture edge (4 cycles after the launch)
     - 32.0
   * - Input register setup and hold at the pin, DELAYG at 0 taps (A)
     - 0.5 and 1.0
   * - Margin, setup and hold
     - 0.9 and 0.6

The input delay (DELAYG, DEL_MODE USER_DEFINED) is left at 0 taps because the
window is already centred within 0.2 ns. In simulation without setup and hold
at the FPGA, the capture edge takes every word correctly for a round trip
(clock out plus data back, beyond the 4 ns half period) from 1.5 to 6.5 ns,
against the 2.9 to 5.2 ns of the table. Each tap (25 ps, A) moves the window
later, which trades setup margin for hold margin, so the tap count is the
board's adjustment once the routed delays are known (parameter
READ_DELAY_TAPS of ``dbf_sdram``).

The data bus turns round with idle cycles in both directions. A WRITE follows
a READ by at least 13 cycles, so the first write word reaches the memory at
least 4.9 ns after the memory has released the bus (tHZ 5.4 ns, A, after the
edge that follows the last read word). A READ follows a WRITE by at least 8
cycles, and the FPGA releases the bus more than 18 ns before the memory drives
it.

SDRAM timing
~~~~~~~~~~~~

The controller runs on an 8 ns clock. Each data sheet figure of the class is
rounded up to whole cycles.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Class figure (A)
     - Cycles
   * - Clock period at CAS latency 3, tCK
     - 7.5 ns minimum
     - 1 (8 ns)
   * - ACTIVE to READ or WRITE, tRCD
     - 20 ns
     - 3
   * - PRECHARGE to ACTIVE or AUTO REFRESH, tRP
     - 20 ns
     - 3
   * - ACTIVE to PRECHARGE, tRAS
     - 44 ns to 120 µs
     - 6 minimum
   * - ACTIVE to ACTIVE in one bank, tRC
     - 66 ns
     - 9
   * - ACTIVE to ACTIVE in different banks, tRRD
     - 15 ns
     - 2
   * - Last write word to PRECHARGE, tWR
     - 15 ns
     - 2
   * - LOAD MODE REGISTER to a command, tMRD
     - 2 tCK
     - 2
   * - AUTO REFRESH period, tRFC
     - 70 ns
     - 9
   * - CAS latency, burst length
     - 3, 8
     - 3, 8
   * - Refresh
     - 8,192 rows in 64 ms
     - one AUTO REFRESH per 937 cycles
   * - Power-up wait with NOP or COMMAND INHIBIT
     - 100 µs (200 µs for some parts)
     - 25,000 cycles (200 µs)
   * - AUTO REFRESH commands before LOAD MODE REGISTER
     - 2 (8 for some parts)
     - 8

The controller keeps these command spacings, in cycles between commands on
the pins.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - WRITE
     - PRECHARGE of that bank
     - 9 (7 to the last word, then tWR)
   * - READ
     - PRECHARGE of that bank
     - 8
   * - READ or WRITE
     - READ, WRITE
     - 8
   * - WRITE
     - READ
     - 8
   * - READ
     - WRITE
     - 13
   * - ACTIVE
     - PRECHARGE, READ or WRITE of that bank
     - 6, 3
   * - PRECHARGE
     - ACTIVE of that bank, AUTO REFRESH
     - 3
   * - AUTO REFRESH
     - ACTIVE, AUTO REFRESH
     - 9

ACTIVE to ACTIVE in one bank is at least tRAS + tRP = 9 cycles, which covers
tRC. A row is never open longer than one refresh interval, well inside the
tRAS maximum.

SDRAM commands
~~~~~~~~~~~~~~

Record *r* (22 bits) is one burst of 8 words in one bank and row.

.. list-table:: Address mapping
   :header-rows: 1

   * - Field
     - Record address bits
     - Pins
   * - Bank
     - r[1:0]
     - BA[1:0]
   * - Column of word 0
     - r[8:2]
     - A[9:3], A[2:0] = 0
   * - Row
     - r[21:9]
     - A[12:0]

Consecutive records go to consecutive banks, and 512 consecutive records
share one row in each bank. Word *k* of record *r* is SDRAM word address
8\ *r* + *k*.

During rst_sdram CKE is low and the command lines are high. After it, the
controller holds CKE high with COMMAND INHIBIT for 25,000 cycles, then issues
PRECHARGE ALL, 8 AUTO REFRESH commands, and LOAD MODE REGISTER with BA = 0 and
A = 0x033 (burst length 8, sequential, CAS latency 3, burst writes). DQM is
high through LOAD MODE REGISTER and low from the next clock on, except for
masked write words and while the SDRAM domain is in reset.

Rows stay open after an access. A request to an open row is a READ or WRITE
with A10 = 0. A request to another row of an open bank is a PRECHARGE of that
bank, ACTIVE and the burst, and a request to a closed bank is ACTIVE and the
burst. The PRECHARGE and ACTIVE of a request can be issued while the previous
burst is on the data bus. Every 937 cycles an AUTO REFRESH is due. It is
issued after the request in progress, as PRECHARGE ALL (if a bank is open)
followed by AUTO REFRESH, and leaves every bank closed. Refreshes that fall due
while one waits are counted and none is lost.


Register bus
------------

The register bus runs in the host clock domain. Its master is the register
master of the host port, which reaches ``dbf_ctrl`` on the ``hbus_*`` signals
and ``dbf_sdram`` on the ``sbus_*`` signals with the same handshake. The
master holds ``hbus_req`` with ``hbus_we``, a 24-bit word address and 32-bit
write data until ``hbus_ack``, a one-cycle pulse that comes with read data and
a 2-bit status. One request is outstanding at a time, and requests are
executed in the order they are issued.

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

The register master of the host port executes the operations of each command
and the reads of the health unit, one access at a time. Addresses below
0x010000 are answered in the host domain, addresses from 0x090000 to 0x09FFFF
are carried into the SDRAM domain and every other address into the proc
domain, each through its own bridge. An access to a domain in reset is
answered at once with status 1 and never stalls the bus. A bridge that gives
no answer within 1,024 cycles answers status 3 itself.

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
     - capture registers, answered by the capture unit through the capture
       register port. 0x070100 to 0x07FFFF return status 2.
   * - 0x080000 to 0x0800FF
     - proc
     - built-in test (BIT_PATTERN, BIT_TRIGGER_PERIOD)
   * - 0x090000 to 0x09FFFF
     - sdram
     - SDRAM controller and memory test
   * - 0x100000 + 0x10000·k, k = 0 to 3
     - proc
     - receiver link *k*

Host status block
~~~~~~~~~~~~~~~~~

The host status block answers in the host domain, so it can be read when
clk_ref is missing (DR-11). Every address from 0x000000 to 0x00FFFF that is
not listed here returns status 2, and so does a write to a register marked
RO. A register marked WO reads 0. Counters saturate at 2^32 - 1.

Registers marked S belong to the host service domain and return to their
reset values when SOFT_RESET[1] is written. The others are reset only with
the host PLL, together with the command path.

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
     - 0x0F3F
     - domain in reset, bit map below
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
   * - 0x06
     - SOFT_RESET
     - WO
     - 0
     - write 1 to a bit of the bit map below to reset that domain, other
       bits are ignored
   * - 0x10 to 0x17
     - HEALTH_SNAPSHOT
     - RO, S
     - 0
     - eight-word summary of the last health report (specification,
       Health report and built-in test)
   * - 0x20
     - MAC_HIGH
     - RW
     - 0x000002DB
     - [15:0] bits 47 to 32 of the board's MAC address
   * - 0x21
     - MAC_LOW
     - RW
     - 0xF0000001
     - bits 31 to 0 of the board's MAC address
   * - 0x22
     - IP_ADDRESS
     - RW
     - 0xC0A80164
     - the board's IPv4 address (192.168.1.100)
   * - 0x23
     - UDP_PORT
     - RW
     - 0x0000DBF0
     - [15:0] command port (56,304); health reports leave from UDP_PORT + 1,
       readout datagrams from UDP_PORT + 2
   * - 0x24
     - ETH_LINK
     - RO
     - 0
     - [0] link up, [2:1] speed (2 = 1,000 Mb/s), [3] full duplex, from the
       RGMII in-band status
   * - 0x25
     - ETH_CLEAR
     - WO
     - 0
     - any value clears the Ethernet counters
   * - 0x30
     - HEALTH_INTERVAL
     - RW, S
     - 1,000
     - [15:0] milliseconds between health reports, 0 stops them
   * - 0x31
     - HEALTH_PORT
     - RW, S
     - 0
     - [15:0] destination port of health reports, 0 sends them to the
       session host's command source port
   * - 0x32
     - HEALTH_REPORTS
     - RO, S
     - 0
     - health reports sent
   * - 0x40 to 0x4F
     - ETH_COUNT 0 to 15
     - RO, S
     - 0
     - Ethernet counters, meaning by index in the Ethernet layer's counter
       table
   * - 0x50
     - MDIO_CONTROL
     - RW, S
     - 0
     - [15:0] write data, [20:16] register, [25:21] PHY address, [26] 1
       write, 0 read, [31] write 1 to start the access (reads 0). A start
       while MDIO_STATUS[16] is set or [18] is clear is refused with
       status 2 and the register is unchanged
   * - 0x51
     - MDIO_STATUS
     - RO, S
     - 0
     - [15:0] data of the last read, [16] busy, [17] done (the last access
       has ended, cleared by a start), [18] PHY ready for management
       accesses, [19] level of phy_reset_n
   * - 0x52
     - PHY_INTERRUPT
     - RW, S
     - 0
     - [0] phy_int_n asserted now, [1] phy_int_n asserted since the last
       clear, write 1 to [1] to clear it
   * - 0x60
     - READOUT_ADDRESS
     - RW, S
     - 0
     - [24:3] SDRAM word address of the first word, [2:0] read 0
   * - 0x61
     - READOUT_WORDS
     - RW, S
     - 0
     - [25:3] number of words, [2:0] read 0
   * - 0x62
     - READOUT_CONTROL
     - WO, S
     - 0
     - write 1 to [0] to start a readout of READOUT_WORDS words from
       READOUT_ADDRESS. The start is refused with status 2 while
       READOUT_STATUS[0] is set or READOUT_WORDS is 0
   * - 0x63
     - READOUT_STATUS
     - RO, S
     - 0
     - [0] busy (from the start write until the readout engine has sent its
       last datagram), [1] no session, so readout datagrams wait
   * - 0x64
     - READOUT_SENT
     - RO, S
     - 0
     - data words handed to the transmitter since the last start, including
       those of a datagram discarded by an SDRAM reset
   * - 0x68
     - SESSION_STATUS
     - RO
     - 0x00000002
     - [0] session open, [1] datagram lifetime after a reset of the host
       port, no command is answered, [31:16] session identifier
   * - 0x69
     - SESSION_SEQUENCE
     - RO
     - 0
     - next expected sequence number
   * - 0x6A
     - SESSION_HOST_IP
     - RO
     - 0
     - IPv4 address of the session host, taken from its open
   * - 0x6B
     - SESSION_HOST_PORT
     - RO
     - 0
     - [15:0] UDP source port of the session host's open
   * - 0x70
     - COMMANDS_EXECUTED
     - RO, S
     - 0
     - commands executed, opens included
   * - 0x71
     - COMMANDS_REPEATED
     - RO, S
     - 0
     - repeats answered with the stored response
   * - 0x72
     - COMMANDS_DROPPED
     - RO, S
     - 0
     - commands dropped without a response, for an older or unexpected
       sequence number or during the datagram lifetime after a reset
   * - 0x73
     - COMMANDS_REFUSED
     - RO, S
     - 0
     - commands answered with result 1
   * - 0x74
     - COMMANDS_MALFORMED
     - RO, S
     - 0
     - datagrams dropped as malformed

.. list-table:: Domain bit map of DOMAIN_RESET and SOFT_RESET
   :header-rows: 1

   * - Bit
     - Domain
   * - 0
     - proc
   * - 1
     - host service: health, readout registers, MDIO, counters
   * - 2
     - Ethernet receive (rgmii_rxc)
   * - 3
     - sdram
   * - 4
     - output link H
   * - 5
     - output link V
   * - 8 + *k*
     - receiver link *k*, *k* = 0 to 3

SOFT_RESET has no bit for the command path (MAC, UDP layer, command channel,
register master and the registers without S), which only the host PLL resets,
so a soft reset never cuts the path that carries its own command. A write of
SOFT_RESET is answered with status 0. The host service reset starts once no
health report or readout datagram is in the transmitter and lasts 16 cycles.
It does not pulse phy_reset_n, because the PHY carries the command path. The
command that writes SOFT_RESET[1] may or may not be counted in
COMMANDS_EXECUTED.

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
     - 0xFFFFFFFF
     - PRT count of the last accepted trigger, all ones until the first
       accepted trigger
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
     - PRTs repeated at a boundary (flag 1)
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
     - DELAYF taps used while CONTROL[1] is set, [6:0] lane 0, [14:8] lane 1,
       [22:16] lane 2, [30:24] lane 3
   * - 1
     - STATUS
     - RO
     - 0
     - [31:16] CRC errors (saturating, cleared when the link trains),
       [2:1] bit alignment, [0] word locked
   * - 2
     - CONTROL
     - RW
     - 0
     - [0] write 1 to resynchronize the link, reads 0. [1] host-set delays:
       0 trains the lanes, 1 uses LANE_DELAY. Clearing [1] trains the link
       again.
   * - 3
     - EYE_STATUS_01
     - RO
     - 0
     - lane 0 in [15:0], lane 1 in [31:16], each as below
   * - 4
     - EYE_STATUS_23
     - RO
     - 0
     - lane 2 in [15:0], lane 3 in [31:16], each as below
   * - 5
     - HEALTH_RECORDS
     - RO
     - 0
     - [15:0] complete health records received since the proc reset, wrapping
   * - 0x10 to 0x1F
     - HEALTH_RECORD
     - RO
     - 0
     - [15:0] status word 0 to 15 of a health record (specification, Health
       report and built-in test). Word 0 (offset 0x10) is that of the last
       complete record, and its read holds that record: words 1 to 15 return
       the record held until word 0 is read again. 0 until the first record
       completes, and words 1 to 15 are 0 until a read of word 0 has found one

Offsets 6 to 0xF and above 0x1F return status 2, and so does a write to a
read-only register.

.. list-table:: Lane field of EYE_STATUS
   :header-rows: 1

   * - Bits
     - Content
   * - [15]
     - trained: the last sweep found an eye on this lane and its tap is in
       use. 0 while the link trains and while CONTROL[1] is set.
   * - [14:8]
     - DELAYF tap in use (the trained tap, or the LANE_DELAY tap reached
       while CONTROL[1] is set)
   * - [7:0]
     - width in taps of the eye in use, a multiple of 4. An eye with one
       edge out of the tap range reports the part inside it. 0 while
       CONTROL[1] is set.

EYE_STATUS follows the rx domain through a handshake, so it is a few rx and
proc cycles old. It reads 0 while a link trains and keeps the values of the
last training while the forwarded clock is absent.

``dbf_ctrl`` drives CONTROL[1] of each receiver link on
``rx_delay_manual[3:0]`` and takes the eye status on ``rx_eye[3:0][63:0]``
(lane *l* of link *k* in ``[16l+15:16l]`` as {trained, tap[6:0], width[7:0]}).

Capture registers
~~~~~~~~~~~~~~~~~

Word addresses 0x070000 + offset, in the proc domain. The tap selection and
the length are taken when a capture starts and hold until it ends, so a write
to them during a capture applies to the next one. Every other offset returns
status 2, and so does a write to a read-only register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - CAPTURE_CONTROL
     - RW
     - 0
     - [0] arm, write 1 to arm, reads 1 while armed or running, [1] ring
       mode, [2] write 1 to stop, reads 0, [3] start at the dwell capture
       trigger instead of the next line start
   * - 0x01
     - CAPTURE_TAPS
     - RW
     - 0x03020100
     - tap numbers (0 to 63) of slots 0 to 3, 8 bits each, slot 0 in [7:0],
       bits [7:6] of each byte ignored
   * - 0x02
     - CAPTURE_TAPS
     - RW
     - 0x07060504
     - tap numbers of slots 4 to 7
   * - 0x03
     - CAPTURE_LENGTH
     - RW
     - 1,249
     - [10:0] sample records per line, 0 acts as 1 and values above 1,249
       act as 1,249 (reads back as written)
   * - 0x04
     - CAPTURE_STOP_DWELL
     - RW
     - 0
     - [15:0] dwell number that stops a ring capture, [16] enable
   * - 0x05
     - CAPTURE_POST_LINES
     - RW
     - 0
     - [15:0] lines recorded after the stop condition
   * - 0x06
     - CAPTURE_STATUS
     - RO
     - 0
     - [0] armed, [1] running, [2] stopped, [3] wrapped, [4] a record burst
       was lost since the start, [5] record FIFO ready (proc and sdram out
       of reset)
   * - 0x07
     - CAPTURE_WRITE_POINTER
     - RO
     - 0
     - [21:0] record address that follows the region of the last line whose
       marker has been queued
   * - 0x08
     - CAPTURE_LINES
     - RO
     - 0
     - markers queued since the capture started
   * - 0x09
     - CAPTURE_LOST
     - RO
     - 0
     - record bursts dropped since the capture started (a sample part, a
       compressed part or a marker counts one each), saturating

Arming clears CAPTURE_STATUS[4:2], CAPTURE_WRITE_POINTER, CAPTURE_LINES and
CAPTURE_LOST. The output ``capture_armed`` to the SDRAM domain is
CAPTURE_STATUS[0] or [1].

Capture memory layout
~~~~~~~~~~~~~~~~~~~~~

A record is 8 words of 32 bits at record address *r* (0 to 4,194,303), which
is SDRAM word address 8\ *r*. Word *s* of a record is tap slot *s*. Each
captured line takes a region of R = 1 + CAPTURE_LENGTH records. The marker is
at the region start *P* and sample record *m* at *P* + 1 + *m*. The first line
of a capture has *P* = 0 and each later line starts where the region before
it ends. In one-shot mode a line whose region would pass record 4,194,303 is
not captured and the capture stops. In ring mode that line starts at *P* = 0
instead (CAPTURE_STATUS[3] is set), so a region is never split across the
wrap.

.. list-table:: Marker record
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - 0xDBFC0000 + CAPTURE_LENGTH (the value in use, 1 to 1,249)
   * - 1
     - PRT count
   * - 2
     - [31:16] 0, [15:0] dwell number
   * - 3
     - sample count *B* of the line
   * - 4
     - tap numbers of slots 0 to 3, 8 bits each, slot 0 in [7:0]
   * - 5
     - tap numbers of slots 4 to 7
   * - 6
     - [31:16] status flags of the line-end frame, [15:10] 0, [9] line cut
       short, [8] record loss, [7:4] link mask at line end, [3:0] link mask
       at line start
   * - 7
     - sum of the region sizes of the lines captured before this one since
       the capture started, modulo 2^32

Sample record *m* holds, in a slot with an element or beam tap (0 to 47),
board sample *B* + *m* as ``{I[15:0], Q[15:0]}``, and in a slot with a
compressed tap (48 to 63) gate *m* of that beam, or 0 for *m* of 1,024 and
above. The marker is written last, after every other record of its region has
been queued.

Marker word 6 bit 8 (record loss) is set when any record burst of the capture
was dropped after the previous marker was queued, because the record FIFO was
full or not ready or a newer burst of its kind came first. Bit 9 (line cut short) is set when the next line's sample *B* reached the
element bus before this line's last sample record. The sample records of this
line from *m* = *B*\ :sub:`next` - *B* on are then not written (their compressed
slots for gates below 1,024 still are), and the next line's marker gives
*B*\ :sub:`next`. This happens only when the PRT is shorter than
CAPTURE_LENGTH + 1 samples.

Capture start and stop
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - Write CAPTURE_CONTROL with [0] set while not armed or running
     - Armed. The tap selection, length and mode are taken at the start.
   * - Line start while armed and CAPTURE_CONTROL[3] clear
     - The capture starts with this line.
   * - Line start while armed, CAPTURE_CONTROL[3] set, and the line is the
       first line of a dwell whose descriptor has word 2 bit 26 set
     - The capture starts with this line.
   * - Line start in one-shot mode whose region would pass the end of memory
     - The line is not captured and the capture stops.
   * - Line start in ring mode with CAPTURE_STOP_DWELL[16] set and the line's
       dwell number equal to CAPTURE_STOP_DWELL[15:0]
     - The line is captured, and then CAPTURE_POST_LINES more lines, after
       which the capture stops. Only the first such line counts.
   * - Write CAPTURE_CONTROL with [2] set while running
     - The lines already started are completed, CAPTURE_POST_LINES more
       lines are captured, and the capture stops.
   * - Write CAPTURE_CONTROL with [2] set while armed
     - Disarmed, CAPTURE_STATUS[2] set.

CAPTURE_STATUS[1] (running) stays set until the marker of the last captured
line is queued, and CAPTURE_STATUS[2] (stopped) is set then. A reset of proc
ends a capture without a marker for the lines in flight. A reset of the SDRAM
domain flushes the record FIFO, so the records already in it are lost without
a flag. Bursts offered while the FIFO is not ready are dropped like those that
find it full.

Built-in test registers
~~~~~~~~~~~~~~~~~~~~~~~

Word addresses 0x080000 + offset. HEALTH_INTERVAL is in the host status block
and the SDRAM test registers are in the SDRAM range from 0x090000, so offsets
0 and 3 to 5 return status 2.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x01
     - BIT_PATTERN
     - RW
     - 0
     - [3:0] links replaced by the pattern, [4] 0 ramp, 1 tone
   * - 0x02
     - BIT_TRIGGER_PERIOD
     - RW
     - 0
     - internal trigger period in cycles, counted from the last accepted
       trigger, 0 selects the trigger pin, values below 25,000 act as
       25,000, rounded up to whole samples

SDRAM registers
~~~~~~~~~~~~~~~

Word addresses 0x090000 + offset, in the SDRAM domain behind the register
bridge. An access while the SDRAM domain is in reset is answered with status
1. Other offsets, and writes to read-only registers, return status 2.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - SDRAM_TEST
     - RW
     - 0
     - [0] write 1 to start, reads 0, [1] running, [2] done, [3] failed,
       [4] last start refused (capture armed, or initialization not done),
       [5] aborted because a capture was armed, [8] inverted pattern
   * - 0x01
     - SDRAM_TEST_ERRORS
     - RO
     - 0
     - words that read back wrong in the last test
   * - 0x02
     - SDRAM_TEST_ADDRESS
     - RO
     - 0
     - [24:0] word address of the first wrong word
   * - 0x03
     - SDRAM_TEST_FIRST
     - RW
     - 0
     - [21:0] first record of the test range
   * - 0x04
     - SDRAM_TEST_RECORDS
     - RW
     - 4,194,304
     - [22:0] records in the test range, 0 and values above 4,194,304 act
       as 4,194,304, the range wraps at the end of memory
   * - 0x08
     - SDRAM_STATUS
     - RO
     - 0
     - [0] initialization done, [1] memory test owns the ports, [2]
       capture_armed as seen by the SDRAM domain
   * - 0x09
     - SDRAM_REFRESHES
     - RO
     - 0
     - AUTO REFRESH commands since initialization, wrapping
   * - 0x0A
     - SDRAM_REFRESH_MAX
     - RW
     - 0
     - [15:0] longest interval between two AUTO REFRESH commands in cycles,
       a write clears it

Writes to SDRAM_TEST[8], SDRAM_TEST_FIRST and SDRAM_TEST_RECORDS are ignored
while a test runs. A start clears [5:2], the error count and the address.
The test writes every word of the range with its pattern, then reads the
range back and compares. Word *w* holds {*w*\ [6:0] xor *w*\ [24:18],
*w*\ [24:0]}, inverted when [8] is set, so every word of the memory differs
and a run with each polarity puts both values in every bit.

Ethernet layer
--------------

``dbf_eth`` is the MAC, RGMII, IPv4, ARP, ICMP and UDP layer of the host
port. Its receive MAC runs on rgmii_rxc, and everything else, including every
port below except the RGMII pins, runs on clk_host. It serves only
1000 Mb/s full duplex.

.. list-table:: Ports of dbf_eth (clk_host unless stated)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk_host, rst_host
     - in
     - 1
     - host clock and its synchronous reset
   * - eth_txc
     - in
     - 1
     - clk_host shifted by 90°, drives rgmii_txc only
   * - rgmii_rxc, rgmii_rx_ctl, rgmii_rxd
     - in
     - 1, 1, 4
     - RGMII receive, DDR on rgmii_rxc
   * - rgmii_txc, rgmii_tx_ctl, rgmii_txd
     - out
     - 1, 1, 4
     - RGMII transmit, DDR on clk_host, rgmii_txc from eth_txc
   * - cfg_mac, cfg_ip, cfg_port
     - in
     - 48, 32, 16
     - own MAC address, IPv4 address and command UDP port, held steady
   * - udp_rx_valid, udp_rx_data, udp_rx_last
     - out
     - 1, 32, 1
     - received payload, first payload byte in [31:24]
   * - udp_rx_bytes
     - out
     - 16
     - payload length in bytes
   * - udp_rx_src_mac, udp_rx_src_ip, udp_rx_src_port
     - out
     - 48, 32, 16
     - sender of the datagram
   * - udp_rx_ready
     - in
     - 1
     - the word on udp_rx_data is taken when valid and ready are high
   * - udp_tx_valid, udp_tx_data, udp_tx_last
     - in
     - 1, 32, 1
     - payload to send, first payload byte in [31:24]
   * - udp_tx_drop
     - in
     - 1
     - with udp_tx_last, discards the datagram and counts it as discarded
       (the word that carries it is not part of the payload)
   * - udp_tx_dst_mac, udp_tx_dst_ip, udp_tx_dst_port, udp_tx_src_port
     - in
     - 48, 32, 16, 16
     - addresses of the datagram, sampled with the last word
   * - udp_tx_ready
     - out
     - 1
     - a word is taken when valid and ready are high
   * - eth_link
     - out
     - 4
     - {full duplex, speed[1:0], link up} from the RGMII in-band status
   * - eth_count
     - out
     - 16 x 32
     - event counters, table below
   * - eth_count_clear
     - in
     - 1
     - one-cycle pulse, clears every counter
   * - eth_rx_soft_reset
     - in
     - 1
     - one-cycle pulse, resets the receive clock domain

Receive
~~~~~~~

A datagram is delivered on udp_rx only if its frame passed every check below,
in this order, and each frame that fails is counted once, under the first
check it fails.

.. list-table:: Receive checks
   :header-rows: 1

   * - Stage
     - Check
     - Counter on failure
   * - MAC, at the frame start
     - in-band status shows link up, 1000 Mb/s, full duplex
     - 3
   * - MAC
     - preamble of 0x55 bytes ends in 0xD5, RX_ER never asserted with RX_DV
     - 0
   * - MAC
     - 64 bytes or more from destination address to FCS
     - 1
   * - MAC
     - 1,518 bytes or fewer
     - 2
   * - MAC
     - FCS
     - 0
   * - Receive buffer
     - the whole frame fits
     - 4
   * - Ethernet
     - destination is cfg_mac, or broadcast for ARP
     - 5
   * - Ethernet
     - ethertype 0x0800 or 0x0806
     - 9
   * - IPv4
     - version 4
     - 6
   * - IPv4
     - IHL 5, MF clear, fragment offset 0
     - 7
   * - IPv4
     - header checksum, total length at least 20 and within the frame
     - 6
   * - IPv4
     - destination is cfg_ip
     - 5
   * - IPv4
     - protocol 17 (UDP) or 1 (ICMP)
     - 9
   * - UDP
     - UDP length equals total length − 20 and is at least 8
     - 6
   * - UDP
     - destination port is cfg_port
     - 9
   * - UDP
     - checksum zero or correct
     - 8

Bytes after the IPv4 total length (Ethernet padding) are ignored. A payload
whose length is not a multiple of 4 is delivered with its last word padded
with zero bytes, and an empty datagram is delivered as one zero word with
udp_rx_bytes = 0. udp_rx_bytes and the three source fields are stable from
the first word to the last, and udp_rx_valid may fall between words of a
datagram. Datagrams are delivered in the order their frames arrived. While
udp_rx_ready is low, the datagram stays in the receive buffer and later
frames queue behind it.

An ARP frame to broadcast or to cfg_mac with hardware type 1, protocol type
0x0800, lengths 6 and 4, operation 1 and target address cfg_ip is answered
with an ARP reply to the sender's hardware address. A well-formed ARP frame
whose target address is not cfg_ip counts under 5, and any other ARP frame
that is not answered under 9. An ICMP
message that passes the IPv4 checks, is at least 8 bytes long (counter 6
otherwise) and has a correct checksum (counter 8 otherwise) is answered if it
is an echo request (type 8, code 0), and counted under 9 if it is anything
else. The board sends no ARP request and no ICMP error.

Transmit
~~~~~~~~

udp_tx_ready is high while the buffer slot to be written next is free and no
finished datagram is waiting for the transmitter, and it does not depend on
udp_tx_valid. A datagram carries 1 to 368 words. One of more than 368 words is
taken to its last word and discarded. The payload length is always a
multiple of 4 bytes. Datagrams leave in the order they were taken. Each
frame carries:

.. list-table:: Headers built by the transmitter
   :header-rows: 1

   * - Field
     - Value
   * - Ethernet destination, source, type
     - udp_tx_dst_mac, cfg_mac, 0x0800
   * - IPv4 version and IHL, TOS
     - 0x45, 0
   * - Identification
     - counter from 0 after rst_host, one step per IPv4 frame sent (datagrams
       and echo replies)
   * - Flags and fragment offset
     - DF set, offset 0 (0x4000)
   * - TTL, protocol
     - 64, 17
   * - Source and destination address
     - cfg_ip, udp_tx_dst_ip
   * - UDP ports
     - udp_tx_src_port, udp_tx_dst_port
   * - UDP checksum
     - always computed; a result of 0x0000 is sent as 0xFFFF

No address resolution is made for datagrams: the destination MAC comes from
the port. A frame shorter than 60 bytes is padded with zeros, and the gap
between frames is at least 12 bytes (13 bytes in the simulated burst).
Back-to-back datagrams of 368 words leave at line rate.

The transmitter starts a frame only while eth_link is 1101 (link up,
1000 Mb/s, full duplex). While it is not, datagrams are taken and discarded
(counter 14) and waiting replies are dropped, so the host port never stalls
behind a dead link. A frame already started is finished.

ARP and echo replies are built by the layer itself and leave between
datagrams, never inside one. When a reply and a datagram both wait, the
transmitter alternates between them. The echo reply repeats the identifier,
sequence number and data of the request, carries a new IPv4 header (own
identification, DF, TTL 64, source cfg_ip), and its checksum is the request's
checksum raised by 0x0800 with end-around carry.

Link status, resets and clock loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

eth_link holds the in-band status sent by the PHY while RX_DV and RX_ER are
low (rxd[0] link, rxd[2:1] speed, rxd[3] duplex). It takes a new value only
when two successive clk_host samples agree and the receiver has taken a
status since its last reset. It reads 0 while rst_host is high and while
rgmii_rxc is missing. A soft reset of the receive clock domain does not clear
it: eth_link keeps its last value through the reset and until the receiver
has seen the line idle after the release, 8 rgmii_rxc cycles and the
synchronizer later, so the transmitter goes on sending, the response to the
SOFT_RESET command included. The clock counts as missing when a divided copy
of it (one edge every 4 rgmii_rxc cycles) shows no edge for 1,024 clk_host
cycles (8.2 µs), which is longer than the 1.6 µs between edges at 10 Mb/s.
The PHY must have in-band status enabled, otherwise every frame is refused.

.. list-table:: Resets
   :header-rows: 1

   * - Cause
     - Receive clock domain
     - Host side
   * - rst_host
     - held in reset, released 3 rgmii_rxc cycles after rst_host falls
     - every frame in the receive buffer is dropped, both transmit slots are
       emptied, counters read 0 from 34 cycles after rst_host falls,
       eth_link reads 0
   * - eth_rx_soft_reset pulse
     - held in reset for 16 clk_host cycles and 3 rgmii_rxc cycles
     - frames already in the buffer are kept and delivered, eth_link keeps
       its value
   * - rgmii_rxc missing
     - held in reset until the clock returns
     - eth_link reads 0, the transmitter stays silent

A frame that is being received when the receive domain resets is lost. If
the reset ends before the frame does, the rest of it is seen without a
preamble and counted under 0. A frame whose preamble begins in the first
cycle after the release is received whole, because the line was idle in the
cycle before and the receiver took the in-band status there.

Counters
~~~~~~~~

Every counter is 32 bits and saturates at 0xFFFFFFFF. An event shows in
eth_count at most 40 clk_host cycles after it happens (34 cycles for events
made on clk_host, and up to 6 more for those that cross from rgmii_rxc). Up
to three events of one index within 16 cycles are counted, and the layer
never makes them faster than that. eth_count_clear sets every counter to 0
within 33 cycles, and events in the 16 cycles after the pulse are lost.

.. list-table:: eth_count index
   :header-rows: 1

   * - Index
     - Counts
   * - 0
     - frames with a wrong FCS, with RX_ER, or with a preamble error
   * - 1
     - runts, fewer than 64 bytes
   * - 2
     - oversize frames, more than 1,518 bytes
   * - 3
     - frames refused because the in-band status is not link up, 1000 Mb/s,
       full duplex
   * - 4
     - good frames dropped whole because the receive buffer was full
   * - 5
     - frames for another address (MAC, IPv4 destination or ARP target)
   * - 6
     - IPv4 header errors (version, header checksum, total length, UDP
       length, ICMP shorter than 8 bytes)
   * - 7
     - fragments and frames with IPv4 options
   * - 8
     - UDP or ICMP checksum errors
   * - 9
     - frames to another UDP port, protocol or ethertype, ICMP other than echo
       request, ARP other than a well-formed request
   * - 10
     - ARP replies sent
   * - 11
     - ICMP echo replies sent
   * - 12
     - datagrams received, counted when the last word is taken on udp_rx
   * - 13
     - datagrams sent
   * - 14
     - datagrams discarded by the transmitter (eth_link not 1101, more
       than 368 words, or closed by udp_tx_drop)
   * - 15
     - frames taken from the receive buffer by the host side

Every frame in index 15 is also counted in exactly one of 5 to 9 or 12, or is
an answered ARP or echo request (10, 11), or a request whose reply was
dropped while the link was down.

Capture and SDRAM units
-----------------------

Capture register port
~~~~~~~~~~~~~~~~~~~~~

``dbf_ctrl`` hands every access to 0x070000 to 0x0700FF to the capture unit on
clk_proc and answers the host with the capture unit's status and read data.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - xreg_req
     - out
     - 1
     - one-cycle strobe, one per access
   * - xreg_we
     - out
     - 1
     - write, valid with the strobe and held until the next strobe
   * - xreg_addr
     - out
     - 8
     - word offset in the capture range
   * - xreg_wdata
     - out
     - 32
     - write data
   * - xreg_ack
     - in
     - 1
     - one-cycle answer, in any cycle after the strobe
   * - xreg_rdata
     - in
     - 32
     - read data, valid with xreg_ack
   * - xreg_status
     - in
     - 2
     - bus status of the access (0 OK, 2 DECODE_ERROR), valid with xreg_ack

The capture unit must answer every strobe exactly once. An answer later than
the host time-out (1,024 host cycles, about 1,000 clk_proc cycles) is dropped,
and no new strobe is sent until it has come, so a late answer is never taken
for that of a later access. Accesses outside the capture range are not held up
by an answer that is owed.

Capture unit
~~~~~~~~~~~~

``dbf_capture`` runs on clk_proc and drives the SDRAM write port on clk_sdram.
The parameter MEMORY_RECORDS (default 4,194,304) sets the end of memory for
the region rules, so that a testbench can reach the wrap and the one-shot
stop quickly.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``xreg_*``
     - proc
     - register port of the proc domain, offsets 0x00 to 0xFF, answered one
       cycle after the request
   * - ``ebh_*``, ``ebv_*``
     - proc
     - element buses as at the beamformers (valid, index, i, q, addr)
   * - ``bth_*``, ``btv_*``
     - proc
     - beam taps of ``dbf_beam`` H and V (``bt_valid``, ``bt_beam``,
       ``bt_addr``, ``bt_data``)
   * - ``fbh_*``, ``fbv_*``
     - proc
     - gate frame streams of the H and V lanes (valid, first, data)
   * - ``line_start``, ``line_ctx``
     - proc
     - line start and context as at the lanes
   * - ``line_sample[31:0]``
     - proc
     - sample count *B* of the line, with ``line_start``
   * - ``line_trigger``
     - proc
     - with ``line_start``, the line is the first of a dwell whose
       descriptor has word 2 bit 26 set
   * - ``line_end_valid``, ``line_end_mask``, ``line_end_flags``
     - proc
     - line-end values as at the lanes
   * - ``capture_armed``
     - proc
     - CAPTURE_STATUS[0] or [1], to the SDRAM test refusal
   * - ``wr_req``, ``wr_addr``, ``wr_mask``, ``wr_ack``, ``wr_pop``,
       ``wr_data``
     - sdram
     - SDRAM write port. ``wr_req`` is held with address and mask until
       ``wr_ack``. The eight words of every requested record are ready in
       order before ``wr_req`` rises, so ``wr_pop`` may come at any time
       after it, and a masked-out word is presented as 0.

The beam tap of ``dbf_beam`` presents beam *b* of each beamformer sample on
``bt_data`` in the cycle with ``bt_valid`` and ``bt_beam`` = *b*, beams 0 to 7
on eight consecutive cycles starting one cycle after the engines write the
transpose buffers, with ``bt_addr`` the sample count modulo 512. The capture
unit takes a sample as complete two cycles after beam 7 of the V tap, so every
other element and beam tap of that sample must reach it by then. This holds
when the element buses, both beam taps and the line events reach the unit
with the same delay that they have at the beamformers.

Readout engine
~~~~~~~~~~~~~~

``dbf_readout`` has the ``ro_*`` ports of the host block on clk_host and the
SDRAM read port (``rd_req``, ``rd_addr``, ``rd_ack``, ``rd_valid``,
``rd_data``) on clk_sdram. It raises ``rd_req`` only with room for the eight
words in its FIFO to the host side, and holds it with ``rd_addr`` until
``rd_ack``.

``ro_start``, ``ro_address`` and ``ro_words`` are registered on entry, and the
datagram words leave through a register slice, so ``ro_ready`` reaches no
counter of the engine in the same cycle. ``ro_busy`` is high from the cycle
after ``ro_start`` until the last datagram has left the slice, and
``ro_words_sent`` counts the data words handed to the slice since the last
``ro_start``. A ``ro_start`` while busy is ignored.

A reset of the SDRAM domain during a readout ends it, and ``ro_busy`` falls
with fewer words sent. A datagram already begun is closed by one more word with
``ro_last`` and ``ro_drop`` set, which the transmit arbiter passes on as
``udp_tx_drop``. The Ethernet layer then discards the datagram whole and counts
it with the datagrams discarded, and the arbiter is free for the next one.

SDRAM controller
~~~~~~~~~~~~~~~~

``dbf_sdram`` is the top of the SDRAM domain. All ports except the register
bus run on clk_sdram.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - clk_sdram, rst_sdram
     - in
     - 1
     - 125 MHz domain clock and its synchronous reset
   * - sdram_pin_clk
     - in
     - 1
     - 125 MHz, 180° after clk_sdram, clocks only the ODDRX1F of sdram_clk
   * - clk_host, rst_host
     - in
     - 1
     - host side of the register bridge
   * - sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
       sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_dq
     - pins
     - 57
     - SDRAM pins (External ports)
   * - sbus_req, sbus_we, sbus_addr, sbus_wdata
     - in
     - 1, 1, 24, 32
     - register bus for 0x090000 to 0x09FFFF, clk_host, handshake of the
       register bus
   * - sbus_ack, sbus_rdata, sbus_status
     - out
     - 1, 32, 2
     - acknowledge, read data and status, clk_host
   * - wr_req, wr_addr, wr_mask
     - in
     - 1, 22, 8
     - write request, record address, words to write (bit *k* = word *k*)
   * - wr_ack
     - out
     - 1
     - one-cycle pulse, the write is taken
   * - wr_pop, wr_data
     - out, in
     - 1, 32
     - pops one word of the record being written, first-word-fall-through
   * - rd_req, rd_addr
     - in
     - 1, 22
     - read request and record address
   * - rd_ack
     - out
     - 1
     - one-cycle pulse, the read is taken
   * - rd_valid, rd_data
     - out
     - 1, 32
     - read words, 8 per record in order
   * - capture_armed
     - in
     - 1
     - level from the capture unit (clk_proc), synchronized inside
   * - init_done
     - out
     - 1
     - initialization finished, requests are taken
   * - refresh_count
     - out
     - 32
     - auto refreshes since initialization

.. list-table:: Parameters of ``dbf_sdram``
   :header-rows: 1

   * - Parameter
     - Default
     - Content
   * - INIT_CYCLES
     - 25,000
     - cycles of COMMAND INHIBIT after reset (200 µs), shorter only in
       simulation
   * - REFRESH_INTERVAL
     - 937
     - cycles between refreshes falling due
   * - READ_CAPTURE
     - 4
     - cycles from the launch of a READ on the pins to the capture of its
       first word
   * - READ_DELAY_TAPS
     - 0
     - DELAYG taps in front of the data input registers

A requester raises wr_req (or rd_req) with its address and mask and holds
them until wr_ack (rd_ack). The controller ignores the request lines in the
cycle of the acknowledge, and from the next cycle they must show the next
request or be low. A write and a read offered in the same cycle are taken write
first. Requests are executed in the order they are taken, so a read taken
after a write to the same record returns the new words.

For every taken write, wr_pop is high in exactly 8 consecutive cycles,
starting at least 2 cycles after wr_ack, and the pops of one write end before
those of the next begin (two writes can pop back to back). wr_data must show
word *k* of the record in the *k*-th pop cycle and is consumed at the end of
it. The controller cannot wait for data, so all 8 words must be queued before
wr_req rises. A word whose wr_mask bit is 0 is not written (its DQM is high).

For every taken read, rd_valid is high in exactly 8 consecutive cycles with
words 0 to 7, the first at least 9 cycles after rd_ack. There is no
backpressure, so the requester must have room for the 8 words before it
raises rd_req.

While the memory test runs, requests on both ports are held off (not
acknowledged) and resume when it ends. The test takes the ports only between
requests, after every taken request has finished.

Host datagrams
--------------

Command and response datagrams and their rules are given in the
specification, Host port. The board answers every command it executes, and
every repeat of the last command it executed, with the stored response. It
sends every response to the MAC address, IPv4 address and UDP port that the
command came from, from UDP_PORT. A response with result 1 has words 0 and 1
only, with [7:0] = 0.

A datagram is malformed, dropped without a response and counted in
COMMANDS_MALFORMED when its length is not 8 + 8 *n* bytes for the *n* in
word 1, when *n* is above 64, or when it has the open bit set and *n* is not
0. For HOST_LIFETIME (2 s, 250,000,000 cycles) after the host PLL reset the
board answers no command and counts each well-formed one in COMMANDS_DROPPED.

Health reports and readout datagrams go to the session host, the MAC and IPv4
address and UDP port of the open that started the session in force. The
destination is taken when the datagram starts, so a session opened meanwhile
gets the next one. With no session open neither is sent. A health report is
still built and HEALTH_SNAPSHOT updated, and readout datagrams wait.

.. list-table:: UDP ports
   :header-rows: 1

   * - Datagram
     - Source port
     - Destination port
   * - command
     - host's choice
     - UDP_PORT
   * - response
     - UDP_PORT
     - source port of the command
   * - health report
     - UDP_PORT + 1
     - HEALTH_PORT, or the session host's port when HEALTH_PORT is 0
   * - readout
     - UDP_PORT + 2
     - session host's port

The health report is read over the register bus between commands, never
between the operations of one command. A read that returns a status other
than 0 puts 0 in its word, and the highest status of an item's reads is
reported in word 1.

.. list-table:: Health report (93 words)
   :header-rows: 1

   * - Word
     - Content
     - Item
   * - 0
     - report number, counted from 0 after the host service reset, modulo
       2^32
     -
   * - 1
     - status of item *i* in bits [2i+1:2i], *i* = 0 to 13
     -
   * - 2 to 6
     - PLL_LOCK, CLOCK_ACTIVE, DOMAIN_RESET, PROC_FREQUENCY, ETH_LINK
     - 0
   * - 7 to 16
     - PRT_COUNT, LINK_STATUS, LINK_LATENCY 0 to 3, IGNORED_EDGES,
       MISSING_TRIGGERS, UNDERRUNS, DWELL_STATUS
     - 1
   * - 17 + 19k
     - STATUS of receiver link *k* (offset 1)
     - 2 + 3k
   * - 18 + 19k to 33 + 19k
     - health record words 0 to 15 of receiver link *k* (offsets 0x10 to
       0x1F)
     - 3 + 3k
   * - 34 + 19k, 35 + 19k
     - lane eye status of receiver link *k*, lanes 0 and 1 (offset 3),
       lanes 2 and 3 (offset 4)
     - 4 + 3k

A report starts HEALTH_INTERVAL ms after the previous one started. A report
that takes longer than the interval delays the next, which then starts as
soon as the report in progress has been sent. When HEALTH_INTERVAL is written,
the first report starts at once if the new interval has already passed since
the last report started (or since the host service reset).

Readout datagram
~~~~~~~~~~~~~~~~

A readout of READOUT_WORDS words from SDRAM word address READOUT_ADDRESS
(both multiples of 8) is sent as consecutive datagrams, each holding up to 256
data words. The address wraps from the last word of the memory to word 0.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - SDRAM word address of the first data word of this datagram
   * - 1
     - [15:0] number of data words *n* (8 to 256, a multiple of 8), [31:16] 0
   * - 2 to *n* + 1
     - data words in address order

A lost readout datagram is recovered by writing its range to READOUT_ADDRESS
and READOUT_WORDS and starting again.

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
       A bin read in the cycle of its write gets the new value, as for the
       beam weights. Flag 6 is set in the line-end frame of every line whose
       context names that reference and whose line start came less than
       30,000 cycles before the write, which covers every read of the
       reference by that line.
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
     - Accepted. With CONTROL[1] set the taps move at once, and CRC errors
       that follow can drop the link, which then rejoins by the normal path.
       With CONTROL[1] clear the trained taps stay in use.
   * - CONTROL[1] (clear counters) in the cycle a counter advances
     - The clear wins and the event is not counted.
   * - Access that gets no answer within 1,024 host cycles
     - Answered with status 3. A later access waits until the late answer
       has been withdrawn, and is answered with status 3 if that takes
       another 1,024 cycles.
   * - ARP request during a long readout burst
     - The receive side checks the request and hands it to the transmitter,
       then waits for the reply to be sent before it takes the next frame.
       Frames arriving meanwhile wait in the receive buffer. The transmitter
       finishes the datagram on the wire and sends the ARP reply before the
       next datagram, because a reply and a datagram alternate when both
       wait. The burst is delayed by one ARP frame, 84 byte times (0.67 µs)
       with preamble and gap. An echo request of 1,500 bytes delays it by
       1,538 byte times (12.3 µs) in the same way. A stream of requests can
       take at most every other frame slot from the burst.
   * - Ethernet frame arriving with the receive buffer full
     - The frame is written while room lasts. When a word does not fit, the
       rest of the frame is not written, and at the frame end the write
       pointer returns to the end of the last whole frame, so the frame is
       dropped whole and counted under eth_count index 4 (or under 0 to 2 if
       it also fails a MAC check). Frames already in the buffer are not
       touched, and room freed by the host side while a later frame arrives is
       used by that frame.
   * - Ethernet speed change in the middle of a frame
     - The PHY changes speed only after the link drops. In-band status is
       taken only between frames, so eth_link does not change during a frame.
       The frame under way is cut and is normally counted under index 0 or 1.
       If rgmii_rxc stops for more than 8.2 µs, the receive domain is reset
       and the partial frame is discarded without a count. Frames that start
       while the status shows another speed or half duplex are refused (index
       3). On the transmit side, a frame already started is finished at 1000
       Mb/s timing, no further frame starts until eth_link is 1101 again,
       datagrams taken meanwhile are discarded (index 14), and waiting replies
       are dropped.
   * - TICK_CONTROL write with bit 5 set while links are live
     - Accepted with status 0. Every link from Measure on returns to Locked,
       every line in flight ends with flag 9 and every link in its line-end
       mask, the next two lines are masked and the links are live from the
       third trigger after the write.
   * - TICK_CONTROL write with bit 5 clear while links are live
     - Accepted with status 0. The next accepted trigger places the tick,
       live links stay live, and L_k of every link from Prove on follows the
       move of the tick from that trigger on.
   * - BIT_PATTERN write while a line is in flight
     - Accepted with status 0. The de-skew writes change at once and the line
       mask at the next line start, so the line in flight can mix receiver and
       pattern samples, and a link taken off test is masked from the next line
       start until it is live again.
   * - BIT_TRIGGER_PERIOD write
     - Accepted with status 0. A write of 0 returns to the pin at once. Any
       other value selects the internal trigger, whose first trigger comes
       one period after the last accepted trigger, or on the next possible
       cycle if that time has passed when the write executes.
   * - Capture register access that the capture unit answers late or never
     - Answered with status 3 after 1,024 host cycles. The late answer is
       dropped, and a later capture access waits for it and is answered with
       status 3 if that takes another 1,024 cycles.
   * - Health record read while a newer record completes
     - The read of word 0 holds the last complete record, and words 1 to 15
       come from it while newer records complete, so the 16 words of one pass
       from word 0 come from one record. A newer record that completes in the
       cycle of the word 0 read is not the one held; the next read of word 0
       returns it.
   * - Command arriving during a reset of the host port
     - Lost with the Ethernet layer's buffers. After the reset the board
       answers no command for HOST_LIFETIME.
   * - Response, health report and readout datagram ready together
     - The datagram in progress is finished, then the response, the health
       report and the readout datagram are sent in that order.
   * - Session open while a health report or readout datagram is being sent
     - The datagram in progress goes to the old session host, the next one
       to the new.
   * - SOFT_RESET written while its domain is already in reset
     - Accepted with status 0. The reset is held until 16 cycles after the
       last write.
   * - SOFT_RESET[1] written while a health report or readout datagram is
       being sent
     - The reset waits until the datagram has been sent, so no datagram is
       cut. Readout datagrams wait during the reset.
   * - SDRAM register access that begins within 3 host cycles after the
       SDRAM domain's release
     - Either answered with status 1 and not performed, or performed,
       because the register bridge sees the domain's reset through a
       two-stage synchronizer (1.5 host cycles after the release an access
       was refused, 2.5 host cycles after it one was performed). It is never
       performed in part. An access that begins later is performed.
   * - Capture write or readout read next to an SDRAM soft reset
     - A burst that the controller had begun is finished on the pins with
       the remaining write beats masked, so a record cut by the reset holds
       its new words up to the cut and its old words after it. A request
       acknowledged but not yet begun is dropped. The memory stays
       initialized and refreshed, SDRAM_STATUS[0] stays 1, and a request
       made in the first cycle after the release is taken 2 cycles later.
   * - SOFT_RESET[2] written
     - Accepted with status 0, and the response is sent, because eth_link
       keeps its value through the reset. A command frame that arrives
       during the reset is lost and is sent again by the host.
   * - proc register access that begins within 3 host cycles after the proc
       domain's release
     - Either answered with status 1 and not performed, or performed, as for
       the SDRAM domain, depending also on the phase of clk_proc. An access
       that begins 4 host cycles after the release is performed.
   * - Host register marked S written as the host service reset ends
     - Performed if the write reaches the register after the 16 reset
       cycles, otherwise lost with the register's reset. It is answered with
       status 0 in both cases.
   * - READOUT_CONTROL start while a readout runs
     - Refused with status 2. The readout in progress continues.
   * - SOFT_RESET[3] or a loss of clk_sdram during a readout
     - The readout ends with READOUT_STATUS[0] clear and READOUT_SENT below
       READOUT_WORDS. A datagram being sent is discarded whole, never cut,
       and counted with the datagrams discarded. The host asks again for the
       range from the address of the last whole datagram.
   * - MDIO_CONTROL start while an access runs or before the PHY is ready
     - Refused with status 2.
   * - HEALTH_INTERVAL written while a report is being built
     - The report is finished and the next one follows the new interval,
       counted from the start of the report in progress.
   * - Write to MAC_HIGH, MAC_LOW, IP_ADDRESS or UDP_PORT
     - In effect at once. The response to the command that wrote it is sent
       from the new address or port.
