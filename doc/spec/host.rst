Host port
~~~~~~~~~

The host port is a gigabit Ethernet MAC on RGMII with a request executor behind it.
It runs in three clock domains:

- MAC receive on ``clk_ethernet_rx``, the PHY's receive clock (``ethernet_rx`` domain)
- MAC transmit on ``clk_memory`` (``ethernet_tx`` domain)
- the executor, the register bus master and the register block 0x2000 on ``clk_engine`` (``host`` domain)

A request frame is checked and packed into 64-bit words in the receive domain, crosses to ``clk_engine`` in a ``cdc_fifo`` and is written into a receive ring in block RAM.
A frame is kept only when its FCS is good, its size is legal and it is addressed to the port.
The executor then takes the kept frames one at a time and in order.
Memory and doorbell requests go to the engine on the host request stream, and register requests go out on the register bus.
Each response is built in one of two response slots and streamed through a second ``cdc_fifo`` to the transmit MAC.

Only 1000 Mb/s is supported. There is no autonegotiation logic, so the PHY must be strapped or set up over MDIO for 1000BASE-T.

RGMII and I/O cells
^^^^^^^^^^^^^^^^^^^

``rgmii_rx_clock`` enters on PCLKT6_0 and clocks the receive domain directly.
Every receive data and control pin has an IDDRX1F on that clock.
Output Q0 carries the rising-edge sample (RXD[3:0] and RX_DV) and Q1 the falling-edge sample (RXD[7:4] and RX_DV xor RX_ER), so each receive cycle gives one byte.

The transmit pins have an ODDRX1F on ``clk_memory``, with D0 (low nibble, TX_EN) sent while the clock is high and D1 (high nibble, TX_EN xor TX_ER) while it is low.
``rgmii_tx_clock`` is forwarded through an ODDRX1F with D0 = 1 and D1 = 0, so it leaves the chip through the same cell type as the data and edge aligned with it.

We assume a PHY that adds the RGMII clock delay internally in both directions (RGMII-ID).
Without it the receive clock would need a delay line and the transmit clock a 90 degree PLL output, and neither is built.

I/O timing budget
^^^^^^^^^^^^^^^^^

Each data bit has half a period (4.0 ns at 125 MHz) between edges.
Figures marked *assumed* are not yet checked against the PHY and device data sheets or the board.

.. list-table:: Receive, per edge (PHY to FPGA)
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - data valid around RXC at the PHY pins, PHY delay on (*assumed*, RGMII v2.0 transmitter with internal delay)
     - 1.20
     - 1.20
   * - RXC to RXD trace skew (*assumed*, matched lengths)
     - -0.10
     - -0.10
   * - IDDRX1F window with the clock on a PCLK pin (*assumed*, device data sheet, grade 7)
     - -0.52
     - -0.52
   * - margin
     - 0.58
     - 0.58

.. list-table:: Transmit, per edge (FPGA to PHY)
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - clock delay added by the PHY, 1.5 to 2.5 ns (*assumed*), against the 4.0 ns bit
     - 1.50
     - 1.50
   * - TXC to TXD skew at the FPGA pins, same ODDRX1F path (*assumed*)
     - -0.25
     - -0.25
   * - TXC to TXD trace skew (*assumed*)
     - -0.10
     - -0.10
   * - PHY receiver setup and hold (RGMII v2.0)
     - -1.00
     - -1.00
   * - margin
     - 0.15
     - 0.15

The transmit setup margin is taken at the shortest PHY delay and the hold margin at the longest (4.0 - 2.5 = 1.5 ns).
The margins are small, so the board must match the RGMII traces to 0.1 ns and the pin skews must be read from the routed design before a release.

MAC receive
^^^^^^^^^^^

The receiver waits for RX_DV and skips preamble bytes (0x55) until the start frame delimiter (0xD5).
The preamble may be shorter than seven bytes or missing.
A byte other than 0x55 or 0xD5 before the delimiter makes the receiver ignore the rest of that carrier.

Frame bytes are counted and run through CRC-32 from the destination address to the end of the FCS.
A good frame leaves the register at the residue 0xDEBB20E3.
The last four bytes are held back, so the FCS never reaches the ring.

