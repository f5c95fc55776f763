Queue-pair engine prototype specification
=========================================

The prototype is one LFE5U-85F (speed grade 7, CABGA554) that holds a shell and an engine.
The shell contains the two link ports, the host port, the two SDRAM controllers and the clock and reset logic.
The engine contains the queue-pair engine, the tag matcher, the DMA channels, the packet buffers and crossbar, and the completion, event and counter unit.
The compute-node and service-node images are built from one source tree by the parameters below, and they share one shell netlist and one shell placement.

This document fixes every format and interface before the RTL is written.
The design of each unit follows in its own section, and the sizes and margins are derived in `Budgets`_.
The pins and banks, the clocks and the reset order as the board and the integration see them are hand-off documents of their own, the Pin and bank plan and the Clock and reset plan.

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
     - ``clk_capture[0]``, ``clk_capture[1]``
     - 125 MHz, phase from the SDRAM budget
     - lower-left PLL
     - SDRAM I/O registers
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

The node-memory address map, the bounce region and the cost of unaligned buffers are given in the Node memory section of the Queue-pair engine prototype interface.

Data formats
------------

Every format is little-endian in the engine as in node memory.

Message header
~~~~~~~~~~~~~~

The message header is given in the Link ports section of the interface document.

Link frame
~~~~~~~~~~

The link frame, the link header and the credit cost of a frame are given in the Link ports section of the interface document.

Work-queue entries
~~~~~~~~~~~~~~~~~~

The work-queue entry is given in the Node memory section of the interface document.

Completion entry
~~~~~~~~~~~~~~~~

The completion entry and its status codes are given in the Node memory section of the interface document.

Event entry
~~~~~~~~~~~

The event entry and its codes are given in the Node memory section of the interface document.

Completion and event queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The completion and event queues are given in the Node memory section of the interface document.

Host-port frame
~~~~~~~~~~~~~~~

The host-port frame, its opcodes and statuses and the sequence rules are given in the Host port section of the interface document.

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

The register blocks and every register in them are given in the Registers section of the interface document.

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
     - with ``last``: the message is cut short because its sender's engine was reset, or its sender aborted it (the link layer section tells the two apart)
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
   * - ``link_tx_abort``
     - 1
     - engine to shell
     - with the beat that the header length makes last: the message could not be read whole and is sent with ``abort``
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
     - with the acknowledge: the request was lost to a memory-domain reset or refused because it crosses its 1 KB block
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
     - with ``last``: the data of this request is lost to a memory-domain reset, or the request was refused because it crosses its 1 KB block

The write port carries the request beat and the data beats on one stream: a beat with ``memory_write_valid`` is the request when no request is open, and the next ``4 (bursts + 1)`` beats are its data.
The engine must have room for every read beat it asks for.
A request whose bursts would run past the end of its 1 KB block (``address mod 32 + bursts > 31``) is refused.
The controller takes it once every earlier request of its port has completed, drops the data beats of a write, and answers a write with ``memory_write_acknowledge`` and ``memory_write_failed`` after its last data beat and a read with one beat carrying ``memory_read_data_last``, ``memory_read_failed`` and zero data.
Nothing of a refused request reaches the device.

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
     - test hook, held until ``stamp_preset_ready``
   * - ``stamp_preset_ready``
     - 1
     - the matcher is idle and loads the preset into its stamp counter in this cycle

An arrival is taken when ``arrival_ready`` is high, and the port's next arrival is not taken until the result of the previous one has been given.
Results of one port's arrivals come out in arrival order, and results of posts in post order.
An arrival that finds the unexpected list full is held at the head of its port (``waiting`` high, ``arrival_ready`` low) and gives its result later, either as ``ARRIVAL_HIT`` or ``ARRIVAL_UNEXPECTED`` when it is walked again, or through a post's ``POST_TOOK_HEAD``.

Results leave in commit order, and every result equals what sequential MPI matching gives when the operations are applied one at a time in that order.
The rules are MPI point-to-point matching as described in *FPGA Message Passing Cluster Architectures* (E. Creedon, Trinity College Dublin, 2010), sections 2.2.2 (MPI) and 2.6 (FPGA Message Passing), where unexpected messages are stored and searched whenever a receive is posted.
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
Its sources are PLL lock, the board reset pin (``reset_button_n``, ball P5), its own ``SOFT_RESET`` bit and, for the link domains, loss of the received clock or a training request from the peer.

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

.. include:: spec/fetch_add.rst

.. include:: spec/shell.rst

.. include:: spec/budgets.rst
