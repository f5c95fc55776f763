Queue-pair engine prototype interface
=====================================

The prototype is one LFE5U-85F (speed grade 7, CABGA554) on a board with two SDR SDRAM channels, a gigabit Ethernet PHY and two link connectors.
Each link port goes to a peer board that runs the same image.
The host reaches the chip only through the Ethernet port, where it reads and writes registers, loads and reads node memory and rings doorbells that carry work-queue entries.
The engine sends the messages that the entries describe, matches the messages it receives against the posted receives, deposits them in node memory and writes a completion entry for each operation.

This document gives everything that is seen at the pins, on the link wire, in host-port frames, in node memory and in the registers.
The compute-node and service-node images differ only in the sizes of the specification's Variants table, and the ``VARIANT`` register tells them apart.
The internal streams and the design of each unit are in the specification.

Chip ports
----------

Every port is a single-ended LVCMOS33 pin or an LVDS pair.
The constraints set no on-chip termination, so the board terminates the LVDS receive pairs.
The pin plan (``constraints/pin_plan.csv``) gives the ball, bank, I/O standard, direction and pair side of all 175 pins.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Direction
     - I/O standard
     - Bank
     - Clock
   * - link port 0 transmit
     - ``link0_tx_lane[3:0]``, ``link0_tx_clock``
     - output
     - LVDS, 5 pairs
     - 7
     - 150 MHz forwarded on ``link0_tx_clock``
   * - link port 0 receive
     - ``link0_rx_lane[3:0]``, ``link0_rx_clock``
     - input
     - LVDS, 5 pairs
     - 7
     - 150 MHz from the peer on ``link0_rx_clock`` (PCLKT7_0)
   * - link port 1 transmit
     - ``link1_tx_lane[3:0]``, ``link1_tx_clock``
     - output
     - LVDS, 5 pairs
     - 2
     - 150 MHz forwarded on ``link1_tx_clock``
   * - link port 1 receive
     - ``link1_rx_lane[3:0]``, ``link1_rx_clock``
     - input
     - LVDS, 5 pairs
     - 2
     - 150 MHz from the peer on ``link1_rx_clock`` (PCLKT2_0)
   * - SDRAM channel A
     - ``sdram_a_dq[31:0]``, ``sdram_a_dqm[3:0]``, ``sdram_a_address[12:0]``, ``sdram_a_bank[1:0]``, ``sdram_a_cs_n``, ``sdram_a_ras_n``, ``sdram_a_cas_n``, ``sdram_a_we_n``, ``sdram_a_cke``, ``sdram_a_clock``
     - DQ bidirectional, others output
     - LVCMOS33
     - 0 and 1
     - 125 MHz forwarded on ``sdram_a_clock``
   * - SDRAM channel B
     - as channel A with ``sdram_b_``
     - DQ bidirectional, others output
     - LVCMOS33
     - 3 and 4
     - 125 MHz forwarded on ``sdram_b_clock``
   * - RGMII receive
     - ``rgmii_rx_clock``, ``rgmii_rx_data[3:0]``, ``rgmii_rx_control``
     - input
     - LVCMOS33
     - 6
     - 125 MHz from the PHY on ``rgmii_rx_clock`` (PCLKT6_0)
   * - RGMII transmit
     - ``rgmii_tx_clock``, ``rgmii_tx_data[3:0]``, ``rgmii_tx_control``
     - output
     - LVCMOS33
     - 6
     - 125 MHz forwarded on ``rgmii_tx_clock``
   * - PHY management
     - ``mdc``, ``mdio``, ``phy_reset_n``
     - output, bidirectional, output
     - LVCMOS33
     - 6
     - MDC at 2.08 MHz
   * - board
     - ``clk_reference``, ``reset_button_n``
     - input
     - LVCMOS33
     - 6
     - 25 MHz oscillator on ``clk_reference`` (LLC_GPLL0T_IN)
   * - LEDs
     - ``led[3:0]``
     - output
     - LVCMOS33
     - 6
     - none

The link pairs are fixed because the receive clock must enter on the bank's PCLK pair and the transmit pairs need true LVDS drivers.

.. list-table:: Link port pairs (P/N)
   :header-rows: 1

   * - Port
     - Port 0, bank 7
     - Port 1, bank 2
   * - ``tx_lane[0]``
     - C2/C1
     - C25/C26
   * - ``tx_lane[1]``
     - D4/D3
     - D23/D24
   * - ``tx_lane[2]``
     - F2/F1
     - F25/F26
   * - ``tx_lane[3]``
     - F5/F4
     - F22/F23
   * - ``tx_clock``
     - D2/E1
     - D25/E26
   * - ``rx_lane[0]``
     - K4/L4
     - K23/L23
   * - ``rx_lane[1]``
     - M6/M4
     - M21/M23
   * - ``rx_lane[2]``
     - H4/L5
     - H23/L22
   * - ``rx_lane[3]``
     - J6/K6
     - J21/K21
   * - ``rx_clock``
     - N6/N5
     - N21/N22

``reset_button_n`` is active low and resets all domains and the PLLs.
The board must provide the following:

- VCCIO of 2.5 V on banks 2 and 7 (LVDS) and 3.3 V on banks 0, 1, 3, 4 and 6
- a pull-down on each ``sdram_*_cke``, because the pin is not driven before configuration (*assumed* sufficient for the fitted SDRAM)
- a PHY that adds the RGMII clock delays in both directions (RGMII-ID) and runs at 1000 Mb/s, strapped or set up over MDIO, because the port has no autonegotiation logic and supports no other speed

The chip drives ``phy_reset_n`` low while ``CONTROL.PHY_RESET`` is set.

.. list-table:: LEDs (driven high to light)
   :header-rows: 1

   * - LED
     - Lit while
   * - ``led[0]``
     - all three PLLs are locked
   * - ``led[1]``
     - link port 0 is up (``link_up``)
   * - ``led[2]``
     - link port 1 is up
   * - ``led[3]``
     - the host port made a register access or sent a request beat in the last 84 ms (2\ :sup:`22` engine cycles)

The I/O timing budgets of the link, RGMII and SDRAM pins are in the unit sections of the specification, with their assumed figures marked.

Link ports
----------

Wire
~~~~

Each direction of a port carries four LVDS lanes at 300 Mb/s and a forwarded 150 MHz clock whose both edges carry data, so the line rate is 1.2 Gb/s.
The wire moves 16-bit words at 75 MHz.
Lane ``l`` carries bits ``4l`` to ``4l+3`` of each word, and bit ``4l`` goes first.
A receiver aligns and deskews each lane separately during training, so lanes may differ by up to 12 bits (40 ns) of skew.

.. list-table:: Wire words
   :header-rows: 1

   * - Word
     - Value
     - Use
   * - ``START``
     - 0x3CC3
     - opens a frame, the link header follows
   * - ``IDLE``
     - 0xA5A5
     - sent between frames when no frame is ready
   * - ``SKIP``
     - 0x5A5A
     - clock compensation, between frames only
   * - training words 0 to 6
     - 0x5555, 0x5555, 0x5555, 0x5555, 0x3333, 0xFFFF, 0x0000
     - every lane carries the same nibble, so each lane can be aligned on its own
   * - ``TS1``
     - 0x6666
     - training word 7, the sender's receiver is not locked
   * - ``TS2``
     - 0x9999
     - training word 7, the sender's receiver is locked

Any two of these words differ in at least 8 bits.
A training block is training words 0 to 6 followed by ``TS1`` or ``TS2``.

A frame on the wire is ``START``, the frame words and two CRC words, with CRC bits 15:0 first.
A frame word is 64 bits and goes out as four wire words, bits 15:0 first.
Frames go back to back, and only a ``SKIP`` may come between them when one is due.
The longest frame is 139 wire words (``START``, 34 frame words and the CRC), which takes 1.85 us.

Link frame
~~~~~~~~~~

Between the start word and the CRC a frame carries, in order:

#. the link header
#. the message header, in the first frame of a message only
#. the payload, ``ceil(payload_length / 8)`` words, padded with zero bytes
#. CRC-32 (IEEE 802.3, reflected, initial value and final XOR 0xFFFFFFFF) over every frame word after the start word, as two 16-bit words

Control frames (every type except DATA) carry the link header alone.
A message of ``n`` bytes is sent as ``max(1, ceil(n / 256))`` DATA frames, back to back, and every frame but the last carries 256 payload bytes.

.. list-table:: Link header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``type``
     - 1 DATA, 2 ACK (acknowledgement and credit only), 3 NAK, 4 SYNC, 5 SYNC_ACK, others reserved
   * - 4
     - ``first``
     - DATA: first frame of a message (a message header follows)
   * - 5
     - ``last``
     - DATA: last frame of a message
   * - 6
     - ``abort``
     - DATA, last frame only: the sender could not read the message whole, so its payload is not to be trusted. 0 in every other frame
   * - 7
     - reserved
     -
   * - 19:8
     - ``sequence_number``
     - DATA: frame sequence number, modulo 4,096
   * - 31:20
     - ``acknowledge``
     - next sequence number the sender of this frame expects (cumulative)
   * - 47:32
     - ``credit_limit``
     - cumulative count of 64-byte receive-buffer units the peer may have consumed, modulo 65,536
   * - 56:48
     - ``payload_length``
     - DATA: message bytes in this frame, 0 to 256
   * - 60:57
     - ``epoch``
     - sender's link epoch, 0 until its first handshake after an engine reset and 1 after it
   * - 63:61
     - reserved
     -

A frame of any type carries the current ``acknowledge`` and ``credit_limit``.
A DATA frame costs ``max(1, ceil((payload_length + 8 first) / 64))`` credit units, where ``first`` is 1 when a message header is present.
An ACK frame needs no credit, and a replayed DATA frame is not charged again.

A receiver ends a frame from its header alone, so a sender must send the words that its header announces.
A header with an unknown type or a ``payload_length`` over 256 ends the frame at once as bad, and the receiver hunts for the next ``START``.

Message header
~~~~~~~~~~~~~~

The message header is one 64-bit word in the first frame of each message.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``context_id``
     - communicator context
   * - 31:16
     - ``source``
     - sender's rank in that context, taken from the send entry's ``rank``
   * - 47:32
     - ``tag``
     - message tag
   * - 60:48
     - ``length``
     - message length in bytes, 0 to 4,096
   * - 63:61
     - ``opcode``
     - 0 send, 1 fetch-and-add request and 2 fetch-and-add response (not built), others reserved

Opcodes 1 and 2 use bits 47:0 as given in `Messages`_ of the Fetch-and-add section.

Training
~~~~~~~~