.. list-table:: Frame sizes (bytes with FCS)
   :header-rows: 1

   * - Limit
     - Value
     - Derivation
   * - minimum
     - 64
     - Ethernet minimum, a request without data is padded to it
   * - maximum
     - 1,054
     - 14 Ethernet header + 12 request header + 1,024 data + 4 FCS

Every frame ends in one of the outcomes below, and only an accepted frame is answered.

.. list-table:: Receive outcomes
   :header-rows: 1

   * - Condition, first that applies
     - Outcome
     - Counter
   * - a word lost in a crossing reset
     - dropped
     - ``FRAMES_DROPPED``
   * - shorter than 64 or longer than 1,054 bytes
     - dropped
     - ``SIZE_ERRORS``
   * - bad FCS, or RX_ER during the frame
     - dropped
     - ``FCS_ERRORS``
   * - destination neither the port's own address nor broadcast, or EtherType not 0x88B5
     - ignored
     - ``FRAMES_IGNORED``
   * - receive ring or frame queue full
     - dropped
     - ``FRAMES_DROPPED``
   * - otherwise
     - accepted
     - ``FRAMES_RECEIVED``

The port's own address is held in ``MAC_HIGH`` and ``MAC_LOW`` and is 02:57:4E:49:43:00 after reset.
Broadcast is accepted so that a host can reach a board before it knows the board's address.
A response always goes to the source address of its request, from the port's own address.

Receive ring
^^^^^^^^^^^^

The receiver packs bytes into 64-bit words, lowest lane first.
Words 0 to 3 hold frame bytes 0 to 25 (the Ethernet and request headers).
The data field starts in word 4 at lane ``address mod 8``, taken from the low address byte, so the ring holds write data already aligned to node-memory words and its words go to the engine unchanged as data beats.
Register values sit the same way (at lane 0 or 4).

The ring has 512 words (4 KB, two DP16KD).
A frame of ``n`` bytes without FCS takes ``4 + ceil((address mod 8 + n - 26) / 8)`` words, which is at most 133, so the ring holds three maximum frames or 56 minimum frames.
A queue of 16 frame records (start word and byte count) points at the kept frames.
The receiver writes a frame at once and rewinds the ring to the frame's start if the frame is dropped or ignored, so a frame is visible to the executor only after its FCS has been checked.

Request execution
^^^^^^^^^^^^^^^^^

The executor reads words 0 to 2 of the oldest kept frame, decides the outcome, executes the request if it is due, writes the response header into a free slot, hands the slot to the sender and frees the frame.
It takes the next frame only when a slot is free, the engine channel is idle and no register access is outstanding.

The sequence rules of the host-port frame section apply.
Where that section leaves a choice, we made the following decisions:

- ``SYNC`` is accepted with any sequence number. It sets the expected number to its own plus one, clears the status cache and then records itself in the cache. A ``SYNC`` whose number is in the window and whose cache entry is a ``SYNC`` is a retransmission and is answered ``OK`` without effect.
- The cache entry of a sequence number is written when the expected number advances past it. It records whether the request was state-changing and whether it ended ``OK`` or ``ADDRESS_ERROR``, which are the only statuses that advance. A read leaves the entry empty.
- A state-changing retransmission whose cache entry is empty or holds a ``SYNC`` is answered ``OUT_OF_ORDER``.
- An unknown opcode is answered ``ADDRESS_ERROR``, is counted as state-changing and advances the expected number.
- A write or doorbell whose frame holds fewer data bytes than its ``length`` is answered ``ADDRESS_ERROR``.
- A register request must be 4-byte aligned, a multiple of 4 bytes long and must not cross a 2 KB boundary, so it stays inside one register block.

The checks run in this order for every accepted frame, and the first that applies gives the status.

