Queue-pair engine prototype specification
=========================================

The prototype is one LFE5U-85F (speed grade 7, CABGA554) that holds a shell and an engine.
The shell contains the two link ports, the host port, the two SDRAM controllers and the clock and reset logic.
The engine contains the queue-pair engine, the tag matcher, the DMA channels, the packet buffers and crossbar, and the completion, event and counter unit.
The compute-node and service-node images are built from one source tree by the parameters below, and they share one shell netlist and one shell placement.

This document fixes every format and interface before the RTL is written.
The design of each unit follows in its own section, and the sizes and margins are derived in `Budgets`_.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Parameter
     - RTL name
     - Compute node
     - Service node
   * - Queue pairs
     - ``QP_COUNT``
     - 256
     - 1,024
   * - Posted-list banks of 512 entries
     - ``POSTED_BANKS``
     - 8
     - 4
   * - Unexpected-list banks of 512 entries
     - ``UNEXPECTED_BANKS``
     - 4
     - 4
   * - DMA channels
     - ``DMA_CHANNELS``
     - 6
     - 8 (a second send channel per port)
   * - Work-queue memory
     - ``WQ_BYTES``
     - 64 KB with SECDED
     - 64 KB with SECDED

The variant is selected by the package parameter ``nic_pkg::VARIANT`` (0 compute, 1 service), set by a define (``NIC_VARIANT_SERVICE``) at the top of the build.
Every other parameter follows from it.
No variant parameter crosses the shell-engine boundary.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - RTL name
     - Frequency
     - Source
     - Users
   * - Reference
     - ``clk_reference``
     - 25 MHz
     - board oscillator on LLC_GPLL0T_IN
     - PLLs only
   * - Engine
     - ``clk_engine``
     - 50 MHz
     - lower-left PLL
     - engine units, link layers, host protocol, register bus
   * - Memory
     - ``clk_memory``
     - 125 MHz
     - lower-left PLL
     - both SDRAM controllers, Ethernet transmit
   * - Memory capture
     - ``clk_capture_a``, ``clk_capture_b``
     - 125 MHz, phase from the SDRAM budget
     - lower-left and lower-right PLL
     - SDRAM read capture registers
   * - Ethernet receive
     - ``clk_ethernet_rx``
     - 125 MHz
     - PHY RXC on PCLKT6_0
     - MAC receive
   * - Link transmit edge and local
     - ``clk_link_edge[p]``, ``clk_link_local[p]``
     - 150 MHz edge, 75 MHz divided
     - upper-left (port 0) and upper-right (port 1) PLL
     - transmit gearing, framing, elastic buffer read side
   * - Link receive edge and divided
     - ``clk_link_rx_edge[p]``, ``clk_link_rx[p]``
     - 150 MHz edge, 75 MHz divided
     - the peer's forwarded clock
     - receive gearing, training, elastic buffer write side

The PLLs share one 750 MHz VCO plan (divide by 5 for 150 MHz, 6 for 125 MHz and 15 for 50 MHz).
A divided link clock always travels with its data, so every port that crosses a unit boundary on a divided clock carries that clock (or its phase) beside the data.

Every crossing is one of the following, and `Clock crossings`_ lists them all:

- the elastic buffer (link receive to link local)
- a Gray-pointer FIFO (``cdc_fifo``) that is reset as a unit
- a request-acknowledge register bridge (``cdc_handshake``)
- a two-flop synchronizer for a level (``sync_level``)

Node memory
-----------

Node memory is 128 MB with 27-bit byte addresses.
It is made of two SDRAM channels, and addresses are interleaved between them every 1 KB (address bit 10 selects channel B).
A channel address is ``{address[26:11], address[9:0]}``, which splits into row (13 bits), bank (2 bits), column (9 bits, 32-bit words) and byte (2 bits) from the top.
A 1 KB block therefore lies in one row of one bank of one channel.

.. list-table::
   :header-rows: 1

   * - Region
     - Byte addresses
     - Use
   * - General
     - 0x000_0000 to 0x77F_FFFF
     - payload buffers, completion queues, event queue (placed by the host)
   * - Bounce
     - 0x780_0000 to 0x7FF_FFFF
     - 2,048 unexpected-message slots of 4 KB (slot ``s`` at 0x780_0000 + 4,096 s)