A port trains both directions after a power-up and after each retrain.
While training, a transmitter sends training blocks with ``TS1`` until its own receiver has locked, then with ``TS2``.
A receiver that has seen eight ``TS2`` blocks in a row reports the peer locked, and its transmitter sends 16 more ``TS2`` blocks and then starts sending frames, ``IDLE`` and ``SKIP``.

A port retrains on any of these triggers:

.. list-table::
   :header-rows: 1

   * - Trigger
     - Detected
   * - received clock absent for 1 us
     - no change of a divided receive-clock bit for 50 engine cycles
   * - peer asks for training
     - 4 training words in a row outside a frame once the peer has sent ``START``, ``IDLE`` or ``SKIP``, or, before that, a ``TS1`` after a ``TS2``. Both count only words that the receiver has decoded since it last locked, so a reset of this port's ``link_rx`` domain starts them again
   * - link layer asks for training
     - the SYNC handshake has been open for the retrain-request time with the physical layer up
   * - force retrain bit
     - write of 1 to bit 0 of ``LINK_CONTROL``
   * - lost lock
     - the receiver lock drops while the transmitter is past ``TS1``

Each trigger resets both link domains of the port for at least 16 engine cycles.
A soft reset of one link domain resets that domain alone. After a ``link_rx`` reset the lost lock retrains the port, and after a ``link_local`` reset the transmitter starts again from training word 0, which the peer takes as a training request, while this port's receiver keeps its lock.
While the local domain is in reset the port sends training word 0 on every lane, which a running peer takes as a training request.
A peer that has seen this port's ``TS2`` but no ``START``, ``IDLE`` or ``SKIP`` since its receiver locked takes the ``TS1`` that follows the reset as the request instead, because within one training a transmitter never sends ``TS1`` after ``TS2``.
The other port is not touched.
Both ports are up again within 100 us of the cause of a retrain, and within 100 us of the last cause when a second one comes while the port is still training.

.. list-table:: Measured in the back-to-back physical-layer testbench (``link_phy_tb``, Verilator and Icarus)
   :header-rows: 1

   * - Event
     - Both ports up after (us)
   * - power-up
     - 40.4
   * - forced retrain
     - 39.9
   * - peer clock returns after 3.3 us away
     - 37.2
   * - 1 us ``link_rx`` reset of one port, from its start
     - 43.1
   * - 1 us ``link_local`` reset of one port, from its start
     - 44.0
   * - link-layer retrain request
     - 39.4
   * - trigger late in a retrain (forced retrain, or a 1 us ``link_rx`` or ``link_local`` reset, of the port that still sends ``TS2`` when the other has started to run), from the second trigger
     - 39.2 to 44.7

Clock compensation
~~~~~~~~~~~~~~~~~~

The two boards' clocks may differ by up to 300 ppm.
A transmitter sends ``SKIP`` at the first frame boundary after 885 words without one.

Protocol
~~~~~~~~

Both boards run the same link layer, and a peer must follow these rules.

- A sender numbers its DATA frames in send order, modulo 4,096, and holds at most 64 unacknowledged frames.
- It charges a DATA frame its cost when the frame is first sent, and sends a new frame only when the peer's credit limit minus the units already sent, modulo 65,536, is at least that cost. A replayed frame needs no credit.
- The frames of one message go back to back with only control frames between them.
- The credit limit that a receiver sends is the units received plus 128 minus the units its engine still holds, modulo 65,536. The credit limit and ``acknowledge`` are cumulative, so a lost frame costs nothing once a later one arrives.
- A pending acknowledgement rides in the next header, or in an ACK frame once it has waited the ACK delay. An idle transmitter repeats the ACK every repeat period, which carries a lost credit return to a sender that has nothing else to hear.
- A sender keeps a replay timer that runs while unacknowledged frames exist and restarts whenever a frame is retired. On expiry it goes back to its oldest unacknowledged frame, which covers a single-frame message lost whole and a lost NAK.
- A receiver stores a DATA frame only when its sequence number is the expected one and its epoch is not 0, and commits it only when its CRC and word count are good and the receive buffer has room for its cost.
- After an engine reset a link layer expects sequence number 0. A peer must start every life there too, because two lives of a peer that never left epoch 0 count as one (see `Retrain and epochs`_).
- A sender sends DATA, first sends and replays alike, only while the last good frame that it received from the peer carried epoch 1 (see `Retrain and epochs`_).
- A receiver delivers a last frame with ``abort`` set like any other and marks the message as failed at its engine.

A receiver handles each good frame as follows.

.. list-table::
   :header-rows: 1

   * - Frame
     - Action
   * - any good frame
     - take its credit limit, note its epoch, and, unless fresh or flushing (see `Retrain and epochs`_), apply its acknowledgement if it lies between the acknowledged and the highest sent sequence number
   * - DATA, expected number, stored
     - commit, advance the expected number, add its cost to the units received and to the buffer occupancy, allow a new NAK
   * - DATA, expected number, not stored
     - drop (no staging room, or the buffer lacks room for its cost), send a NAK unless one was sent for this expected number
   * - DATA, up to 2,047 ahead
     - drop, count a sequence error, send a NAK unless one was sent for this expected number
   * - DATA, behind
     - drop as a duplicate and acknowledge again
   * - NAK
     - send again from the oldest unacknowledged frame
   * - SYNC
     - send again from the oldest unacknowledged frame, answer with SYNC_ACK
   * - SYNC_ACK
     - close the handshake if it is open
   * - bad frame
     - drop, count a CRC error, send a NAK unless one was sent for this expected number

.. list-table:: Timers
   :header-rows: 1

   * - Timer
     - Engine cycles
     - Time
     - Runs while
   * - ACK delay
     - 32
     - 0.64 us
     - an acknowledgement or credit change waits for a header
   * - Acknowledgement repeat
     - 500
     - 10 us
     - the handshake is closed and no frame has been sent
   * - SYNC repeat
     - 1,000
     - 20 us
     - the handshake is open
   * - Replay timeout
     - 1,000
     - 20 us
     - unacknowledged frames exist and none has been retired
   * - Quiet time
     - 2,000
     - 40 us
     - after an engine reset
   * - Retrain request
     - 10,000
     - 200 us
     - the handshake is open and the physical layer is up

Retrain and epochs
~~~~~~~~~~~~~~~~~~

A link layer opens a SYNC handshake after each retrain and after its own engine reset.
While it is open it sends SYNC at once and then every SYNC period, sends no DATA and no ACK, and holds ``link_up`` low.
A SYNC is answered with SYNC_ACK, and the first SYNC_ACK received closes the handshake.
After a retrain each side goes back to the other's acknowledgement, so a retrain loses no message and delivers none twice.
The other board sees a retrain only as a pause, a ``LINK_DOWN`` event and a ``LINK_UP`` event.

An engine reset ends the life of a link layer, and the peer sees it as a new epoch.
The epoch field takes two values.

- After an engine reset the link layer receives nothing and sends nothing for the quiet time, so no frame or answer of its earlier life is left.
- It is then fresh and sends SYNC with epoch 0. It keeps epoch 0 until a SYNC_ACK arrives, and sends epoch 1 from then on. Its first frame with epoch 1 leaves within the ACK delay, as an ACK if nothing else is due.
- A fresh link layer sends no DATA, takes no DATA and does not acknowledge. It sets all its sequence numbers to the ``acknowledge`` of each good frame, so it starts where the peer expects it.
- A frame with epoch 0 from a peer whose last epoch was not 0 is a new epoch. Repeated epoch-0 frames change nothing.

A fresh link layer judges its peer by the first good frame that it takes after the quiet time.

- Epoch 0 means that the peer is fresh too. The link layer raises ``PEER_EPOCH`` once and flushes nothing, because it has sent nothing and holds nothing from the peer.
- Epoch 1 means that the peer kept its state. The link layer raises nothing, and the peer raises ``PEER_EPOCH`` as the surviving side.

Two engines reset together, or close enough that each is still fresh when it first hears the other, therefore both raise ``PEER_EPOCH`` once.
This includes power-up. Both link layers are fresh after configuration, so each port raises ``PEER_EPOCH`` once, before its first ``LINK_UP``.
A fresh link layer always raises it before the ``LINK_UP`` of its own handshake, because the SYNC_ACK that closes the handshake is no earlier than the first good frame.
Two engine resets of a peer that never left epoch 0 in between count as one.