.. list-table:: Request outcomes
   :header-rows: 1

   * - Condition
     - Status
     - Executed
     - Expected number
   * - ``SYNC`` retransmission (in the window, cached ``SYNC``)
     - ``OK``
     - no
     - kept
   * - other ``SYNC``
     - ``OK``
     - yes
     - set to sequence + 1
   * - no ``SYNC`` since the host domain was reset
     - ``UNSYNCED``
     - no
     - kept
   * - expected number, or a read within the 16 before it, with a bad opcode, length, address or data size
     - ``ADDRESS_ERROR``
     - no
     - advances if expected
   * - as above, target domain in reset (see below)
     - ``BUSY``
     - no
     - kept
   * - as above, executed
     - the target's status (``OK``, ``ADDRESS_ERROR``, ``BUSY``, ``MEMORY_ERROR``, ``QUEUE_FULL``)
     - yes
     - advances on ``OK`` and ``ADDRESS_ERROR`` if expected
   * - state-changing, within the 16 before the expected number, cached
     - cached status
     - no
     - kept
   * - state-changing, within the 16, not cached
     - ``OUT_OF_ORDER``
     - no
     - kept
   * - any other number
     - ``OUT_OF_ORDER``
     - no
     - kept

A target is in reset when its ``domain_in_reset`` bit is set as the request is decided.

- memory reads and writes: the ``engine`` or ``memory`` domain
- doorbells: the ``engine`` domain
- registers 0x1000 to 0x1FFF and 0x4000 to 0x7FFF: the ``engine`` domain
- any register that acknowledges with ``register_busy``

Register requests are executed one register at a time, in address order, each with one bus access.
An access that ends with ``register_error`` or ``register_busy`` stops the request, and registers before it stay written.
A reset of the target that starts during a memory, doorbell or register request turns its answer into ``BUSY`` (or ``MEMORY_ERROR`` from the engine), and the host must resend the request whole.

The engine's answer to a memory write comes only after every SDRAM burst is acknowledged, so a doorbell that follows a write is never executed before the write is complete.
A write that fails in a memory-domain reset is answered ``MEMORY_ERROR`` and does not advance the expected number, so the doorbell behind it gets ``OUT_OF_ORDER`` until the host resends the write.
Because ``BUSY`` and ``MEMORY_ERROR`` are never cached, the resent write is executed again.

Responses
^^^^^^^^^

A response carries the request's sequence number, opcode, address and length with the outcome in ``status``.
Read data follows the header only when the status is ``OK``, and then it holds exactly ``length`` bytes.
Register values are big-endian, as in the request.

MAC transmit
^^^^^^^^^^^^

The transmitter sends seven preamble bytes and the delimiter, the response bytes, zero padding up to 60 bytes and the FCS, and then stays idle for a gap of 12 bytes.
Responses therefore leave as frames of 64 to 1,054 bytes.
The sender streams a slot at one word per ``clk_engine`` cycle, which is faster than the 8 ``clk_memory`` cycles that a word takes on the wire, so the transmitter does not run dry unless the crossing is reset.
If it does run dry in a frame, it sends one byte with TX_ER set and ends the frame, so the PHY sends an error symbol and the host drops the frame.

Register block
^^^^^^^^^^^^^^