The host must not write to the bounce region while the engine runs, and the outcome of such a write is undefined.
Buffers should be 32-byte aligned, because an unaligned 256-byte transfer costs a ninth burst (see `Budgets`_).

Data formats
------------

Every format is little-endian in node memory and in the engine: bit 0 of a 64-bit word is bit 0 of its lowest-addressed byte.
Reserved fields are written as zero and ignored on receipt.

Message header
~~~~~~~~~~~~~~

One 64-bit word that travels in the first link frame of every message and enters the matcher.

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
     - sender's rank in that context
   * - 47:32
     - ``tag``
     - message tag
   * - 60:48
     - ``length``
     - message length in bytes, 0 to 4,096
   * - 63:61
     - ``opcode``
     - 0 send, 1 fetch-and-add, others reserved

Link frame
~~~~~~~~~~

A link frame is a sequence of 16-bit words on the four lanes of one direction.
The physical layer owns the start word, the idle, clock-compensation and training words and the CRC, and `Link ports`_ defines them.
Between the start word and the CRC a frame carries 64-bit words, sent low half first:

#. the link header
#. the message header, in the first frame of a message only
#. the payload, ``ceil(payload_length / 8)`` words, padded with zero bytes
#. CRC-32 (IEEE 802.3, reflected, initial value and final XOR 0xFFFFFFFF) over every frame word after the start word, as two 16-bit words

Control frames (every type except DATA) carry the link header alone.
A message of ``n`` bytes is sent as ``max(1, ceil(n / 256))`` frames, back to back, and every frame but the last carries 256 payload bytes.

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
   * - 7:6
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
     - sender's link epoch (see `Link ports`_)
   * - 63:61
     - reserved
     -

Every frame, of any type, carries the current ``acknowledge`` and ``credit_limit``.
An ACK frame needs no credit.
A DATA frame consumes ``max(1, ceil((payload_length + 8 first) / 64))`` credit units, where ``first`` is 1 when a message header is present.

Work-queue entries
~~~~~~~~~~~~~~~~~~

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
     - 1 send, 2 receive, 3 fetch-and-add (reserved until that operation is built)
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
     - node-memory byte address of the buffer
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
     - send: own rank placed in the message header; receive: source rank to match
   * - 2, 3
     - 63:0
     - reserved
     - fetch-and-add operands

Completion entry
~~~~~~~~~~~~~~~~

A completion entry is 16 bytes, written to one of 64 completion queues in node memory.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 7:0
     - ``opcode``
     - 1 send done, 2 receive done, 3 fetch-and-add done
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
     - receive: the message's tag
   * - 0
     - 63:48
     - ``source``
     - receive: the message's source rank
   * - 1
     - 12:0
     - ``length``
     - receive: bytes deposited; send: bytes sent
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
     - the peer's engine was reset before the send was acknowledged, or while this message was arriving
   * - 3
     - ``LIST_FULL``
     - the receive missed and the posted list was full, so it was not posted
   * - 4
     - ``MEMORY_ERROR``
     - a node-memory transfer of this operation was lost to a memory-domain reset
   * - 5
     - ``QUEUE_ERROR``
     - the work-queue entry was malformed (bad opcode, length over 4,096)

Event entry
~~~~~~~~~~~