A link layer sends no DATA until a good frame with epoch 1 has arrived from the peer's current life, and it stops at the next good frame with epoch 0.
Frames that it has already queued for the wire when it takes that frame still go out, and any answer to that frame follows them.
They are the rest of the frame being written and at most 82 frame words queued before it (the physical layer's 64-word frame buffer and 16-word crossing FIFO, and 2 words in the link layer), which with 256-byte messages is at most three DATA frames and about 6.3 us on the wire.
The wait after the peer leaves its fresh state is about 7 us, and each lost frame adds at most one repeat period.
A retrain does not stop DATA, because a side that keeps its state sends epoch 1 in its SYNC and SYNC_ACK.

A surviving side that has received no frame with epoch 1 from the peer's last life cannot tell the SYNC of the new life from a repeat of the old one, so it raises nothing.
This needs the peer to be reset within about the ACK delay after its handshake closed, or every frame of its last life after the handshake to be lost.
Such a life took no DATA from the survivor, so nothing is delivered twice, and the survivor's unacknowledged sends go to the new life as ordinary sends.
A life that did take DATA had sent epoch 1 first, so its reset is seen as a new epoch.

On a new epoch the surviving side flushes its sends and does the following.

- It raises ``PEER_EPOCH`` no later than the first send that fails.
- Sends that the peer had acknowledged complete with ``OK``. All other sends handed to the port complete with ``PEER_RESET``, in send order, including one that is partly handed over. No new message is taken during the flush.
- After the flush it restarts all its sequence numbers at the peer's latest ``acknowledge`` and its units sent at 0.
- It restarts its units received at 0, so its credit limit becomes the free space of its receive buffer.
- A message from the peer that was partly received completes with ``PEER_RESET`` and the bytes received.

Ordering and rates
~~~~~~~~~~~~~~~~~~

- Messages on one port reach the peer in the order in which the engine scheduled them, so the sends of one queue pair arrive in doorbell order. Messages between two endpoints on one link never overtake each other.
- Each message is delivered exactly once across any number of retrains. The link loses messages only in a peer engine reset, and each lost send then completes with ``PEER_RESET``.
- A send completes with ``OK`` only after the peer's link layer has acknowledged its last frame.
- Messages on different ports have no order between them.

The specification's Budgets section derives the message rate that one direction of a port carries, and the engine takes frames at that rate without throttling.
A receiving port whose engine falls behind withholds credit, so its peer waits and loses nothing.

Host port
---------

Ethernet
~~~~~~~~

The host port is a gigabit Ethernet MAC on RGMII at 1000 Mb/s only.
Requests and responses travel in Ethernet II frames with EtherType 0x88B5 (IEEE local experimental), one request or one response per frame.
A received frame is executed only when its FCS is good, its size is legal and it is addressed to the port.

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

A received frame ends in one of the outcomes below, and only an accepted frame is answered.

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

The port's own address is held in ``MAC_HIGH`` and ``MAC_LOW`` and is 02:57:4E:49:43:00 after a host-domain reset.
Broadcast is accepted so that a host can reach a board before it knows its address.
A response goes to the source address of its request, from the port's own address, so the answer to a write of ``MAC_HIGH`` or ``MAC_LOW`` comes from the address after the write.
The transmitter sends a preamble of seven bytes and the delimiter, pads a response to 60 bytes before the FCS and keeps a gap of 12 bytes.
Only a transmitter underrun, where the words of a response stop reaching the transmitter (after a host-domain reset, for example), ends a frame with a byte sent with TX_ER.
A frame cut by an ``ethernet_tx`` reset stops with TX_EN falling and no TX_ER.
The host drops either, the second as a runt or by its FCS.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

The request header follows the EtherType, and its multi-byte fields are big-endian.
Data bytes are node-memory bytes in address order, and register values are big-endian 32-bit words.

.. list-table:: Request and response header
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0 to 1
     - ``sequence_number``
     - request sequence number, modulo 65,536, echoed in the response
   * - 2
     - ``opcode``
     - see the table below
   * - 3
     - ``status``
     - zero in a request, the outcome in a response
   * - 4 to 7
     - ``address``
     - register byte address, node-memory byte address, or doorbell target
   * - 8 to 9
     - ``length``
     - data bytes that follow in the request (writes, doorbells) or are asked for (reads)
   * - 10 to 11
     - reserved
     -
   * - 12 onwards
     - data
     - up to 1,024 bytes

.. list-table:: Host opcodes
   :header-rows: 1

   * - Code
     - Request
     - State-changing
     - Data
   * - 0x00
     - ``SYNC``: set the expected sequence number to this request's plus one
     - yes
     - none
   * - 0x01
     - ``REGISTER_READ``: ``length / 4`` consecutive registers
     - no
     - response
   * - 0x02
     - ``REGISTER_WRITE``: ``length / 4`` consecutive registers
     - yes
     - request
   * - 0x03
     - ``MEMORY_READ``: 1 to 1,024 bytes
     - no
     - response
   * - 0x04
     - ``MEMORY_WRITE``: 1 to 1,024 bytes
     - yes
     - request
   * - 0x05
     - ``DOORBELL``: work-queue entries, a nonzero multiple of 32 bytes up to 1,024
     - yes
     - request

For a doorbell, ``address`` bits 9:0 are the queue pair and bit 16 selects the receive queue (0 send, 1 receive), and the other bits must be zero.
A register request must be 4-byte aligned, a nonzero multiple of 4 bytes long and must not cross a 2 KB boundary, so it stays in one register block.
A memory request must not run past the top of node memory.

.. list-table:: Host response status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - executed
   * - 1
     - ``BUSY``
     - not executed because the logic behind it is in reset or still owes the answer to a request that timed out, or cut short by a reset that started while it ran
   * - 2
     - ``ADDRESS_ERROR``
     - not executed (unknown opcode, unmapped register, bad length or alignment, memory range over the top of node memory, fewer data bytes in the frame than ``length``, doorbell refused by the queue-pair engine)
   * - 3
     - ``OUT_OF_ORDER``
     - not executed, because it is not the expected sequence number
   * - 4
     - ``MEMORY_ERROR``
     - partly executed, because a memory-domain reset lost a write or read
   * - 5
     - ``UNSYNCED``
     - not executed, because no ``SYNC`` has been received since the host domain was reset
   * - 6
     - ``QUEUE_FULL``
     - not executed, because the work-queue pool has no room for all entries of the doorbell
   * - 7
     - ``TIMEOUT``
     - the target did not answer within its time-out, and the request may be executed in whole, in part or not at all

A response carries the request's sequence number, opcode, address and length with the outcome in ``status``.
Read data follows the header only when the status is ``OK``, and then it holds ``length`` bytes.

Sequence window and status cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port serves one host with one sequence space.
It executes requests strictly in order of sequence number, one at a time, and answers each accepted frame once.

- A request whose sequence number is the expected one is executed. The expected number advances only when its status is ``OK`` or ``ADDRESS_ERROR``.
- Any other status leaves the expected number where it is, so all later requests are refused as ``OUT_OF_ORDER`` until the host resends from the refused one. This keeps a doorbell from running after its payload write was refused.
- A request whose sequence number is one of the 16 before the expected one is a retransmission. A state-changing retransmission gets its cached status again and is not executed. A read is executed again.
- The status cache holds the final status of the last 16 state-changing requests that advanced the expected number. ``BUSY``, ``MEMORY_ERROR``, ``QUEUE_FULL``, ``TIMEOUT`` and ``OUT_OF_ORDER`` are never cached, and a read that advances the expected number leaves its entry empty.
- ``SYNC`` is accepted with any sequence number. It sets the expected number to its own plus one, clears the cache and records itself in it. A ``SYNC`` whose number is in the window and whose cache entry is a ``SYNC`` is a retransmission and is answered ``OK`` without effect.
- A state-changing retransmission whose cache entry is empty or holds a ``SYNC`` is answered ``OUT_OF_ORDER``.
- An unknown opcode is answered ``ADDRESS_ERROR``, counts as state-changing and advances the expected number.

The checks run in this order for each accepted frame, and the first that applies gives the status.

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
   * - as above, target in reset
     - ``BUSY``
     - no
     - kept
   * - as above, executed
     - the target's status (``OK``, ``ADDRESS_ERROR``, ``BUSY``, ``MEMORY_ERROR``, ``QUEUE_FULL``, ``TIMEOUT``)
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

Busy and refusal
~~~~~~~~~~~~~~~~

A target is in reset when its bit of ``RESET_STATUS`` is set as the request is decided:

- memory reads and writes: the ``engine`` or ``memory`` domain
- doorbells: the ``engine`` domain
- registers 0x1000 to 0x1FFF and 0x4000 to 0x7FFF: the ``engine`` domain
- any register whose block answers busy (the SDRAM blocks while their memory domain is in reset and shortly after, and while the ``engine`` domain is in reset)
- memory reads and writes and doorbells: an earlier memory or doorbell request that timed out and whose engine response has not yet arrived
- any register: an earlier register access that timed out and is still open, or a block that has been cut off (see `Time-outs`_)

A reset of the target that starts while a request executes turns its answer into ``BUSY``, or into ``MEMORY_ERROR`` when a memory transfer was lost, and the host must resend the request whole.

Register requests are executed one register at a time, in address order.
A register that answers with an error, busy or a time-out stops the request with ``ADDRESS_ERROR``, ``BUSY`` or ``TIMEOUT``, and the registers before it stay written.
For that reason a register write that the host resends after ``BUSY`` writes the earlier registers again.

A memory write is answered only after all its SDRAM bursts are written to the device, so a doorbell that follows a write cannot run before the write is complete.
A doorbell is accepted or refused whole, and a refused doorbell stores nothing.
It is refused with ``ADDRESS_ERROR`` when its queue pair is out of range or not enabled, and with ``QUEUE_FULL`` when the work-queue pool has fewer free entries than it carries.
A doorbell that was accepted but cut short by a host-domain reset or a time-out queues, in order, the entries that reached the engine with all 32 bytes, and the rest go back to the pool.

Time-outs
~~~~~~~~~

Every request is answered, even when the unit behind it never answers the port.
Both bounds below are counted in ``clk_engine`` cycles (20 ns).

.. list-table::
   :header-rows: 1

   * - Wait
     - Bound
     - Answer
   * - one register access, counted from the first cycle of its request at the block
     - 32,768 cycles (655.36 us)
     - ``TIMEOUT`` for the request, which stops at that register
   * - a memory read, memory write or doorbell, from the port offering its first beat to the engine until the last beat of the engine's response
     - 32,768 cycles (655.36 us)
     - ``TIMEOUT``

A register request of ``n`` registers is therefore answered within ``n`` times the register bound plus the frame times.

When a register access times out, the interconnect keeps the request to its block open for a second 32,768 cycles, so the block executes the access at most once.
Every other register access in that time is answered ``BUSY`` without being executed.
An acknowledge that the block gives late ends the open access and is dropped, and it is never taken as the answer of a later access.
A block that has not acknowledged by the end of the second bound is cut off.
The access is withdrawn, the bus serves the other blocks again, and every access to the cut-off block is answered ``BUSY`` until the block acknowledges the withdrawn access or the host domain is reset.
A cut-off block that was reset meanwhile therefore stays cut off until a soft reset of the host domain.

When a memory or doorbell request times out, the port sends the rest of its beats to the engine with all byte enables clear and drops the engine's response when it comes.
Until that response has arrived or the engine domain is reset, every memory and doorbell request is answered ``BUSY``, while register requests and ``SYNC`` are served as usual.
A memory request that timed out can be resent as it is.
A doorbell that timed out may have posted all, some or none of its entries (see `Busy and refusal`_), so before it resends the doorbell the host must find out from ``QP_SEND_STATE``, ``RECEIVE_PENDING`` and ``WQ_FREE`` or from the completions whether it ran.

No legitimate request comes near these bounds.
The longest wait that the specification allows is a completion-queue register or a memory request caught behind the initialization of an SDRAM channel after a memory-domain reset, which is about 12,000 cycles.

Worked example
~~~~~~~~~~~~~~

The host (02:00:00:00:00:01) sets up queue pair 5 on port 0 with completion queue 2, loads a 256-byte payload and sends it.
Register data is shown as the bytes that follow the request header.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Request
     - Data
     - Status
     - Expected after
   * - 100
     - ``SYNC``
     -
     - ``OK``
     - 101
   * - 101
     - ``REGISTER_WRITE`` 0x7000, length 12 (``CQ_INDEX``, ``CQ_BASE``, ``CQ_SIZE``)
     - 00 00 00 02, 00 10 00 00, 00 00 00 08
     - ``OK``
     - 102
   * - 102
     - ``REGISTER_WRITE`` 0x4000, length 8 (``QP_INDEX``, ``QP_CONTEXT``)
     - 00 00 00 05, 00 03 02 01
     - ``OK``
     - 103
   * - 103
     - ``MEMORY_WRITE`` 0x000_1000, length 256
     - payload
     - ``OK``
     - 104
   * - 104
     - ``DOORBELL`` 0x0000_0005, length 32
     - one send entry
     - ``OK``
     - 105
   * - 105
     - ``MEMORY_WRITE`` 0x000_1100, length 256, during a memory-domain reset
     - payload
     - ``BUSY``
     - 105
   * - 106
     - ``DOORBELL`` 0x0000_0005, length 32, sent right behind 105
     - one send entry
     - ``OUT_OF_ORDER``
     - 105
   * - 105
     - ``MEMORY_WRITE`` resent once ``RESET_STATUS`` bit 2 is clear
     - payload
     - ``OK``
     - 106
   * - 106
     - ``DOORBELL`` resent
     - one send entry
     - ``OK``
     - 107
   * - 106
     - ``DOORBELL`` resent again because its response was lost
     - one send entry
     - ``OK`` from the cache, not executed
     - 107

Completion queue 2 is placed at 0x010_0000 with 256 entries, and queue pair 5 is enabled on port 0 with send completion queue 2 and receive completion queue 3.
The send entry of request 104 is the 32 bytes below (``request_id`` 7, ``tag`` 0x42, ``context_id`` 1, ``address`` 0x000_1000, ``length`` 256, own rank 3), and words 2 and 3 are zero.

::

   01 00 07 00 42 00 01 00   00 10 00 00 00 01 03 00

The frame of request 104 is 58 bytes before padding:

::

   02 57 4E 49 43 00  02 00 00 00 00 01  88 B5     Ethernet header
   00 68  05  00  00 00 00 05  00 20  00 00         request header
   01 00 07 00 42 00 01 00 00 10 00 00 ...         32 data bytes

Once the peer has acknowledged the message, entry 0 of completion queue 2 holds opcode 1, status 0, ``request_id`` 7, ``tag`` 0x42, ``source`` 3, ``length`` 256, ``context_id`` 1, queue pair 5, port 0 and ``phase`` 1.
The host finds it with a ``MEMORY_READ`` of 0x010_0000, and then writes 1 to ``CQ_CONSUMER``.

MDIO
~~~~

``MDC`` runs at ``clk_engine`` / 24 (2.08 MHz).
A write of ``MDIO_COMMAND`` starts one clause 22 access of 32 preamble bits and 32 command bits, which takes 30.7 us, and ``MDIO_STATUS`` bit 31 is set until it ends.
A write of ``MDIO_COMMAND`` while an access is running is ignored.

Node memory
-----------

Node memory is 128 MB with 27-bit byte addresses, held in the two SDRAM channels.
Addresses are interleaved between the channels every 1 KB, and address bit 10 selects channel B.
In a channel, byte address bits 26:11 and 9:0 form the channel address, which splits from the top into row (13 bits), bank (2 bits), column (9 bits, 32-bit words) and byte (2 bits).
A 1 KB block therefore lies in one row of one bank of one channel.

.. list-table::
   :header-rows: 1

   * - Region
     - Byte addresses
     - Use
   * - general
     - 0x000_0000 to 0x75F_FFFF
     - payload buffers, completion queues and the event queue, placed by the host
   * - bounce
     - 0x760_0000 to 0x7FF_FFFF
     - 2,048 unexpected-message slots of 4 KB, 5 KB apart (slot ``s`` at 0x760_0000 + 5,120 s)

Bounce slots are 5 KB apart so that slot ``s`` starts on channel A when ``s`` is even and on channel B when it is odd, which spreads the unexpected copies over both channels.
The last 1 KB of every 5 KB of the bounce region is not used.

The host must not write to the bounce region while the engine runs, and the outcome of such a write is undefined.
A buffer must not run past the top of node memory, and the part that does wraps to address 0.

All formats in node memory are little-endian: bit 0 of a 64-bit word is bit 0 of its lowest-addressed byte.
Reserved fields are written as zero and ignored on receipt.

Alignment
~~~~~~~~~

Payload buffers may start at any byte.
A transfer of ``n`` bytes at address ``a`` occupies ``ceil(((a mod 32) + n) / 32)`` SDRAM bursts of 32 bytes.
An unaligned 256-byte transfer therefore costs a ninth burst, and the rate targets assume 32-byte-aligned buffers.
Completion and event queues must be 32-byte aligned, because their base registers hold address bits 26:5.

Work-queue entry
~~~~~~~~~~~~~~~~

A work-queue entry is 32 bytes (four 64-bit words) and reaches the engine in a doorbell.
Send and receive entries share one layout.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 7:0
     - ``opcode``
     - 1 send, 2 receive, 3 fetch-and-add (posted on a send queue, not built)
   * - 0
     - 8
     - ``any_source``
     - receive: source is a wildcard
   * - 0
     - 9
     - ``any_tag``
     - receive: tag is a wildcard
   * - 0
     - 10
     - ``unsignaled``
     - send: write no completion entry on success
   * - 0
     - 15:11
     - reserved
     -
   * - 0
     - 31:16
     - ``request_id``
     - returned in the completion entry
   * - 0
     - 47:32
     - ``tag``
     -
   * - 0
     - 63:48
     - ``context_id``
     -
   * - 1
     - 26:0
     - ``address``
     - node-memory byte address of the buffer, or for a fetch-and-add (not built) the result address
   * - 1
     - 31:27
     - reserved
     -
   * - 1
     - 44:32
     - ``length``
     - bytes to send, or receive buffer size, 0 to 4,096
   * - 1
     - 47:45
     - reserved
     -
   * - 1
     - 63:48
     - ``rank``
     - send: own rank placed in the message header, receive: source rank to match
   * - 2
     - 63:0
     - ``remote_address``
     - fetch-and-add (not built): the word in the peer's node memory, reserved otherwise
   * - 3
     - 63:0
     - ``operand``
     - fetch-and-add (not built): added to the word, reserved otherwise

An entry whose opcode does not fit its queue, whose length is over 4,096 or which holds an uncorrectable ECC error completes with ``QUEUE_ERROR``.
A fetch-and-add entry completes with ``QUEUE_ERROR`` as a malformed send entry, because fetch-and-add is not built (see `Fetch-and-add`_).

Completion entry
~~~~~~~~~~~~~~~~

A completion entry is 16 bytes, written to one of 64 completion queues.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 7:0
     - ``opcode``
     - 1 send done, 2 receive done, 3 fetch-and-add done (not built)
   * - 0
     - 15:8
     - ``status``
     - see the table below
   * - 0
     - 31:16
     - ``request_id``
     - from the work-queue entry
   * - 0
     - 47:32
     - ``tag``
     - receive: the message's tag, send: the entry's tag, fetch-and-add (not built): 0
   * - 0
     - 63:48
     - ``source``
     - receive: the message's source rank, send: the entry's ``rank``, fetch-and-add (not built): 0
   * - 1
     - 12:0
     - ``length``
     - receive: bytes deposited, send: bytes sent, fetch-and-add (not built): 8 when the old value was written, else 0
   * - 1
     - 15:13
     - reserved
     -
   * - 1
     - 31:16
     - ``context_id``
     -
   * - 1
     - 41:32
     - ``queue_pair``
     -
   * - 1
     - 42
     - ``port``
     - link port of the message
   * - 1
     - 62:43
     - reserved
     -
   * - 1
     - 63
     - ``phase``
     - 1 on the first pass through the queue, inverted on every wrap

.. list-table:: Completion status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     -
   * - 1
     - ``TRUNCATED``
     - the message was longer than the receive buffer, and ``length`` bytes were deposited
   * - 2
     - ``PEER_RESET``
     - the peer's engine was reset before the send was acknowledged, or while this message was arriving, or before the response of a fetch-and-add (not built) was taken
   * - 3
     - ``LIST_FULL``
     - the receive missed and the posted list was full, so it was not posted
   * - 4
     - ``MEMORY_ERROR``
     - a node-memory transfer of this operation was lost to a memory-domain reset
   * - 5
     - ``QUEUE_ERROR``
     - the work-queue entry was malformed (bad opcode, length over 4,096, or opcode 3, because fetch-and-add is not built) or held an uncorrectable error
   * - 6
     - ``REMOTE_ERROR``
     - receive: the sender could not read the whole payload and aborted the message, and ``length`` bytes were written to the buffer but do not hold the message

When more than one status applies to a receive, the first of ``MEMORY_ERROR``, ``PEER_RESET``, ``REMOTE_ERROR``, ``TRUNCATED`` and ``OK`` is reported.
A receive completes with ``REMOTE_ERROR`` whether the aborted message took a posted receive or waited in the unexpected list and was copied later.
The send that the peer aborted completes with ``MEMORY_ERROR`` (see `Memory reset and operations`_).
An unsignaled send writes an entry only when its status is not ``OK``.

Event entry
~~~~~~~~~~~

The event queue receives 16-byte event entries.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 7:0
     - ``code``
     - see the table below
   * - 0
     - 15:8
     - ``unit``
     - 0 global, 1 link port 0, 2 link port 1, 3 host port, 4 memory, 5 queue-pair engine, 6 matcher, 7 DMA, 8 completions
   * - 0
     - 31:16
     - ``argument``
     - code-specific (completion queue, queue pair, slot)
   * - 0
     - 63:32
     - ``time``
     - engine cycle counter (``CYCLE_COUNT``), low 32 bits
   * - 1
     - 62:0
     - ``detail``
     - code-specific
   * - 1
     - 63
     - ``phase``
     - as for completion entries

.. list-table:: Event codes
   :header-rows: 1

   * - Code
     - Name
     - Raised when
   * - 1
     - ``LINK_UP``
     - a port's link layer closes its handshake
   * - 2
     - ``LINK_DOWN``
     - a retrain started
   * - 3
     - ``PEER_EPOCH``
     - the peer's engine was reset, or this port found its peer fresh after its own engine reset or configuration (see Retrain and epochs)
   * - 4
     - ``COMPLETION_OVERFLOW``
     - a completion queue first dropped an entry (unit 8, argument the queue)
   * - 5
     - ``ECC_CORRECTED``
     - a work-queue entry was read with a corrected error (unit 5, argument the queue pair, detail the entry index)
   * - 6
     - ``ECC_UNCORRECTABLE``
     - as above, with an uncorrectable error
   * - 7
     - ``STAMP_EXHAUSTED``
     - the matcher reached the end of its stamp space (fatal)
   * - 8
     - ``MEMORY_RESET``
     - the memory domain entered reset
   * - 9
     - ``FETCH_ADD_STALE``
     - never raised, not built (specified for a dropped fetch-and-add response, unit 7, argument the port, detail the response header, see Fetch-and-add)
   * - 10
     - ``HEAD_WAITING``
     - never raised, not built (specified for an arrival that begins to wait at a port head because the unexpected list is full, unit 6, argument the port)

Link events wait in an 8-entry FIFO per port, and a ninth event of one port is lost while the event writer is stalled (for example during a memory reset). ``STAMP_EXHAUSTED`` and ``MEMORY_RESET`` are each held in one register until the event queue takes them, and a second one arriving meanwhile is lost.

The event queue takes its sources in turn (each link port, the queue-pair engine, the matcher, the memory domain, the completion overflows, and the dropped fetch-and-add responses and waiting heads of each port, which are not built), so events of different sources raised close together have no order between them.
Events of one source keep their order.
``time`` is taken when the event writer prepares the entry, not when the cause occurs, so it trails the cause by the time the event waited and rises from each entry of the queue to the next, modulo 2\ :sup:`32`.

Completion and event queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each completion queue has a base address (32-byte aligned), a size of 2\ :sup:`n` entries (``n`` from 4 to 14), a producer index kept by the engine and a consumer index written by the host.
The host sets a queue up by writing ``CQ_INDEX``, then ``CQ_BASE``, then ``CQ_SIZE``.
Writing the size clears the producer, the consumer and the overflow flag, and a size outside 4 to 14 disables the queue.

- The engine writes entry ``producer mod size`` at ``base + 16 (producer mod size)`` and then advances the producer.
- Entries of one queue are written in the order in which the completion unit takes them, and the host finds new entries by their ``phase`` bit.
- The host writes ``CQ_CONSUMER`` with the index of the next entry it will read, which returns the entries before it to the engine.
- A queue is full when ``(producer - consumer) mod size`` is ``size - 1``. An entry for a full queue is dropped and counted in ``COMPLETIONS_DROPPED``.
- The first drop sets the queue's overflow flag and raises ``COMPLETION_OVERFLOW``, and further drops raise nothing until the host clears the flag.
- An entry for a disabled queue is dropped and counted without a flag.
- Completion writes are not waited for, and a failed one is only counted in ``WRITE_ERRORS``.

The engine writes ``phase`` 1 on the first pass, so every entry of a queue must hold ``phase`` 0 in node memory before ``CQ_SIZE`` is written.
Entries can land out of index order, because completion writes are not waited for and consecutive 1 KB blocks of a queue lie on different SDRAM channels.
The host must therefore take entries in index order and stop at the first entry whose ``phase`` is not the current one.

The completion unit serves a register access, a completion and an event one at a time, and a waiting register access goes first.
A write of ``CQ_BASE``, ``CQ_SIZE``, ``CQ_CONSUMER`` or ``CQ_STATUS`` therefore applies to every entry that the unit takes after the write is answered, and an entry taken before it is checked and placed with the old values.
An entry already handed to the memory port can still land at its old place after a ``CQ_BASE`` or ``CQ_SIZE`` write has been answered, so a queue must be set up only while no operation that completes on it is outstanding.
A write of ``CQ_SIZE``, or of ``CQ_STATUS`` that clears the flag, cancels the queue's ``COMPLETION_OVERFLOW`` if the event queue has not started to write it.
The completion unit serves a register access and an event one at a time, so once such a write has been answered, no ``COMPLETION_OVERFLOW`` is written for a drop that came before it.

The event queue works the same way with its own registers, except that on overflow it only sets its flag and drops the event.

Registers
---------

Registers are read and written with host requests, one 32-bit register per 4 bytes of data, big-endian in the frame.
The register map has ten blocks.
An address inside a block that no register uses answers ``ADDRESS_ERROR``, and so does an address outside all blocks.
A write to a read-only register is ignored without an error, and reads have no side effects.
A block whose logic is in reset answers ``BUSY``, reads zero and drops writes.
A block that does not answer within the register bound of `Time-outs`_ gives ``TIMEOUT``.
All counters are 32 bits and wrap, and software takes differences between two reads.

An access can meet the hardware updating the same register.
A read returns the register's value in one cycle of the access, so an update in that cycle shows in this read or in the next one.
A request of several registers makes one access per register and is not a snapshot, so ``STAMP_LOW`` and ``STAMP_HIGH`` read together can straddle a carry.
``MATCHER_LISTS`` gives the matcher's two counts and waiting bits from one cycle.

Access is RO (read-only), RW, W1P (a 1 written starts an action, and the bit reads 0) or W1C (a 1 written clears the bit).
The Reset column gives the value after a reset of the domain that holds the register, unless the row says otherwise.
That is the engine domain for the link-layer counters and blocks 0x4000 to 0x7FFF, the host domain for block 0x2000 and the memory domain for the SDRAM blocks.
An empty Reset cell marks a status that follows the hardware.

.. list-table:: Register blocks
   :header-rows: 1

   * - Base
     - Block
     - Busy while
   * - 0x0000
     - global (identity, resets, clocks)
     - never
   * - 0x1000
     - link port 0
     - ``engine`` in reset
   * - 0x1800
     - link port 1
     - ``engine`` in reset
   * - 0x2000
     - host port
     - never (the host domain resets the master too)
   * - 0x3000
     - SDRAM channel A
     - ``memory`` in reset and a few cycles after
   * - 0x3800
     - SDRAM channel B
     - ``memory`` in reset and a few cycles after
   * - 0x4000
     - queue-pair engine
     - ``engine`` in reset
   * - 0x5000
     - tag matcher
     - ``engine`` in reset
   * - 0x6000
     - DMA channels
     - ``engine`` in reset
   * - 0x7000
     - completions, events and counters
     - ``engine`` in reset

The blocks 0x1000, 0x1800, 0x3000 and 0x3800 span 2 KB and the others 4 KB.
Addresses 0x8000 to 0xFFFF belong to no block.

Global registers
~~~~~~~~~~~~~~~~

The global block is reset by the board reset pin only, so ``SCRATCH`` survives a loss of PLL lock and all soft resets.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``IDENTITY``
     - RO
     - 0x574E_4943
     -
   * - 0x0004
     - ``VARIANT``
     - RO
     - 0x0680_0800 compute, 0x0840_0A01 service
     - bits 7:0 variant (0 compute, 1 service), 19:8 log2 queue pairs, 23:20 posted banks, 27:24 DMA channels
   * - 0x0008
     - ``SCRATCH``
     - RW
     - 0
     -
   * - 0x0010
     - ``SOFT_RESET``
     - W1P
     - reads 0
     - bits 8:0, a 1 holds that reset domain (see `Reset behaviour`_) in reset for 64 reference cycles (2.56 us), and bit 3 also until the Ethernet receive clock runs and the domain has entered reset
   * - 0x0014
     - ``RESET_STATUS``
     - RO
     -
     - bits 8:0, 1 while that domain is in reset, and bit 3 also from a ``SOFT_RESET`` write of bit 3 until the domain is in reset
   * - 0x0018
     - ``CLOCK_STATUS``
     - RO
     -
     - bit 0 PLLs locked, 1 and 2 link receive clock present (ports 0 and 1), 3 Ethernet receive clock present

The soft reset starts two to three reference cycles after the write and follows through each domain's reset synchronizer.
Bits written while an earlier soft reset is being passed on are merged into the next one.
The Ethernet receive clock counts as absent after 2.5 us without an edge.

Link port registers
~~~~~~~~~~~~~~~~~~~

The block is at 0x1000 for port 0 and 0x1800 for port 1, and the offsets are within the block.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``LINK_STATUS``
     - RO
     -
     - bit 0 physical layer up, 1 ``link_up``, 2 received clock present, 3 ``link_rx`` in reset, 4 ``link_local`` in reset, 5 receiver locked, 6 elastic buffer overflow (sticky), 11:8 own epoch, 15:12 peer epoch, 31:16 credits available
   * - 0x004
     - ``LINK_CONTROL``
     - W1P
     - reads 0
     - bit 0 forces a retrain
   * - 0x008
     - ``RETRAINS``
     - RO
     - 0 after a board reset only
     - retrains started
   * - 0x00C
     - ``LANE_TAPS``
     - RO
     -
     - DELAYF tap of lane ``l`` in bits ``8l+6:8l``, valid while locked
   * - 0x010
     - ``LANE_SHIFTS``
     - RO
     -
     - bit shift of lane ``l`` in bits ``8l+4:8l``, valid while locked. A lane whose bits arrive ``k`` bit times later reads a shift ``k`` smaller, so shift plus skew is the same on every lane
   * - 0x020
     - ``FRAMES_SENT``
     - RO
     - 0
     - DATA frames sent, replays included
   * - 0x024
     - ``FRAMES_RECEIVED``
     - RO
     - 0
     - DATA frames committed
   * - 0x028
     - ``FRAMES_REPLAYED``
     - RO
     - 0
     - DATA frames sent again
   * - 0x02C
     - ``NAKS_SENT``
     - RO
     - 0
     -
   * - 0x030
     - ``NAKS_RECEIVED``
     - RO
     - 0
     -
   * - 0x034
     - ``CRC_ERRORS``
     - RO
     - 0
     - frames ended bad or with a word count that disagrees with the header
   * - 0x038
     - ``SEQUENCE_ERRORS``
     - RO
     - 0
     - DATA frames ahead of the expected sequence number
   * - 0x03C
     - ``TIMEOUTS``
     - RO
     - 0
     - replay timer expiries

A retrain trigger that comes while the port is already retraining starts the retrain again and counts in ``RETRAINS``, unless it falls in the 16 cycles in which the link domains are still held in reset, where it only lengthens that reset.
This holds for a write of ``LINK_CONTROL`` as for every other trigger.

Host port registers
~~~~~~~~~~~~~~~~~~~

The block is reset by the host domain, and its counters are cleared only by that reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x2000
     - ``MAC_HIGH``
     - RW
     - 0x0000_0257
     - bits 15:0, own address bytes 0 and 1 (byte 0 in bits 15:8)
   * - 0x2004
     - ``MAC_LOW``
     - RW
     - 0x4E49_4300
     - own address bytes 2 to 5 (byte 2 in bits 31:24)
   * - 0x2008
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``PHY_RESET``, holds ``phy_reset_n`` low while set
   * - 0x200C
     - ``STATUS``
     - RO
     - 0
     - bit 0 synchronized (a ``SYNC`` was received), bits 31:16 expected sequence number, not yet advanced by the request that reads it, so an expected read returns its own sequence number
   * - 0x2010
     - ``MDIO_COMMAND``
     - RW
     - 0
     - bits 15:0 write data, 20:16 register, 25:21 PHY address, 26 read (1) or write (0)
   * - 0x2014
     - ``MDIO_STATUS``
     - RO
     - 0
     - bit 31 busy, bits 15:0 data of the last read
   * - 0x2020
     - ``FRAMES_RECEIVED``
     - RO
     - 0
     - frames accepted for execution
   * - 0x2024
     - ``FCS_ERRORS``
     - RO
     - 0
     - frames dropped for a bad FCS or RX_ER
   * - 0x2028
     - ``SIZE_ERRORS``
     - RO
     - 0
     - frames dropped for their size
   * - 0x202C
     - ``FRAMES_IGNORED``
     - RO
     - 0
     - good frames for another address or EtherType
   * - 0x2030
     - ``FRAMES_DROPPED``
     - RO
     - 0
     - good frames lost to a full ring or queue or to a crossing reset
   * - 0x2034
     - ``REQUESTS``
     - RO
     - 0
     - requests answered
   * - 0x2038
     - ``REQUESTS_REFUSED``
     - RO
     - 0
     - requests answered with any status but ``OK``
   * - 0x203C
     - ``RETRANSMISSIONS``
     - RO
     - 0
     - requests within the 16 before the expected number, except a ``SYNC`` executed as a new ``SYNC`` and a request answered ``UNSYNCED``
   * - 0x2040
     - ``FRAMES_SENT``
     - RO
     - 0
     - responses handed whole to the transmitter

SDRAM registers
~~~~~~~~~~~~~~~

The block is at 0x3000 for channel A and 0x3800 for channel B.
Its counters run freely and are cleared by a memory-domain reset.
The channel efficiency over an interval is 8 (``READS`` + ``WRITES``) / ``CYCLES``.
Writes to this block are acknowledged and dropped.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``STATUS``
     - RO
     -
     - bit 0 initialized, bit 1 request path being flushed, bits 7:4 banks with an open row, bit 8 channel (0 A, 1 B)
   * - 0x04
     - ``READS``
     - RO
     - 0
     - READ commands (bursts)
   * - 0x08
     - ``WRITES``
     - RO
     - 0
     - WRITE commands (bursts)
   * - 0x0C
     - ``ROW_HITS``
     - RO
     - 0
     - requests whose row was open when they were prepared
   * - 0x10
     - ``ROW_MISSES``
     - RO
     - 0
     - requests that needed an ACTIVE
   * - 0x14
     - ``REFRESHES``
     - RO
     - 0
     - AUTO REFRESH commands after initialization
   * - 0x18
     - ``CYCLES``
     - RO
     - 0
     - ``clk_memory`` cycles

Queue-pair engine registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue-pair engine executes register accesses, doorbells, receive posts and send scheduling one at a time, and a waiting register access goes first.
An access therefore waits behind at most one doorbell, post or scheduling step, and it sees the queues and the pool between two whole operations.
The block does not answer during the 2,048 cycles (41 us) of initialization after an engine reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x4000
     - ``QP_INDEX``
     - RW
     - 0
     - bits 9:0, the queue pair that ``QP_CONTEXT`` and ``QP_SEND_STATE`` address; with an index at or above the variant's queue-pair count those two registers answer with ``register_error``, read zero and ignore writes
   * - 0x4004
     - ``QP_CONTEXT``
     - RW
     - 0 for all queue pairs
     - bit 0 enable, bit 1 port, bits 13:8 send completion queue, bits 21:16 receive completion queue
   * - 0x4008
     - ``QP_SEND_STATE``
     - RO
     - 0
     - bits 11:0, send entries queued for the indexed queue pair
   * - 0x400C
     - ``WQ_FREE``
     - RO
     - 2,048
     - free work-queue entries in the pool shared by all queues
   * - 0x4010
     - ``RECEIVE_PENDING``
     - RO
     - 0
     - receive entries waiting to be posted
   * - 0x4014
     - ``ECC_INJECT``
     - RW
     - 0
     - 1 or 2 flips that many data bits (bits 0 and 1) in the next stored word, then clears
   * - 0x4018
     - ``ECC_CORRECTED``
     - RO
     - 0
     - entries read with a corrected error
   * - 0x401C
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - entries read with an uncorrectable error
   * - 0x4020
     - ``QUEUE_ERRORS``
     - RO
     - 0
     - entries completed with ``QUEUE_ERROR``
   * - 0x4024
     - ``ACTIVE_QUEUE_PAIRS``
     - RO
     - 0
     - bits 15:0 port 0, bits 31:16 port 1, queue pairs waiting for the send scheduler

A write of ``QP_CONTEXT`` applies from the next operation on.
Later doorbells are checked against the new enable bit, and entries already queued still run after the bit is cleared.
A receive entry takes its completion queue from the context when it is posted to the matcher, and a send entry when it is scheduled.
A send queue joins the scheduler of the context's port when a doorbell finds it empty, and it stays with that port until it runs empty.
A change of port therefore applies to sends rung after the queue has emptied, and the entries queued before it leave on the old port.

An entry goes back to the pool, and counts in ``WQ_FREE`` again, when it is handed to the matcher or to a send channel, not when it completes.
``ECC_INJECT`` acts on word 0 of the first entry of the next doorbell that is accepted, because a refused doorbell stores no word and leaves the injection armed.

Tag matcher registers
~~~~~~~~~~~~~~~~~~~~~

The block is read-only, and a write is acknowledged and ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x5000
     - ``POSTED_COUNT``
     - RO
     - 0
     - bits 12:0, live posted receives
   * - 0x5004
     - ``UNEXPECTED_COUNT``
     - RO
     - 0
     - bits 11:0, allocated unexpected slots, including slots whose copy has not finished
   * - 0x5008
     - ``STATUS``
     - RO
     - 0x8 during the bin sweep
     - bit 0 port 0 arrival waiting, 1 port 1 arrival waiting, 2 stamp space exhausted, 3 bin sweep in progress (1,024 cycles after reset)
   * - 0x500C
     - ``STAMP_LOW``
     - RO
     - 0
     - bits 31:0 of the stamp counter
   * - 0x5010
     - ``STAMP_HIGH``
     - RO
     - 0
     - bits 15:0, bits 47:32 of the stamp counter
   * - 0x5014
     - ``SIZES``
     - RO
     - 0x48 compute, 0x44 service
     - bits 3:0 posted banks, 7:4 unexpected banks

DMA registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x6000
     - ``DMA_STATUS``
     - RO
     - 0
     - bit 0 host channel busy, bit 1 copy channel busy, bits 5:4 ``link_up`` of ports 0 and 1
   * - 0x6004
     - ``RECEIVE_LEVEL``
     - RO
     - 0
     - words in the receive buffers, port 0 in bits 10:0, port 1 in bits 26:16
   * - 0x6008
     - ``TRANSMIT_LEVEL``
     - RO
     - 0
     - words in the transmit buffers, same layout
   * - 0x600C
     - ``CHANNELS``
     - RO
     - 6 compute, 8 service
     - DMA channels of the variant
   * - 0x6010, 0x6014
     - ``MESSAGES_RECEIVED``
     - RO
     - 0
     - messages taken from ports 0 and 1
   * - 0x6018, 0x601C
     - ``MESSAGES_UNEXPECTED``
     - RO
     - 0
     - messages of ports 0 and 1 that joined the unexpected list
   * - 0x6020, 0x6024
     - ``MESSAGES_SENT``
     - RO
     - 0
     - messages streamed to ports 0 and 1
   * - 0x6028
     - ``COPIES``
     - RO
     - 0
     - finished copies out of bounce slots
   * - 0x602C
     - ``HOST_REQUESTS``
     - RO
     - 0
     - memory and doorbell requests answered by the engine
   * - 0x6030
     - ``MATCHER_LISTS``
     - RO
     - 0
     - bits 12:0 live posted receives, bits 27:16 allocated unexpected slots, bits 29:28 arrivals waiting (ports 1 and 0)
   * - 0x6034
     - ``FETCH_ADD_LIFE``
     - RW
     - 0
     - answers ``ADDRESS_ERROR``, not built (specified as bits 15:0, the life value carried by fetch-and-add requests, which the host must set after every engine reset, see Fetch-and-add)
   * - 0x6038
     - ``FETCH_ADD_SLOTS``
     - RO
     - 0
     - answers ``ADDRESS_ERROR``, not built (specified as the busy fetch-and-add slots, port 0 in bits 7:0, port 1 in bits 15:8)
   * - 0x603C
     - ``FETCH_ADD_SENT``
     - RO
     - 0
     - answers ``ADDRESS_ERROR``, not built (specified as the fetch-and-add requests sent, both ports)
   * - 0x6040
     - ``FETCH_ADD_SERVED``
     - RO
     - 0
     - answers ``ADDRESS_ERROR``, not built (specified as the fetch-and-add requests executed by this node's atomic unit, any status)
   * - 0x6044
     - ``FETCH_ADD_STALE``
     - RO
     - 0
     - answers ``ADDRESS_ERROR``, not built (specified as the fetch-and-add responses dropped, both ports)

The host port answers each memory or doorbell request before it sends the next, so ``DMA_STATUS`` bit 0 reads 1 only while the engine still works on a request whose answer the port no longer waits for, after a time-out or a host-domain reset.

Completion registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x7000
     - ``CQ_INDEX``
     - RW
     - 0
     - bits 5:0, the completion queue that 0x7004 to 0x7014 address
   * - 0x7004
     - ``CQ_BASE``
     - RW
     - 0
     - byte address, bits 26:5
   * - 0x7008
     - ``CQ_SIZE``
     - RW
     - 0 (disabled)
     - bits 3:0, log2 of the entries (4 to 14, other values disable the queue), and a write clears the queue
   * - 0x700C
     - ``CQ_PRODUCER``
     - RO
     - 0
     - index of the next entry the engine writes
   * - 0x7010
     - ``CQ_CONSUMER``
     - RW
     - 0
     - bits 13:0, index of the next entry the host reads
   * - 0x7014
     - ``CQ_STATUS``
     - W1C
     - 0
     - bit 0 overflow, write 1 to clear
   * - 0x7020 to 0x7030
     - ``EQ_BASE``, ``EQ_SIZE``, ``EQ_PRODUCER``, ``EQ_CONSUMER``, ``EQ_STATUS``
     - as for the completion queue
     - 0
     - the event queue
   * - 0x7040
     - ``STAMP_PRESET_LOW``
     - RW
     - 0
     - bits 31:0 of the matcher stamp preset
   * - 0x7044
     - ``STAMP_PRESET_HIGH``
     - RW
     - 0
     - bits 15:0, bits 47:32 of the preset, and a write loads the whole preset into the matcher's stamp counter and clears its exhausted flag, and is answered once the matcher has done so (test only, see Limits)
   * - 0x7080
     - ``COMPLETIONS_WRITTEN``
     - RO
     - 0
     -
   * - 0x7084
     - ``COMPLETIONS_DROPPED``
     - RO
     - 0
     - entries for full or disabled queues
   * - 0x7088
     - ``EVENTS_WRITTEN``
     - RO
     - 0
     -
   * - 0x708C
     - ``EVENTS_DROPPED``
     - RO
     - 0
     -
   * - 0x7090
     - ``WRITE_ERRORS``
     - RO
     - 0
     - completion and event writes acknowledged as failed
   * - 0x7094
     - ``CYCLE_COUNT``
     - RO
     - 0
     - free-running ``clk_engine`` cycles, the ``time`` of events

Reset behaviour
---------------

Each domain has its own reset and its own ``SOFT_RESET`` and ``RESET_STATUS`` bit.
A board reset or a loss of PLL lock resets all domains together and drives ``sdram_*_cke`` low. A board reset returns the chip to its power-up state, and a loss of lock leaves only the global block as it was.
In each case the ports in front of a domain in reset accept nothing, and the first request after release is accepted as soon as the port is ready.

.. list-table::
   :header-rows: 1

   * - Bit
     - Domain
     - Seen at the ports and registers
     - Work in flight
     - The host then
   * - 0
     - ``engine``
     - Requests that need the engine are answered ``BUSY`` (see `Busy and refusal`_), and so is every register access to the blocks 0x3000 to 0x3FFF and 0x4000 to 0x7FFF, including one that is open when the reset starts. A read answered ``OK`` always carries the register's value. Queue-pair contexts, work queues, matcher lists, completion and event queue settings, DMA and link-layer counters are cleared. After release the block 0x4000 and doorbells wait 41 us for initialization, the block 0x7000 answers after 64 cycles, and ``link_up`` stays low for the quiet time and the handshake. Each peer sees a new epoch.
     - Lost, with no completion. Each peer completes its unacknowledged sends to this node with ``PEER_RESET``.
     - sets up the contexts and queues again
   * - 1
     - ``host``
     - Every request gets ``UNSYNCED`` until a ``SYNC``. The host block is cleared, so the port address returns to 02:57:4E:49:43:00, ``PHY_RESET`` is released and the counters are zero.
     - A request already passed to the engine finishes there, and its response is lost. An open register access finishes once. A register access or request beat that was not yet handed over is not started.
     - sends ``SYNC``
   * - 2
     - ``memory``
     - Memory requests and the SDRAM blocks are answered ``BUSY``. A ``MEMORY_RESET`` event is raised. After release the controllers initialize the devices for 200 us, and requests wait for it. ``sdram_*_cke`` stays high.
     - An engine operation that loses a transfer ends as `Memory reset and operations`_ gives. A host request in flight is answered ``MEMORY_ERROR`` and does not advance the expected number. Node-memory contents are not guaranteed.
     - resends the refused request, sets up the completion and event queues again because an entry written around the reset can be missing (counted in ``WRITE_ERRORS``), and reloads node memory if it needs its contents
   * - 3
     - ``ethernet_rx``
     - Frames are not received. While the PHY receive clock is stopped the reset waits for it, and ``RESET_STATUS`` bit 3 stays set from the write until the reset has been applied.
     - The frame being received is lost.
     - retransmits after its time-out
   * - 4
     - ``ethernet_tx``
     - Responses queue until the port's buffer fills, and then execution stalls.
     - The response being sent is lost, or cut with TX_EN falling and no TX_ER, so that the host drops it as a runt or by its FCS.
     - retransmits after its time-out
   * - 5, 6
     - ``link_rx[0]``, ``link_local[0]``
     - Port 0 retrains. ``LINK_DOWN`` and then ``LINK_UP`` events are raised, and port 1 keeps running.
     - Frames in the link domains are replayed after training. No message is lost or delivered twice.
     - nothing
   * - 7, 8
     - ``link_rx[1]``, ``link_local[1]``
     - as for port 0
     - as for port 0
     - nothing

Ordering and races
------------------

Where two requests meet on one address or resource, the outcome is given below or in the section named, or the order is said to be free.
The host port executes host requests and register accesses one at a time in sequence order, and each is complete at its target before the next starts (see `Busy and refusal`_).
Two host requests therefore meet only after a time-out, as `Time-outs`_ gives, and every case below is a host request meeting the engine or two engine units meeting each other.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a register access and the hardware updating that register
     - A read sees the value of one cycle (see `Registers`_). The queue-pair engine and the completion unit serve an access between two whole operations (see `Queue-pair engine registers`_ and `Completion and event queues`_).
   * - a ``QP_CONTEXT`` write and entries already queued
     - given in `Queue-pair engine registers`_
   * - two doorbells to one queue pair
     - They run in sequence order, so the entries of the first come before those of the second. Sends of one queue pair leave in doorbell order, and receive entries of all queue pairs are posted in doorbell order.
   * - a refused doorbell and the doorbells after it
     - given in `Sequence window and status cache`_, and for a doorbell cut short by a reset or a time-out in `Busy and refusal`_. Note that a doorbell refused with ``ADDRESS_ERROR`` advances the expected number, so the doorbells after it run without it.
   * - an arrival and a post on the same key
     - The matcher applies arrivals and posts one at a time, and the order between an arrival and a post that meet is free. When both wait to commit, the side that did not commit last goes first. The result is what sequential MPI matching gives in the order chosen, and `Matching results`_ gives what each result shows. Posts keep their doorbell order and the arrivals of one port keep their arrival order.
   * - arrivals on the two ports
     - The matcher takes the ports in turn when both offer an arrival, and the order between the ports is free. Each port's messages are matched in the order they arrived on that port.
   * - a post and an arrival waiting at a port head
     - The post takes the oldest matching unexpected message if there is one, and otherwise the waiting arrival, the one that began waiting first when the heads of both ports match. A re-walk of that arrival that is already under way then ends without a result, so the message is delivered once.
   * - a freed unexpected slot and the waiting arrivals
     - given in `Limits`_
   * - two writes to one node-memory byte (host write, deposit, copy, completion or event)
     - Each channel writes requests in the order that its arbiter grants them, and the arbiter takes the units in turn, so a byte written by two units ends with either value and the order is free. Receives whose buffers overlap therefore get both deposits byte by byte. The host must not write a buffer that a posted receive owns, nor the bounce region.
   * - a host write and the payload read of a send
     - A send reads its payload when the scheduler hands it to the send channel, which can be any time after its doorbell, so the message carries old or new bytes and the order is free. The host must leave a send buffer unchanged until the send completes.
   * - a read and a write of one node-memory address
     - Reads and writes are not ordered in the memory controllers, so a read of bytes whose write is not yet complete sees old or new data, burst by burst. A host read after a write answered ``OK`` sees the new data.
   * - the two SDRAM channels
     - The channels run independently and have no order between them. A host request that spans both is answered after both, and a completion waits for the deposit writes of both.
   * - completions of one queue from different sources
     - The completion unit takes its sources in turn, so the order between sources is free. Each source keeps its own order. Send completions of one port keep their send order, including ``QUEUE_ERROR`` entries. Receive completions come from the deposits of each port in arrival order, the copies in post order, ``LIST_FULL`` results in post order and malformed receive entries as they reach the head of the receive list. The host must pair receive completions with receives by ``request_id``.
   * - a host read of a completion queue and the engine's write
     - An entry lies in one 32-byte burst, and each burst is read or written whole, so the host sees the old or the new entry whole and tells them apart by ``phase``. ``CQ_PRODUCER`` advances when the entry is handed to the memory port, which can be before it is written, so the host must use ``phase`` and not ``CQ_PRODUCER`` to find valid entries. The payload of a receive is written before its completion entry, so an entry seen valid means its payload can be read.
   * - a completion-queue register write and a completion
     - given in `Completion and event queues`_
   * - events of several sources in one cycle
     - given in `Event entry`_
   * - a ``STAMP_PRESET_HIGH`` write and matcher traffic
     - given in `Limits`_
   * - a forced retrain and a retrain in progress
     - given in `Link port registers`_
   * - a memory-domain reset and an operation on node memory
     - given in `Memory reset and operations`_
   * - a soft reset and traffic
     - Work in flight at the reset ends as `Reset behaviour`_ gives. The response to a ``SOFT_RESET`` write that resets the host domain may be lost, and the host then sends ``SYNC``.
   * - a fetch-and-add (not built) and another write to its word (host write, deposit, copy, completion or event)
     - The other write lands wholly before or wholly after the fetch-and-add, and which one is free. The word and the returned old value agree with that order.
   * - two fetch-and-adds (not built) to one word, from one or both ports of one or both peers
     - The atomic unit applies them one at a time, each port in arrival order and the ports in turn, so the word ends at the sum and the old values form one serial order.
   * - a fetch-and-add (not built) and a read of its word (host read, send payload, copy)
     - The read sees the value before or after the add, and the order is free.
   * - a fetch-and-add (not built) and sends on one port
     - The request leaves in its entry's place among the sends of its queue pair. A response leaves at the next message boundary, ahead of queued sends. The completion has no order against send completions.
   * - a fetch-and-add response (not built), the link acknowledge of its request and a ``PEER_EPOCH``
     - The entry completes once, from its slot, as `Peer and engine resets`_ gives. The link acknowledge completes nothing.
   * - fetch-and-add traffic (not built) and a port head waiting on a full unexpected list
     - held until the head is served, as `Credit and waiting heads`_ gives

Matching results
~~~~~~~~~~~~~~~~

Each arrival and each post ends in one of the results below when the matcher commits it.
The matcher's counts and waiting bits change during the commit, and ``UNEXPECTED_COUNT`` falls only when the copy out of a slot has read it.
``MESSAGES_RECEIVED`` counts every message of a port once its last word has left the receive buffer, whatever its result.

.. list-table::
   :header-rows: 1

   * - Result
     - Registers
     - Node memory and completions
   * - an arrival takes a posted receive
     - ``POSTED_COUNT`` falls by one
     - the message is deposited in the receive's buffer, then the port writes the receive completion
   * - an arrival joins the unexpected list
     - ``UNEXPECTED_COUNT`` and the port's ``MESSAGES_UNEXPECTED`` rise by one
     - the message is written to its bounce slot, with no completion
   * - an arrival finds the unexpected list full
     - the port's waiting bit rises (``STATUS`` bits 1:0 and ``MATCHER_LISTS`` bits 29:28)
     - nothing until the arrival is served
   * - a post takes an unexpected message
     - ``COPIES`` rises when the copy completes
     - the copy waits until the whole message is in its slot, copies it to the receive's buffer and writes the receive completion with the message's port
   * - a post takes the arrival waiting at a port head
     - that port's waiting bit falls, and no count changes
     - as for an arrival that takes a posted receive, with no bounce slot and no copy
   * - a post joins the posted list
     - ``POSTED_COUNT`` rises by one
     - nothing
   * - a post misses with the posted list full
     - no count changes
     - a receive completion with ``LIST_FULL`` and length 0

Memory reset and operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transfer that has not completed when a memory-domain reset starts is lost, and the operation that owns it ends as below.
An engine operation that asks for node memory while the domain is in reset waits and runs after the controller has initialized.

.. list-table::
   :header-rows: 1

   * - Operation
     - Outcome
   * - host memory write or read
     - given in `Busy and refusal`_
   * - deposit into a receive buffer
     - receive completion with ``MEMORY_ERROR``
   * - write of an unexpected message to its bounce slot
     - the message stays in the unexpected list, and the receive that takes it completes with ``MEMORY_ERROR`` after its copy
   * - copy out of a bounce slot
     - receive completion with ``MEMORY_ERROR``, and the slot is freed
   * - payload read of a send
     - the message is not sent and completes with ``MEMORY_ERROR``, except in the service image for a message that starts on the link before its last read (one of more than 4,064 bytes that is not 32-byte aligned). That message is sent to its end with ``abort`` in its last frame, the peer completes its receive with ``REMOTE_ERROR``, and the send completes with ``MEMORY_ERROR`` once the peer has acknowledged it
   * - completion or event write
     - the entry is missing from its queue, its index is still used and ``WRITE_ERRORS`` rises
   * - fetch-and-add at the target, read lost (not built)
     - response ``MEMORY_ERROR``, the word is not written
   * - fetch-and-add at the target, write lost (not built)
     - response ``MEMORY_ERROR``, the word holds the old value or the sum
   * - fetch-and-add at the requester, old-value write lost (not built)
     - completion ``MEMORY_ERROR``, the add was applied once

Limits
------

- A message is 0 to 4,096 bytes. A send or receive entry with a longer length completes with ``QUEUE_ERROR``.
- A zero-length message is one frame with the header alone, costs one credit unit and completes its receive with ``OK`` and length 0.
- A message longer than the receive buffer deposits the buffer length and completes with ``TRUNCATED``. The rest of its payload is dropped.
- The posted list holds 512 receives per posted bank (4,096 compute, 2,048 service). A receive that misses when it is full completes with ``LIST_FULL`` and length 0 and is not posted.
- The unexpected list holds 2,048 messages, and a slot stays allocated until its copy has finished. An arrival that finds all slots allocated waits at the head of its port, which takes no further message and withholds credit from its peer. It is served when a receive that matches it is posted or when a slot is freed and it is walked again. When arrivals of both ports wait, a freed slot goes to the one that began waiting first, except that an arrival taken before the slot was freed may take it first, and the other waiting arrival is then served by the next freed slot.
- The matcher gives each receive and message a 48-bit stamp. When the stamp counter passes 0xFFFF_FFFF_FFFD it raises ``STAMP_EXHAUSTED`` and takes no further arrival or post until an engine reset. ``STAMP_PRESET_HIGH`` is a test hook, and a preset below a live entry's stamp hides that entry and, for an arrival or a post that the hidden entry matches, every entry that joined its bin after it. The matcher starts no arrival or post from the write until it has taken the preset, and it takes it once the arrival or post in progress has committed and its bin sweep has ended. The write is answered after that, which normally takes at most about 600 engine cycles (1,024 during the bin sweep after an engine reset). A commit that waits for its result to be taken can make it longer (during a memory reset, for example), and a write that passes the register time-out is answered ``TIMEOUT`` while the preset is still taken later.
- A doorbell carries 1 to 32 entries. The work-queue pool holds 2,048 entries for all queue pairs together, and a doorbell that does not fit is refused whole with ``QUEUE_FULL`` (see ``WQ_FREE``).
- A completion queue holds at most ``size - 1`` unconsumed entries, and the event queue likewise. Beyond that entries are dropped as described in `Completion and event queues`_.
- Each port keeps up to 31 sent messages waiting for acknowledgement, and its send channel starts no further message while that queue is full.
- Each port has at most 8 fetch-and-adds (not built) in flight, and the peer's atomic unit serves about one million per second for both its ports (see the specification's Fetch-and-add section).

Fetch-and-add
-------------

Fetch-and-add is not built in this release, and the chip does the following instead:

- A send-queue entry with opcode 3 completes with ``QUEUE_ERROR`` as a malformed send entry (completion opcode 1, length 0), in its place among the sends of its queue pair, and nothing is sent.
- Registers 0x6034 to 0x6044 answer ``ADDRESS_ERROR``.
- Events 9 (``FETCH_ADD_STALE``) and 10 (``HEAD_WAITING``) are never raised. A port head waiting on a full unexpected list shows only in the tag matcher's ``STATUS`` bits 1:0 and ``MATCHER_LISTS`` bits 29:28.
- No message with opcode 1 or 2 is sent, and a received message is matched and deposited as a send whatever its opcode.

The rest of this section specifies the operation as designed.

A fetch-and-add adds a 64-bit operand to an aligned 64-bit word in the node memory of the peer on the queue pair's port, writes the word's old value to a result address in local node memory and completes on the queue pair's send completion queue.
The host posts it as a send work-queue entry with opcode 3 (see `Work-queue entry`_), and it is sent in that entry's place among the sends of its queue pair.
Every fetch-and-add writes a completion entry, and ``unsignaled`` is ignored.

Entry
~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Rule
   * - 0
     - 7:0, 31:16
     - ``opcode`` 3, ``request_id``
     - other bits of word 0 are ignored
   * - 1
     - 26:0
     - result address
     - 8-byte aligned and outside the bounce region, bits 63:27 ignored
   * - 2
     - 63:0
     - remote address
     - byte address in the peer's node memory, 8-byte aligned, outside the bounce region, bits 63:27 zero
   * - 3
     - 63:0
     - operand
     - added modulo 2\ :sup:`64`

The engine checks the result address and completes a bad entry with ``QUEUE_ERROR`` without sending anything.
The peer checks the remote address, and a bad one comes back as ``QUEUE_ERROR`` with nothing applied.
Until the host has written ``FETCH_ADD_LIFE`` after an engine reset, every fetch-and-add completes with ``QUEUE_ERROR``.

Messages
~~~~~~~~

A request is a message with opcode 1 and length 16, and a response a message with opcode 2 and length 8.
Each is one DATA frame costing one credit unit.
They use the message header as follows, and ``length`` and ``opcode`` keep their places.

.. list-table:: Message header, opcodes 1 and 2
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``slot``
     - requester slot, 0 to 7
   * - 3
     - ``generation``
     - the slot's generation bit when the request was sent
   * - 7:4
     - reserved
     -
   * - 15:8
     - ``status``
     - response: ``OK``, ``MEMORY_ERROR`` or ``QUEUE_ERROR`` as in the completion status table, request: 0
   * - 31:16
     - ``life``
     - the requester's ``FETCH_ADD_LIFE``
   * - 47:32
     - reserved
     -

The payload of a request is the remote address (word 2 of the entry) followed by the operand (word 3).
The payload of a response is the old value, or zero when ``status`` is not ``OK``.

Completion
~~~~~~~~~~

The completion entry has ``opcode`` 3, the entry's ``request_id``, the queue pair, the queue pair's port, ``length`` 8 when the old value was written and 0 otherwise, and zero ``tag``, ``source`` and ``context_id``.

.. list-table:: Fetch-and-add status
   :header-rows: 1

   * - Status
     - Add applied at the peer
     - Result address
   * - ``OK``
     - once
     - holds the old value
   * - ``QUEUE_ERROR``
     - never
     - unchanged
   * - ``PEER_RESET``
     - at most once
     - unchanged
   * - ``MEMORY_ERROR``
     - at most once
     - unchanged, or holding the old value in whole or in part when the requester's own write failed

A ``PEER_RESET`` or ``MEMORY_ERROR`` completion does not say whether the add was applied, and the host must read the word if it needs to know.

Ordering and atomicity
~~~~~~~~~~~~~~~~~~~~~~

- Each port has 8 slots, so at most 8 fetch-and-adds per port are in flight. A further fetch-and-add waits at the head of the port's sends, and the sends behind it on that port wait too. ``FETCH_ADD_SLOTS`` shows the busy slots.
- The peer applies fetch-and-adds one at a time, each port's in arrival order and the two ports in turn, so adds to one word from any number of requesters all land and the word ends at the sum.
- A host write, a deposit, a copy, a completion or an event write that meets a fetch-and-add on the same word is written wholly before or wholly after it, and which one is free. The word and every returned old value agree with one serial order of all these writes.
- A read of the word by the host, a send or a copy sees the value before or after a fetch-and-add.
- A response goes out at the next message boundary of its port ahead of queued sends, and it never splits a message.
- The completion of a fetch-and-add has no order against the send completions of its queue pair, because it waits for the response and not for the link acknowledge.

Peer and engine resets
~~~~~~~~~~~~~~~~~~~~~~

An entry completes once, from its slot, whatever order its response, the link acknowledge of its request and a ``PEER_EPOCH`` arrive in.
The link acknowledge completes nothing.

- When the peer's engine is reset, every fetch-and-add of the port that was in flight when the ``PEER_EPOCH`` event came completes with ``PEER_RESET``, once the messages that arrived before the event have been taken. A response that arrived before the event completes its entry normally, and a fetch-and-add sent after the event goes to the peer's new life and completes from its response.
- The peer drops the requests and responses of that port that it still holds when it sees our new epoch.
- After an engine reset the host must write ``FETCH_ADD_LIFE`` with a nonzero value that this engine has not used in an earlier life, for example a count of engine resets kept by the host. A response that answers a request of an earlier life is then recognized by its ``life`` and dropped.
- A response whose slot is free, whose generation differs from its slot's, whose ``life`` differs from ``FETCH_ADD_LIFE`` or which arrives cut or aborted is dropped, ``FETCH_ADD_STALE`` counts it and the port raises a ``FETCH_ADD_STALE`` event (unit 7, argument the port, detail the response header). While one such event of a port waits to be written, further drops of that port are only counted.
- A memory-domain reset ends a fetch-and-add as `Memory reset and operations`_ gives.

Credit and waiting heads
~~~~~~~~~~~~~~~~~~~~~~~~

Requests and responses use the same link credits as every other message and wait in the receive buffer behind the messages before them.
A port whose head waits on a full unexpected list (see `Limits`_) therefore holds the fetch-and-adds that it carries in both directions until a receive is posted that serves the head, and it holds the ``PEER_RESET`` completions of a peer reset as well.
The engine raises ``HEAD_WAITING`` (unit 6, argument the port) when an arrival starts to wait, so that the host can post receives.
The event is held in one register per port until the event queue takes it, and a second one of that port arriving meanwhile is lost.
Nothing is lost while the head waits.