.. list-table:: Host port registers (block 0x2000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x2000
     - ``MAC_HIGH``
     - RW
     - bits 15:0 own address bytes 0 and 1 (byte 0 in bits 15:8), reset 0x0257
   * - 0x2004
     - ``MAC_LOW``
     - RW
     - own address bytes 2 to 5 (byte 2 in bits 31:24), reset 0x4E49_4300
   * - 0x2008
     - ``CONTROL``
     - RW
     - bit 0 ``PHY_RESET`` holds ``phy_reset_n`` low while set, reset 0
   * - 0x200C
     - ``STATUS``
     - RO
     - bit 0 synchronized (a ``SYNC`` was received), bits 31:16 expected sequence number
   * - 0x2010
     - ``MDIO_COMMAND``
     - RW
     - bits 15:0 write data, 20:16 register, 25:21 PHY address, 26 read (1) or write (0). A write starts a clause 22 access and is ignored while one is running
   * - 0x2014
     - ``MDIO_STATUS``
     - RO
     - bit 31 busy, bits 15:0 data of the last read
   * - 0x2020
     - ``FRAMES_RECEIVED``
     - RO
     - frames accepted for execution
   * - 0x2024
     - ``FCS_ERRORS``
     - RO
     - frames dropped for a bad FCS or RX_ER
   * - 0x2028
     - ``SIZE_ERRORS``
     - RO
     - frames dropped for their size
   * - 0x202C
     - ``FRAMES_IGNORED``
     - RO
     - good frames for another address or EtherType
   * - 0x2030
     - ``FRAMES_DROPPED``
     - RO
     - good frames lost to a full ring or queue or to a crossing reset
   * - 0x2034
     - ``REQUESTS``
     - RO
     - requests answered
   * - 0x2038
     - ``REQUESTS_REFUSED``
     - RO
     - requests answered with any status but ``OK``
   * - 0x203C
     - ``RETRANSMISSIONS``
     - RO
     - requests within the 16 before the expected number
   * - 0x2040
     - ``FRAMES_SENT``
     - RO
     - responses handed whole to the transmitter

Counters are 32 bits, wrap, and are cleared only by a host-domain reset.
Writes to read-only registers are ignored, and any other address in the block answers ``register_error``.

MDC runs at ``clk_engine`` / 24 (2.08 MHz), below the 2.5 MHz limit of clause 22.
A frame is 32 preamble bits and 32 command bits, so an access takes 30.7 us.
``mdio_out`` changes while MDC is low, and read data is sampled just before MDC rises, through a two-flop synchronizer.
``mdio_drive`` is low during the turnaround and data bits of a read.

Resets
^^^^^^

The ``ethernet_rx`` reset is made inside the port from ``reset_request_ethernet_rx`` by a ``reset_sync`` on the receive clock.
The port reports it on ``ethernet_rx_in_reset`` and reports a running receive clock on ``ethernet_rx_clock_present``, which falls after 127 ``clk_engine`` cycles (2.5 us) without a clock.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect in the host port
   * - ``host``
     - Executor, ring, slots, registers and counters are cleared, and every request gets ``UNSYNCED`` until a ``SYNC``. The engine channel and the register bus master are reset by the board only. They finish a request that is being sent to the engine with beats whose byte enables are all clear, take and drop its response, and finish an open register access, so the engine and the units never see a half request.
   * - ``engine``
     - Memory, doorbell and engine-register requests are answered ``BUSY``. A request in flight is abandoned at once and answered ``BUSY``.
   * - ``memory``
     - Memory requests are answered ``BUSY``. A write in flight that loses data is answered ``MEMORY_ERROR`` by the engine.
   * - ``ethernet_rx``
     - The frame being received is lost. The crossing is flushed, and an open frame in the ring is rewound.
   * - ``ethernet_tx``
     - A response that was partly handed over is dropped and its slot freed. A response not yet started waits. The transmitter drops crossing entries until the first word of a frame, so a cut frame never restarts in the middle.

Clock crossings
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cell
     - Contents
   * - ``clk_ethernet_rx``
     - ``clk_engine``
     - ``cdc_fifo``, 66 bits, 16 entries
     - frame words and end-of-frame status
   * - ``clk_engine``
     - ``clk_memory``
     - ``cdc_fifo``, 72 bits, 16 entries
     - response words with first and last flags and byte lanes
   * - ``clk_ethernet_rx``
     - ``clk_engine``
     - ``sync_level``
     - receive domain out of reset, receive clock divided by 16
   * - ``reset_host`` (asynchronous assertion)
     - ``clk_engine``
     - ``sync_level``
     - host domain in reset, for the engine channel and the register block
   * - ``mdio_in`` pin
     - ``clk_engine``
     - ``sync_level``
     - MDIO read data
   * - ``reset_request_ethernet_rx``, ``chip_reset_engine``
     - ``clk_ethernet_rx``
     - ``reset_sync``
     - receive domain and receive chip resets

Sizes and rates
^^^^^^^^^^^^^^^

The port uses four DP16KD, two for the receive ring and two for the response slots (2 x 256 words).
A slot holds a maximum response of 133 words, so one response can be sent while the next request executes.

At the rate target the host sends 2.15 M work-queue entries per second in 1 KB doorbells, which is 67,200 frames of 1,074 byte times (8.59 us with preamble and gap), or 58% of the receive line.
It reads 275 Mb/s of completion entries in 1 KB reads, which is 33,600 responses of 8.59 us, or 29% of the transmit line.
We estimate the executor at about 150 ``clk_engine`` cycles per doorbell and 130 cycles plus the engine's read time per read, so it is busy for less than half of the time.
