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

Only 1000 Mb/s is supported, and the interface document states what the PHY must provide.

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
The margins are small, so the board must match the RGMII traces to 0.1 ns and the pin skews must be read from the routed design.
The release run did not read them: the RGMII registers sit in the I/O cells (IDDRX1F, ODDRX1F), nextpnr reports no clock-to-pad or pad-to-pad figure for them, and the skews of the tables stay assumed.
The routed figures of the release that touch this interface are its crossings (``rgmii_rx_clock`` to ``clk_engine`` and back, ``runs/release_1.0.md``).

MAC receive
^^^^^^^^^^^

The receiver waits for RX_DV and skips preamble bytes (0x55) until the start frame delimiter (0xD5).
The preamble may be shorter than seven bytes or missing.
A byte other than 0x55 or 0xD5 before the delimiter makes the receiver ignore the rest of that carrier.

Frame bytes are counted and run through CRC-32 from the destination address to the end of the FCS.
A good frame leaves the register at the residue 0xDEBB20E3.
The last four bytes are held back, so the FCS never reaches the ring.

The frame sizes, the receive outcomes with their counters and the port's own address are given in the Host port section of the Queue-pair engine prototype interface.

Receive ring
^^^^^^^^^^^^

The receiver packs bytes into 64-bit words, lowest lane first.
Words 0 to 3 hold frame bytes 0 to 25 (the Ethernet and request headers).
The data field starts in word 4 at lane ``address mod 8``, taken from the low address byte, so the ring holds write data already aligned to node-memory words and its words go to the engine unchanged as data beats.
Register values sit the same way (at lane 0 or 4).

A completed word enters the crossing one cycle after its last byte, from the word register, which still holds it while the next byte is packed.
That keeps the lane multiplexer out of the path into the crossing.
The receiver compares each incoming byte with the preamble and delimiter values as it registers it, and it knows a cycle ahead from the capture cells whether the next byte belongs to the frame, so the frame state and the packer see single flags.
The packer also keeps the header positions in flops instead of comparing its byte index.
The byte count of the end entry is taken in a register at the end of the frame.

The ring has 512 words (4 KB, two DP16KD).
A frame of ``n`` bytes without FCS takes ``4 + ceil((address mod 8 + n - 26) / 8)`` words, which is at most 133, so the ring holds three maximum frames or 56 minimum frames.
A queue of 16 frame records (start word and byte count) points at the kept frames.
The receiver writes a frame at once and rewinds the ring to the frame's start if the frame is dropped or ignored, so a frame is visible to the executor only after its FCS has been checked.

Request execution
^^^^^^^^^^^^^^^^^

The executor reads words 0 to 2 of the oldest kept frame, decides the outcome, executes the request if it is due, writes the response header into a free slot, hands the slot to the sender and frees the frame.
It takes the next frame only when a slot is free and no register access is outstanding.

A counter starts when the executor offers beat 0 of a memory or doorbell request to the engine channel.
If the last response beat has not arrived after 32,768 cycles (``ENGINE_TIMEOUT_CYCLES``), the executor writes a ``TIMEOUT`` response and tells the channel to abandon the request.
The channel then behaves as after a host-domain reset.
It sends the remaining beats with clear byte enables, and it takes and drops the response.
While it still owes that response, it reports itself busy, and the executor answers memory and doorbell requests ``BUSY`` instead of waiting for it.
An engine reset clears the channel.
The bound and its arithmetic are those of the register interconnect (see `Register interconnect`_), because a host memory request waits behind the same SDRAM initialization as the completion block.
A register access answered with ``master_error`` and ``master_busy`` both high has timed out in the interconnect and ends the request with ``TIMEOUT``.

The sequence window, the status cache, the ``SYNC`` rules, the order of the request checks and the targets that answer ``BUSY`` are given in the Host port section of the interface document.

A register request makes one bus access per register.

MAC transmit
^^^^^^^^^^^^

The transmitter frames each response as the Host port section of the interface document gives.
It holds two crossing entries in a ring of two slots, so ``entry_ready`` comes from a flop.
The free slot takes the crossing's data in every cycle, and ``read_valid`` only moves the write pointer of the ring.
The frame state moves only the read side.
The control fields of the head entry, the end of the current word and the state decodes that load the next word are kept in flops of their own, so the slot multiplexer and the state decode stay out of the wide load of the word register.
The sender streams a slot at one word per ``clk_engine`` cycle, which is faster than the 8 ``clk_memory`` cycles that a word takes on the wire, so the transmitter does not run dry unless the crossing is reset.
If it does run dry in a frame, it ends the frame with TX_ER as the interface document gives, and the PHY sends an error symbol.