One event queue in node memory receives 16-byte event entries.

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
     - engine cycle counter, low 32 bits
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
   * - 1
     - ``LINK_UP``
   * - 2
     - ``LINK_DOWN`` (retrain started)
   * - 3
     - ``PEER_EPOCH`` (the peer's engine was reset)
   * - 4
     - ``COMPLETION_OVERFLOW``
   * - 5
     - ``ECC_CORRECTED``
   * - 6
     - ``ECC_UNCORRECTABLE``
   * - 7
     - ``STAMP_EXHAUSTED`` (fatal)
   * - 8
     - ``MEMORY_RESET``

Completion and event queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each completion queue has a base address (32-byte aligned), a size of 2\ :sup:`n` entries (n from 4 to 14), a producer index kept by the engine and a consumer index written by the host.
The engine writes entry ``producer mod size`` and then advances the producer index.
Entries of one queue are written in completion order, and the host finds new entries by their ``phase`` bit.
When a queue holds ``size - 1`` unconsumed entries the next entry is not written, the queue's overflow flag is set and a ``COMPLETION_OVERFLOW`` event is raised.
The event queue works the same way, and on its own overflow it sets a flag and drops the event.

Host-port frame
~~~~~~~~~~~~~~~

Host requests travel in raw Ethernet II frames with EtherType 0x88B5 (IEEE local experimental).
A frame carries one request or one response, and the frame check sequence must be good before a request is executed.
The header follows the EtherType, and its multi-byte fields are big-endian.
Data bytes are node-memory bytes in address order, and register values are big-endian 32-bit words.

.. list-table::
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
     - register byte address, node-memory byte address, or doorbell target (below)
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
     - ``REGISTER_WRITE``
     - yes
     - request, multiple of 4 bytes
   * - 0x03
     - ``MEMORY_READ``: 1 to 1,024 bytes
     - no
     - response
   * - 0x04
     - ``MEMORY_WRITE``: 1 to 1,024 bytes
     - yes
     - request
   * - 0x05
     - ``DOORBELL``: work-queue entries, a multiple of 32 bytes up to 1,024
     - yes
     - request

For a doorbell, ``address`` bits 9:0 are the queue pair and bit 16 selects the receive queue (0 send, 1 receive).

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
     - not executed, because the logic behind it is in reset
   * - 2
     - ``ADDRESS_ERROR``
     - not executed (unmapped register, length out of range, memory range over the top of node memory)
   * - 3
     - ``OUT_OF_ORDER``
     - not executed, because it is not the expected sequence number
   * - 4
     - ``MEMORY_ERROR``
     - partly executed, because a memory-domain reset lost a write or read
   * - 5
     - ``UNSYNCED``
     - not executed, because no ``SYNC`` has been received since the host port was reset
   * - 6
     - ``QUEUE_FULL``
     - not executed, because the queue pair's work queue has no room for every entry of the doorbell

The host port executes requests strictly in order of sequence number, one at a time.
A request whose sequence number is the expected one is executed, and the expected number advances only when its status is ``OK`` or ``ADDRESS_ERROR``.
Any other status leaves the expected number where it is, so every later request is refused as ``OUT_OF_ORDER`` until the host resends from the refused one.
This keeps a doorbell from being executed after its payload write was refused.
A request whose sequence number is one of the 16 before the expected one is a retransmission: a state-changing request gets its cached status again without being executed, and a read is executed again.
The status cache holds the final status of the last 16 state-changing requests, and ``BUSY`` is never cached.
A memory write counts as executed only when the SDRAM controller has acknowledged every write burst, so a doorbell never overtakes the payload written before it.

Register bus and register map
-----------------------------

The register bus runs on ``clk_engine`` with one access outstanding.
The host port is its only master, and every unit decodes its own block.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``register_request``
     - 1
     - master to unit
     - held high until ``register_acknowledge``
   * - ``register_write``
     - 1
     - master to unit
     -
   * - ``register_address``
     - 16
     - master to unit
     - byte address, bits 1:0 zero
   * - ``register_write_data``
     - 32
     - master to unit
     -
   * - ``register_acknowledge``
     - 1
     - unit to master
     - one-cycle pulse
   * - ``register_read_data``
     - 32
     - unit to master
     - valid with the acknowledge
   * - ``register_error``
     - 1
     - unit to master
     - valid with the acknowledge, unmapped address
   * - ``register_busy``
     - 1
     - unit to master
     - valid with the acknowledge, the unit's logic is in reset

A unit whose logic is in reset acknowledges at once with ``register_busy`` high, reads zero and drops writes, and the host port then answers ``BUSY``.
The interconnect raises ``register_request`` only towards the block that the address selects, and answers an address outside every block with ``register_error``.
Reads have no side effects unless a register's description says otherwise.

.. list-table:: Register blocks
   :header-rows: 1

   * - Base
     - Block
     - Unit
   * - 0x0000
     - global (identity, resets, clocks)
     - shell
   * - 0x1000
     - link port 0
     - shell
   * - 0x1800
     - link port 1
     - shell
   * - 0x2000
     - host port
     - shell
   * - 0x3000
     - SDRAM channel A
     - shell
   * - 0x3800
     - SDRAM channel B
     - shell
   * - 0x4000
     - queue-pair engine
     - engine
   * - 0x5000
     - tag matcher
     - engine
   * - 0x6000
     - DMA channels
     - engine
   * - 0x7000
     - completions, events and counters
     - engine

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0000
     - ``IDENTITY``
     - RO
     - 0x574E_4943
   * - 0x0004
     - ``VARIANT``
     - RO
     - bits 7:0 variant (0 compute, 1 service), 19:8 log2 queue pairs, 23:20 posted banks, 27:24 DMA channels
   * - 0x0008
     - ``SCRATCH``
     - RW
     -
   * - 0x0010
     - ``SOFT_RESET``
     - W1P
     - one bit per reset domain (see `Resets`_), each held for 64 reference cycles
   * - 0x0014
     - ``RESET_STATUS``
     - RO
     - one bit per reset domain, 1 while that domain is in reset
   * - 0x0018
     - ``CLOCK_STATUS``
     - RO
     - bit 0 PLLs locked, 1 and 2 link receive clock present (ports 0 and 1), 3 Ethernet receive clock present

The registers of each unit block are given in that unit's section and gathered in the interface document.

Shell-engine boundary
---------------------

The boundary is registered on both sides, runs entirely on ``clk_engine`` and carries no variant parameter.
Every stream uses ``valid`` and ``ready``, and a beat moves when both are high.
While either side of a stream is in reset, its ``ready`` and ``valid`` are low.

Link message streams
~~~~~~~~~~~~~~~~~~~~

Each link port has one message stream in each direction.
A message is one header beat (the message header) followed by ``ceil(length / 8)`` payload beats.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``link_rx_valid``, ``link_rx_ready``
     - 1
     - shell to engine
     - received messages, in order
   * - ``link_rx_data``
     - 64
     - shell to engine
     -
   * - ``link_rx_first``
     - 1
     - shell to engine
     - header beat
   * - ``link_rx_last``
     - 1
     - shell to engine
     - last beat of the message (the header beat of a message with no payload)
   * - ``link_rx_error``
     - 1
     - shell to engine
     - with ``last``: the message is cut short because its sender's engine was reset
   * - ``link_rx_free``
     - 4
     - engine to shell
     - 64-byte receive-buffer units freed this cycle, 0 to 15
   * - ``link_tx_valid``, ``link_tx_ready``
     - 1
     - engine to shell
     - messages to send
   * - ``link_tx_data``, ``link_tx_first``, ``link_tx_last``
     - 64, 1, 1
     - engine to shell
     - as for receive
   * - ``link_tx_done_valid``
     - 1
     - shell to engine
     - one pulse per sent message, in send order, once the peer has acknowledged its last frame
   * - ``link_tx_done_status``
     - 1
     - shell to engine
     - 0 acknowledged, 1 peer reset before acknowledgement
   * - ``link_up``
     - 1
     - shell to engine
     - the link layer has synchronized with its peer
   * - ``link_event_valid``, ``link_event_code``
     - 1, 8
     - shell to engine
     - ``LINK_UP``, ``LINK_DOWN`` or ``PEER_EPOCH``

The engine must accept received beats at line rate while it holds credits for them, and its receive buffer of 8 KB (128 units) backs the credits.
A partly received message cut by ``link_rx_error`` still occupies its units until the engine frees them.

Host request streams
~~~~~~~~~~~~~~~~~~~~

The host port sends memory and doorbell requests into the engine one at a time and waits for each response before the next.

.. list-table:: Host request beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - ``opcode`` (3 memory read, 4 memory write, 5 doorbell, as on the wire)
   * - 29:3
     - ``address``: node-memory byte address, or for a doorbell bits 12:3 queue pair and bit 19 receive queue
   * - 40:30
     - ``length`` in bytes, 1 to 1,024
   * - 63:41
     - reserved

A write or doorbell request continues with ``ceil((address mod 8 + length) / 8)`` data beats, aligned to node-memory words, with byte enables (``host_request_keep``) marking the bytes that belong to it.
The response is one beat with the status in bits 7:0, followed for a read by its data beats, aligned the same way.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
   * - ``host_request_valid``, ``host_request_ready``, ``host_request_data``, ``host_request_keep``, ``host_request_last``
     - 1, 1, 64, 8, 1
     - shell to engine
   * - ``host_response_valid``, ``host_response_ready``, ``host_response_data``, ``host_response_last``
     - 1, 1, 64, 1
     - engine to shell

SDRAM ports
~~~~~~~~~~~

Each SDRAM channel has a 64-bit write port and a 64-bit read port on ``clk_engine``.
A request moves a run of 32-byte bursts inside one 1 KB block, so it stays in one row and one channel.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``memory_write_valid``, ``memory_write_ready``
     - 1
     - engine to shell
     - a request, then its data
   * - ``memory_write_address``
     - 21
     - engine to shell
     - channel address bits 25:5 (32-byte units), with the request
   * - ``memory_write_bursts``
     - 5
     - engine to shell
     - bursts minus one, with the request
   * - ``memory_write_data``, ``memory_write_mask``
     - 64, 8
     - engine to shell
     - four beats per burst, mask bit set to write the byte
   * - ``memory_write_acknowledge``
     - 1
     - shell to engine
     - one pulse per request, in request order, once every burst is written to the device
   * - ``memory_write_failed``
     - 1
     - shell to engine
     - with the acknowledge: the request was lost to a memory-domain reset
   * - ``memory_read_valid``, ``memory_read_ready``, ``memory_read_address``, ``memory_read_bursts``
     - 1, 1, 21, 5
     - engine to shell
     - read request
   * - ``memory_read_data_valid``, ``memory_read_data``, ``memory_read_data_last``
     - 1, 64, 1
     - shell to engine
     - four beats per burst in request order, no back-pressure
   * - ``memory_read_failed``
     - 1
     - shell to engine
     - with ``last``: the data of this request is lost to a memory-domain reset

The write port carries the request beat and the data beats on one stream: a beat with ``memory_write_valid`` is the request when no request is open, and the next ``4 (bursts + 1)`` beats are its data.
The engine must have room for every read beat it asks for.

Register bus
~~~~~~~~~~~~

The register bus crosses the boundary as defined in `Register bus and register map`_, with addresses 0x4000 to 0x7FFF decoded in the engine.

Engine internal interfaces
--------------------------

These are fixed here because different units are built and tested apart.

Matcher
~~~~~~~

The matcher takes arrivals from both ports and posts from the queue-pair engine, and it returns one result for each.

.. list-table:: Arrival input, per port ``p``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``arrival_valid[p]``, ``arrival_ready[p]``
     - 1
     -
   * - ``arrival_header[p]``
     - 64
     - the message header

.. list-table:: Post input
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``post_valid``, ``post_ready``
     - 1
     -
   * - ``post_context``, ``post_source``, ``post_tag``
     - 16 each
     -
   * - ``post_any_source``, ``post_any_tag``
     - 1 each
     - wildcards
   * - ``post_descriptor``
     - 72
     - stored with the receive and returned on a match (layout below)

.. list-table:: Receive descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 26:0
     - buffer address
   * - 39:27
     - buffer length
   * - 45:40
     - completion queue
   * - 61:46
     - request id
   * - 71:62
     - queue pair

.. list-table:: Result output
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``result_valid``, ``result_ready``
     - 1
     -
   * - ``result_kind``
     - 3
     - see the table below
   * - ``result_port``
     - 1
     - port of the arrival (arrival kinds and ``POST_TOOK_HEAD``)
   * - ``result_header``
     - 64
     - the message header (arrival kinds, ``POST_HIT``, ``POST_TOOK_HEAD``)
   * - ``result_descriptor``
     - 72
     - the matched receive (``ARRIVAL_HIT``, ``POST_TOOK_HEAD``, ``POST_LIST_FULL``)
   * - ``result_slot``
     - 11
     - unexpected slot (``ARRIVAL_UNEXPECTED``, ``POST_HIT``)

.. list-table:: Result kinds
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``ARRIVAL_HIT``
     - the arrival matched a posted receive, which is removed
   * - 1
     - ``ARRIVAL_UNEXPECTED``
     - the arrival joined the unexpected list in ``result_slot``
   * - 2
     - ``POST_HIT``
     - the post matched the unexpected message in ``result_slot``, which leaves the list (the slot stays allocated)
   * - 3
     - ``POST_APPENDED``
     - the post joined the posted list
   * - 4
     - ``POST_LIST_FULL``
     - the post missed and the posted list was full
   * - 5
     - ``POST_TOOK_HEAD``
     - the post matched the arrival waiting at the head of ``result_port``, which is thereby served

.. list-table:: Other matcher signals
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``slot_free_valid``, ``slot_free``
     - 1, 11
     - the copy of this slot has finished and the slot returns to the free list
   * - ``posted_count``, ``unexpected_count``
     - 13, 12
     - live entries
   * - ``waiting[p]``
     - 1
     - an arrival of port ``p`` waits for an unexpected slot
   * - ``stamp_exhausted``
     - 1
     - sticky, the end of the stamp space was reached
   * - ``stamp_preset_valid``, ``stamp_preset``
     - 1, 48
     - test hook, loads the stamp counter while the matcher is idle

An arrival is taken when ``arrival_ready`` is high, and the port's next arrival is not taken until the result of the previous one has been given.
Results of one port's arrivals come out in arrival order, and results of posts in post order.
An arrival that finds the unexpected list full is held at the head of its port (``waiting`` high, ``arrival_ready`` low) and gives its result later, either as ``ARRIVAL_HIT`` or ``ARRIVAL_UNEXPECTED`` when it is walked again, or through a post's ``POST_TOOK_HEAD``.

Results leave in commit order, and every result equals what sequential MPI matching gives when the operations are applied one at a time in that order.
In the sequential rules an arrival takes the oldest posted receive that matches it, and otherwise joins the unexpected list, or waits at its port head when the list is full.
A post takes the oldest matching unexpected message, otherwise the matching waiting port head (the older one when both match), otherwise it joins the posted list, or completes with ``POST_LIST_FULL`` when the list is full.
When the stamp counter reaches its last value the matcher sets ``stamp_exhausted`` and takes no further arrival or post.

Payload-complete tracking and the copy channel sit in the DMA unit: a copy starts only when every bounce write of its slot is acknowledged, and it sends ``slot_free`` after its last read has returned.

Other internal streams
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stream
     - From, to
     - Contents
   * - send request, per port
     - queue-pair engine to send channel
     - the send work-queue entry (256 bits) with ``queue_pair`` (10), ``completion_queue`` (6)
   * - doorbell
     - host channel to queue-pair engine
     - header beat ``{receive, queue_pair, count}`` followed by the entries, one 64-bit word per beat
   * - completion request
     - any unit to the completion unit
     - ``{completion_queue, opcode, status, request_id, tag, source, length, context, queue_pair, port}``
   * - event request
     - any unit to the completion unit
     - ``{code, unit, argument, detail}``

Resets
------

Each reset domain is asserted asynchronously and released synchronously to its own clock.
Its sources are PLL lock, the board reset pin (through ``reset_n`` on bank 6), its own ``SOFT_RESET`` bit and, for the link domains, loss of the received clock or a training request from the peer.

.. list-table::
   :header-rows: 1

   * - Bit
     - Domain
     - Clock
     - Contents
   * - 0
     - ``engine``
     - ``clk_engine``
     - every engine unit and both link layers
   * - 1
     - ``host``
     - ``clk_engine``
     - host protocol, register bus master
   * - 2
     - ``memory``
     - ``clk_memory``, capture clocks
     - both SDRAM controllers
   * - 3
     - ``ethernet_rx``
     - ``clk_ethernet_rx``
     - MAC receive
   * - 4
     - ``ethernet_tx``
     - ``clk_memory``
     - MAC transmit
   * - 5, 6
     - ``link_rx[0]``, ``link_local[0]``
     - link receive and local clocks of port 0
     - receive gearing and training, elastic buffer, framing and transmit
   * - 7, 8
     - ``link_rx[1]``, ``link_local[1]``
     - same for port 1
     -

The global registers, the reset controller and the PLLs are reset only by the board reset pin.

A crossing FIFO is reset as a unit.
When either side's domain enters reset, that side stops at once and its own pointer is not cleared by the reset.
A reset request crosses by handshake, the other side stops reading and writing, and only when both sides have confirmed do both clear their pointers.
Both sides keep ``ready`` and ``valid`` low until both pointers are clear and both domains are out of reset.
Entries discarded that way are reported to the producer as failed and are never replayed.
A board reset clears both sides together.

What a reset of each domain alone does is given in `Reset behaviour`_.

.. include:: spec/resets.rst

Units
-----

.. include:: spec/matcher.rst

.. include:: spec/link.rst

.. include:: spec/host.rst

.. include:: spec/sdram.rst

.. include:: spec/engine.rst

.. include:: spec/shell.rst

.. include:: spec/budgets.rst