Register block
^^^^^^^^^^^^^^

The registers of block 0x2000 are given in the Registers section of the interface document.

MDC runs at ``clk_engine`` / 24, which keeps it below the 2.5 MHz limit of clause 22, and the interface document gives the access time.
``mdio_out`` changes while MDC is low, and read data is sampled just before MDC rises, through a two-flop synchronizer.
``mdio_drive`` is low during the turnaround and data bits of a read.

Host port resets
^^^^^^^^^^^^^^^^

The ``ethernet_rx`` reset is made inside the port by a ``reset_in_step`` on the receive clock (``u_rx_reset``).
The chip copy ``chip_reset_request_ethernet_rx`` sets it at once, and ``reset_request_ethernet_rx`` enters through its first flop, so a soft reset asserts on a receive clock edge.
The write side of the receive crossing reads that flop itself as its domain reset, and the MAC is cleared through a copy one flop later (``reset_mac_rx``), so the gate net keeps few loads and no entry is taken while the MAC's flops clear.
The port reports the reset on ``ethernet_rx_in_reset`` and reports a running receive clock on ``ethernet_rx_clock_present``, which falls after 127 ``clk_engine`` cycles (2.5 us) without a clock.
While the PHY clock is stopped a soft reset cannot assert, so the clock unit holds the request until ``ethernet_rx_in_reset`` is seen (see the Reset controller part of the shell section).

The executor and the engine channel read ``reset_engine`` itself as ``engine_in_reset``, and it asserts on a ``clk_engine`` edge.
Every hand-off from the host stream slices, which the engine reset clears, into the channel and the executor is refused while it is high.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect in the host port
   * - ``host``
     - Executor, ring, slots, registers and counters are cleared. The engine channel, the register bus master, the register interconnect and the acknowledge of block 0x2000 are reset by the board only. They finish a request that is being sent to the engine with beats whose byte enables are all clear, take and drop its response, and finish an open register access once, so the engine and the units never see a half request or one access twice. A soft host reset asserts on a ``clk_engine`` edge, and ``host_in_reset`` is ``reset_host`` itself, so in the cycle in which the executor's flops clear the master, the engine channel and the host sides of the two crossing FIFOs already refuse new work and take no part of an access, a request beat or a FIFO entry. The same flag clears the interconnect's cut-off marks.
   * - ``engine``
     - Memory, doorbell and engine-register requests are answered ``BUSY``. A request in flight is abandoned at once and answered ``BUSY``. In the cycle in which the boundary slices clear, the executor and the engine channel already see ``reset_engine`` and take no beat, response or ``ready`` from them. A register access to an SDRAM block is answered ``BUSY`` by the interconnect while the engine domain is in reset.
   * - ``memory``
     - Memory requests are answered ``BUSY``. A write in flight that loses data is answered ``MEMORY_ERROR`` by the engine.
   * - ``ethernet_rx``
     - The frame being received is lost. The crossing is flushed, and an open frame in the ring is rewound.
   * - ``ethernet_tx``
     - A response that was partly handed over is dropped and its slot freed. A response not yet started waits. The transmitter drops crossing entries until the first word of a frame, so a cut frame never restarts in the middle.

Host port crossings
^^^^^^^^^^^^^^^^^^^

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
   * - ``mdio_in`` pin
     - ``clk_engine``
     - ``sync_level``
     - MDIO read data
   * - ``reset_request_ethernet_rx``, ``chip_reset_request_ethernet_rx``
     - ``clk_ethernet_rx``
     - ``reset_in_step``, ``reset_sync``
     - receive domain and receive chip resets

The receive domain reset drives every receive flop and is also a logic input of the crossing's write side.
It is one flop, because a copy would assert at another time than the one that clears the MAC, so its fan-out must be watched in the placement.

Sizes and rates
^^^^^^^^^^^^^^^

The port uses four DP16KD, two for the receive ring and two for the response slots (2 x 256 words).
A slot holds a maximum response of 133 words, so one response can be sent while the next request executes.

At the rate target the host rings 67,125 doorbells of 1 KB and makes 33,563 completion reads of 1 KB per second, which takes about 60% of the line host to chip and 33% chip to host with the responses and requests that go the other way (see `Host line`_ in the budgets).
We estimate the executor at about 150 ``clk_engine`` cycles per doorbell and 130 cycles plus the engine's read time per read, so it is busy for less than half of the time.
