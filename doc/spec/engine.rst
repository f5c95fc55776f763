Engine
~~~~~~

The engine runs on ``clk_engine`` and is reset by ``reset_engine`` alone.
``reset_engine`` passes through one two-flop synchronizer inside ``engine_top``, which asserts with it and releases two cycles later, and every engine unit and the register decode use its output.
The synchronizer lets the placer start the engine's reset net among its loads instead of at the clock unit, across the die.
The engine's ready signals are reset low, so the shell's boundary slices, which leave reset two cycles earlier, hold every transfer until the engine is out.
It holds the queue-pair engine, the tag matcher, the DMA channels, the packet buffers and the completion, event and counter unit, and it meets the shell only at the boundary streams and the register bus.
Every engine unit is a plain pipeline or state machine on that one clock, so the engine has no clock crossing of its own.

.. list-table:: Engine units and their RTL
   :header-rows: 1

   * - Unit
     - Module
     - Role
   * - host channel
     - ``host_channel``
     - executes host memory reads, memory writes and doorbells one at a time
   * - queue-pair engine
     - ``queue_pair_engine``
     - contexts, work queues with SECDED, receive posting, send scheduler
   * - send channels
     - ``send_channel``, ``send_reader``
     - payload reads into the transmit buffer, message streams, send completions
   * - receive channels
     - ``receive_channel``
     - receive buffer, matcher arrivals, deposits and bounce writes, credit return
   * - copy channel
     - ``copy_channel``
     - payload-complete tracking and copies out of bounce slots
   * - completion unit
     - ``completion_unit``
     - 64 completion queues, the event queue and counters
   * - SDRAM arbiters
     - ``memory_write_arbiter``, ``memory_read_arbiter``
     - one of each per channel
   * - shared blocks
     - ``dma_writer``, ``fifo_block``, ``fifo_small``
     - aligning writer with job tracking, FIFOs in block and distributed RAM

The DMA channels of the variant table are the two deposit channels (one per receive channel), the send channels (one per port in the compute image, two per port in the service image), the copy channel, and the host and completion channel pair.

Node-memory access
^^^^^^^^^^^^^^^^^^

Every unit that touches node memory is a client of two arbiters per SDRAM channel, one for writes and one for reads.
A client request never crosses a 1 KB block, so byte address bit 10 of the request names its channel, and a client splits its transfers at block boundaries.
Each arbiter grants round robin among the clients whose pending request names its channel.
The grant is registered a cycle before the request beat passes, so a client holds its request until it is taken, and a new grant follows each request or write chunk after one idle cycle.

.. list-table:: Memory clients
   :header-rows: 1

   * - Client
     - Writes
     - Reads
   * - host channel
     - up to 256 bytes per request
     - up to 1 KB per request (to the end of the block)
   * - deposit channel, per port
     - up to 256 bytes per request
     -
   * - copy channel
     - up to 256 bytes per request
     - up to 1 KB per request
   * - send reader, one or two per port
     -
     - up to 1 KB per request
   * - completion unit
     - one 32-byte burst per request
     -

A write request is granted only when its whole chunk is staged in the client, so a granted client streams its data beats without gaps of its own and holds the write port for one request beat and ``4 (bursts + 1)`` data beats.
Write chunks end at 256-byte boundaries of node memory, because the staging buffer of a client holds 64 words.
Each write arbiter keeps the owner and tag of up to 32 requests waiting for ``memory_write_acknowledge``, and it grants no request while that queue is full.
Acknowledges return in request order per channel, so the queue routes each one back to its client with its ``memory_write_failed`` bit.

A client has at most one read request outstanding, except a send reader, which may have two when both are on one channel.
Data therefore reaches each client from one channel at a time.
Every client asks only for beats that it has room for, because read data has no back-pressure.
Each read arbiter keeps the owners of up to 16 requests and routes the data beats of each request to its owner until ``memory_read_data_last``.
At most 10 reads are outstanding on one channel (the host and copy channels one each, and two for each of up to four send readers).
A request that ends with ``memory_read_failed`` may return fewer beats than it asked for, and every client pads the missing words with zeros and marks its operation as failed.

Write order follows from the acknowledges.
A host memory write is answered only after every one of its requests is acknowledged, and the host channel takes no new request before it answers, so a doorbell never overtakes the payload written before it.
A deposit, a bounce write or a copy counts as done only when every write request of it is acknowledged, and only then is its completion entry or payload-complete flag written.

Unaligned transfers
^^^^^^^^^^^^^^^^^^^

Payload buffers may start at any byte.
The writer (``dma_writer``) takes a byte stream whose first byte belongs at the job address, shifts it onto node-memory words and pads the first and last burst with masked bytes.
The send streamer does the reverse shift on the way out.
A transfer of ``n`` bytes at address ``a`` occupies ``ceil(((a mod 32) + n) / 32)`` bursts, so an unaligned 256-byte transfer costs a ninth burst, as the Budgets section assumes.
A buffer must not run past the top of node memory (byte address 0x7FF_FFFF), and the writes of a buffer that does so wrap to address 0.

Host channel
^^^^^^^^^^^^

The host channel takes one request from the host request stream, executes it, answers it and only then takes the next request.
It refuses a request of length 0, longer than 1 KB, or running past the top of node memory with ``ADDRESS_ERROR``, and a memory request that arrives while ``memory_in_reset`` is high with ``BUSY``.
A refused request has its data beats drained before the answer.

.. list-table:: Host request outcomes
   :header-rows: 1

   * - Request
     - Executed as
     - Response
   * - memory write
     - write requests of up to 256 bytes with the byte enables of the host beats
     - ``OK``, or ``MEMORY_ERROR`` when any request came back failed
   * - memory read
     - read requests to the end of each 1 KB block, data held in a 256-word buffer
     - status beat, then ``ceil((address mod 8 + length) / 8)`` data beats for ``OK`` and ``MEMORY_ERROR``
   * - doorbell
     - realigned entries passed to the queue-pair engine
     - ``OK``, ``QUEUE_FULL`` or ``ADDRESS_ERROR`` from the queue-pair engine
   * - anything refused
     - nothing
     - a single status beat with ``host_response_last``

Doorbell data sits at lane ``address mod 8`` of its first beat like the data of a memory write, and for a doorbell those address bits are the low bits of the queue pair.
The host channel shifts the doorbell beats back by that many bytes, so the queue-pair engine always sees whole work-queue entries, one 64-bit word per beat.
A doorbell is refused with ``ADDRESS_ERROR`` when its length is not a multiple of 32, when its address has any bit set other than 9:0 and 16, or when its queue pair is at or above ``QP_COUNT``.
The host channel sees address bits 26:0 only, so bits 31:27 must be checked by the host port.

The doorbell stream into the queue-pair engine starts with a header beat and carries the entries behind it with their byte enables.

.. list-table:: Doorbell header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - entry count, 1 to 32
   * - 25:16
     - queue pair
   * - 31
     - receive queue (0 send, 1 receive)
   * - 63:32, 15:6, 30:26
     - zero

Queue-pair engine
^^^^^^^^^^^^^^^^^

The queue-pair engine keeps a context for every queue pair and one pool of 2,048 work-queue entries of 32 bytes (64 KB), shared by every queue.
We use a shared pool rather than fixed slots, because fixed slots would leave 2 entries per queue pair in the service image while a doorbell may carry 32.
Free entries are chained in a free list, and the entries of each send queue are chained in order behind a head and tail kept per queue pair.
Receive entries of every queue pair go into one list in doorbell order, because they leave for the matcher in that order anyway.

A doorbell is accepted only whole.
It is refused with ``ADDRESS_ERROR`` when its queue pair is out of range or not enabled, and with ``QUEUE_FULL`` when fewer free entries are left than it carries.
An entry that arrives with any byte enable clear (a request cut by a host-port reset) is put back on the free list and not queued.

The engine is one state machine that serves, in order of priority, a register access, a doorbell and one of three queue jobs chosen round robin: posting the head receive entry, and scheduling a send for port 0 or port 1.
A queue job starts only when its output register and the completion and event outputs are free.

.. list-table:: Queue-pair engine cycles
   :header-rows: 1

   * - Operation
     - Engine cycles
   * - doorbell
     - 4 plus 7 per entry (while the host supplies a beat per cycle)
   * - post of one receive entry
     - 6
   * - scheduling of one send entry
     - 7
   * - reset initialization (free list, contexts)
     - 2,048

The scheduler's choice among the three queue jobs is made a cycle ahead and checked again when the job starts, and a choice that has lost its eligibility in between costs one more cycle.
At the rate target the host delivers 2.15 M entries per second, or one every 23 engine cycles, and each entry costs 7 cycles to store and 6 to 8 to hand on.

Send scheduling is round robin per port over a list of active queue pairs.
A queue pair joins the active list of its context's port when its send queue goes from empty to not empty.
The scheduler takes the queue pair at the head, hands its oldest send entry to the port's send channel, and puts the queue pair back at the tail if entries remain.
Entries of one queue pair therefore leave in doorbell order, and the send channel keeps that order up to ``link_tx``.
The context of a queue pair must not change its port while the queue pair has send entries.

A receive entry goes to the matcher's post input with the descriptor built from the entry and the queue pair's receive completion queue.
A send entry goes to the send channel with the queue pair's send completion queue.
An entry whose opcode does not fit its queue, whose length is over 4,096 or which holds an uncorrectable error completes with ``QUEUE_ERROR`` and length 0 on the queue pair's completion queue for that direction.
A bad receive entry completes at once.
A bad send entry is still scheduled and handed to the send channel marked as a queue error, so its completion waits behind the earlier sends of its queue pair that are still waiting for the link.
Fetch-and-add entries complete with ``QUEUE_ERROR`` until that operation is built.

Work-queue words are stored with an extended Hamming code (72,64).
Check bits 6:0 are the syndrome of the data bits placed at the non-power-of-two positions 3, 5, 6, 7, 9 and so on up to 71, and bit 7 makes the parity of all 72 bits even.
A read with odd parity is corrected (a syndrome of zero means the parity bit itself was hit), and a read with even parity and a non-zero syndrome is uncorrectable.
Only words 0 and 1 of an entry are read, because words 2 and 3 are reserved.
An entry with a corrected word raises ``ECC_CORRECTED`` and one with an uncorrectable word raises ``ECC_UNCORRECTABLE``, both with unit 5, the queue pair as argument and the entry index as detail.

.. list-table:: Queue-pair engine RAMs
   :header-rows: 1

   * - RAM
     - Words
     - Bits
   * - work-queue entries
     - 8,192
     - 72
   * - next pointers
     - 2,048
     - 11
   * - owner queue pair of each entry
     - 2,048
     - ``QP_BITS``
   * - contexts
     - ``QP_COUNT``
     - 14
   * - send queue head, tail and count
     - ``QP_COUNT``
     - 34
   * - active-list links
     - ``QP_COUNT``
     - ``QP_BITS``

.. list-table:: Queue-pair engine registers (block 0x4000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x4000
     - ``QP_INDEX``
     - RW
     - bits 9:0, the queue pair that ``QP_CONTEXT`` and ``QP_SEND_STATE`` address (see below for values at or above ``QP_COUNT``)
   * - 0x4004
     - ``QP_CONTEXT``
     - RW
     - bit 0 enable, bit 1 port, bits 13:8 send completion queue, bits 21:16 receive completion queue
   * - 0x4008
     - ``QP_SEND_STATE``
     - RO
     - bits 11:0, send entries queued for the indexed queue pair
   * - 0x400C
     - ``WQ_FREE``
     - RO
     - free work-queue entries, 2,048 after reset
   * - 0x4010
     - ``RECEIVE_PENDING``
     - RO
     - receive entries waiting to be posted
   * - 0x4014
     - ``ECC_INJECT``
     - RW
     - 1 or 2 flips that many data bits (bits 0 and 1) in the next stored word, then clears
   * - 0x4018
     - ``ECC_CORRECTED``
     - RO
     - entries read with a corrected error
   * - 0x401C
     - ``ECC_UNCORRECTABLE``
     - RO
     - entries read with an uncorrectable error
   * - 0x4020
     - ``QUEUE_ERRORS``
     - RO
     - entries completed with ``QUEUE_ERROR``
   * - 0x4024
     - ``ACTIVE_QUEUE_PAIRS``
     - RO
     - bits 15:0 port 0, bits 31:16 port 1, queue pairs waiting for the send scheduler

Register reads and writes of the block take two cycles inside the queue-pair engine and wait behind an operation in progress, which is at most one doorbell.
While ``QP_INDEX`` is at or above ``QP_COUNT`` (256 and up in the compute image), an access to ``QP_CONTEXT`` or ``QP_SEND_STATE`` is answered with ``register_error``, reads zero and writes nothing.
The block does not answer during the 2,048 cycles of initialization after reset.

Send channels
^^^^^^^^^^^^^

Each port has one send channel with one send reader in the compute image and two in the service image.
The port's 8 KB transmit buffer is one 1,024-word FIFO in the compute image and two 512-word FIFOs, one per reader, in the service image.
Send requests go to the readers in turn and leave them in the same turn, so messages keep the order in which the scheduler issued them.

A reader fetches the payload of its job by 32-byte bursts from the burst that holds the first byte to the burst that holds the last, in requests that end at 1 KB boundaries.
A request is issued only when the buffer has room for it on top of the words still owed by the requests outstanding.
The reader takes its next job as soon as the last request of the current one is issued, and it keeps up to two requests outstanding, the second only on the channel of the first.
The read latency of one message then overlaps the data of the message before it.
When all of a job's payload is in the buffer, the reader publishes the job to the streamer, in the order in which the jobs were taken.
A job that reads nothing (length 0 or a queue error) is taken only when no other job of the reader is open, so that it keeps its place.
A job that needs more words than the whole buffer (only a message of more than 4,064 bytes that is not 32-byte aligned, in the service image) is published when its next request does not fit and no older job is open, so that the streamer can make room.
Such a message may leave with gaps between its beats, and it starts before its outcome is known.
The reader therefore gives the outcome of an early job a second time when its last read has returned, and the streamer holds the final beat of the message until then.
If any read of the job failed, the final beat goes out with ``link_tx_abort`` high, so the peer completes the message with an error.
Every other job is published only after its last read has returned, so a failed read of it never reaches the link.

A failed read may return fewer beats than it asked for, and the reader pads the rest of its words with zeros.
A read outstanding behind a failed one was lost with it and returns one failed beat, which can arrive while the padding of the first runs.
The reader then pads the second read whole, and it issues nothing while it pads.

The streamer sends the message header beat (opcode send, the entry's length, tag, context and its ``rank`` as source) and then ``ceil(length / 8)`` payload beats, shifted from the buffered bursts so that payload byte 0 is in lane 0 of the first payload beat.
Bytes after the end of the payload in the last beat are zero.
A job whose payload read failed is not sent, and it completes with ``MEMORY_ERROR``.
An aborted message is sent, and it completes with ``MEMORY_ERROR`` on its ``link_tx_done_valid`` pulse, whatever ``link_tx_done_status`` says.

Every sent message enters a queue of up to 31 messages waiting for ``link_tx_done_valid``, and the streamer starts no message while the queue is full.
Each pulse completes the oldest message, with ``OK``, or with ``PEER_RESET`` when ``link_tx_done_status`` is set.
An unsignaled send that completes with ``OK`` writes no entry.
Unsent jobs take their place in the same queue, so the completions of one queue pair keep their order.
These are jobs whose payload read failed and jobs marked as a queue error, which read no payload and complete with ``QUEUE_ERROR`` and length 0.

Receive channels
^^^^^^^^^^^^^^^^

Each port's receive buffer is a 1,024-word FIFO (8 KB, four block RAMs) that holds every beat of ``link_rx`` with its first, last and error flags.
The channel takes one message at a time from it.
It offers the header to the matcher's arrival input, waits for the result and then moves the payload out of the buffer into its deposit writer.

.. list-table:: Arrival results
   :header-rows: 1

   * - Result
     - Destination
     - Bytes written
   * - ``ARRIVAL_HIT``, ``POST_TOOK_HEAD``
     - the receive buffer of the matched descriptor
     - the message length, cut to the buffer length (``TRUNCATED``)
   * - ``ARRIVAL_UNEXPECTED``
     - bounce slot ``s`` at 0x760_0000 + 5,120 s
     - the whole message

Bounce slots lie 5 KB apart, so slot ``s`` starts on channel A when ``s`` is even and on channel B when it is odd, and the last 1 KB of every 5 KB is unused.
The matcher hands out slot numbers so that the parity changes every four slots, and the bounce writes and copies of short messages therefore split evenly between the channels.
A 4 KB stride would start every slot on channel A.

Payload words past the deposit length are read and dropped.
A beat with ``link_rx_error`` always has ``link_rx_last`` and ends the message, and the channel tells two cases apart by its data:

- An error beat whose data is all ones, or an error on the header beat, is the final beat of a message that its sender aborted. It was charged credit like any other beat, so the channel writes it and counts it, and the deposit completes with ``REMOTE_ERROR`` and the bytes written, whose contents are not the message.
- An error beat with any other data (the link layer sends zero) is the closing beat of a message cut by a new epoch. The channel feeds its writer masked beats for the rest of the deposit length, and the deposit completes with ``PEER_RESET`` and the number of bytes received (at most the buffer length).

The beat count alone cannot tell them apart, because a message whose last frame holds 1 to 8 bytes and that is cut after the frame before puts its closing beat where the final beat would be.

When the writer reports that every request of a deposit is acknowledged, the channel writes the receive completion (status ``MEMORY_ERROR``, ``PEER_RESET``, ``REMOTE_ERROR``, ``TRUNCATED`` or ``OK``, in that priority).
For a bounce write it instead marks the slot as written in the copy channel's slot table, with the received length, the port and a 2-bit status (0 whole, 1 cut, 2 memory error, 3 aborted).

Credits go back through ``link_rx_free`` once the last word of a message has left the buffer.
The channel returns exactly what the link layer charged for the message, which for ``n`` payload bytes in ``f = max(1, ceil(n / 256))`` frames is

- ``ceil((min(n, 256) + 8) / 64)`` units for the first frame,
- 4 units for each frame between the first and the last,
- ``ceil(last / 64)`` units for the last frame when ``f > 1``, where ``last = n - 256 (f - 1)``.

A cut message ends with one more beat from the link layer, with ``link_rx_last`` and ``link_rx_error`` high and zero data.
That closing beat carries no payload and was charged no credit, so the channel hands it to its writer masked and does not count it.
For a cut message, ``n`` is therefore eight times the payload beats before that beat, which for ``k`` whole frames delivered gives ``5 + 4 (k - 1)`` units and a received length of ``256 k`` bytes.
Freed units wait in a counter and leave at up to 15 per cycle.

Copy channel
^^^^^^^^^^^^

The copy channel serves ``POST_HIT`` results one at a time, in order.
Its slot table holds for each of the 2,048 bounce slots a payload-complete flag, the status of the bounce write, the port and the received length.
The receive channels set an entry when every bounce write of the slot is acknowledged, and the copy clears it when it starts.

A copy waits, polling the slot table every second cycle, until the slot's payload is complete.
It then reads the slot in requests of up to 1 KB into a 512-word buffer and writes the data to the posted receive buffer through its own writer, cut to the buffer length.
The slot goes back to the matcher with ``slot_free`` when the last read of the copy has returned, and the receive completion is written once every write is acknowledged.
Its status is ``MEMORY_ERROR`` when the bounce write, a read or a write failed, else ``PEER_RESET`` when the message was cut, else ``REMOTE_ERROR`` when its sender aborted it, else ``TRUNCATED`` or ``OK``.

Post results do not carry the descriptor of a ``POST_HIT``, so the engine keeps the receive of every post in flight (descriptor, context, source, tag) in a 16-entry queue and pairs each post result with its head.
A ``POST_LIST_FULL`` result writes a receive completion with status ``LIST_FULL`` and length 0 from that queue.

.. list-table:: DMA registers (block 0x6000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x6000
     - ``DMA_STATUS``
     - RO
     - bit 0 host channel busy, bit 1 copy channel busy, bits 5:4 ``link_up`` of ports 0 and 1
   * - 0x6004
     - ``RECEIVE_LEVEL``
     - RO
     - words in the receive buffers, port 0 in bits 10:0, port 1 in bits 26:16
   * - 0x6008
     - ``TRANSMIT_LEVEL``
     - RO
     - words in the transmit buffers, same layout
   * - 0x600C
     - ``CHANNELS``
     - RO
     - ``DMA_CHANNELS`` of the variant
   * - 0x6010, 0x6014
     - ``MESSAGES_RECEIVED``
     - RO
     - messages taken from ports 0 and 1
   * - 0x6018, 0x601C
     - ``MESSAGES_UNEXPECTED``
     - RO
     - ``ARRIVAL_UNEXPECTED`` results of ports 0 and 1
   * - 0x6020, 0x6024
     - ``MESSAGES_SENT``
     - RO
     - messages streamed to ports 0 and 1
   * - 0x6028
     - ``COPIES``
     - RO
     - finished copies out of bounce slots
   * - 0x602C
     - ``HOST_REQUESTS``
     - RO
     - requests answered by the host channel
   * - 0x6030
     - ``MATCHER_LISTS``
     - RO
     - bits 12:0 ``posted_count``, bits 27:16 ``unexpected_count``, bits 29:28 ``waiting``

Counters are 32 bits, wrap and are cleared only by an engine reset.

Completions, events and counters
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Seven sources feed completion requests into a 16-entry queue (the two receive channels, the copy channel, the two send channels, the queue-pair engine and the post results), and five feed event requests into an 8-entry queue (the two link ports, the queue-pair engine, the matcher's ``stamp_exhausted`` and ``memory_in_reset``), each round robin.
A source is granted a cycle before its request is taken, so the queues take at most one request every second cycle.
The writer serves events before completions.

For a completion the writer reads the queue's state, checks it and writes the entry at ``base + 16 (producer mod size)`` as one 32-byte burst, with the other half of the burst masked.
When the entry lands on an even index and the next request in the queue is for the same queue and also fits, both are written in the one burst.
The ``phase`` bit is 1 on the first pass and flips on every wrap.

A queue counts as full when ``(producer - consumer) mod size`` is ``size - 1``.
An entry for a full queue is dropped and counted.
The first drop sets the queue's overflow flag and raises ``COMPLETION_OVERFLOW`` (unit 8, argument the queue), and further drops raise nothing until the host clears the flag.
Each queue has a pending bit for its overflow event, and the unit passes one pending event at a time to the event intake, lowest queue first, so first drops on several queues close together raise one event each.
It passes the next one only after the event writer has taken the one before.
A first drop on a queue whose event is still pending raises no second event.

A write of ``CQ_SIZE``, or of ``CQ_STATUS`` with bit 0 set, clears the queue's pending bit in the cycle in which the write is applied to the queue state.
When the event writer takes a ``COMPLETION_OVERFLOW`` from the event FIFO, it writes the event only if the queue's pending bit is still set, and it clears the bit as it starts.
Otherwise the event is dropped without a count.
The writer serves register accesses and events one at a time, so once a clearing write has been answered, no overflow event is written for a drop before it.
A first drop after a clearing write sets the pending bit again, and an event of the queue that is still in the event FIFO then reports it.
An entry for a queue whose size field is not 4 to 14 is dropped and counted without a flag.
The event queue follows the same rules, except that an event for a full queue only sets its overflow flag.
The event writer fills in ``time`` from a free-running 32-bit cycle counter.

Link events wait in an 8-entry FIFO per port until the event queue takes them, because the link layer can raise ``PEER_EPOCH``, ``LINK_DOWN`` and ``LINK_UP`` on consecutive cycles.
An event is lost only when its FIFO is full, which takes eight events of one port while the event writer is stalled (for example by a memory reset).
The end of the stamp space and a memory reset are each held in one register until the event queue takes them, and a second one arriving meanwhile from the same source is lost.
``STAMP_EXHAUSTED`` and ``MEMORY_RESET`` are raised on the rising edge of their signals.

A write of ``STAMP_PRESET_HIGH`` raises ``stamp_preset_valid`` and holds it until the matcher raises ``stamp_preset_ready``, and the access is answered in the cycle after.
The matcher starts no arrival or post while the preset is offered, so it takes the preset once the operation in progress has committed (a commit waits until the result before it has been taken) and not before its bin sweep has ended.
That is at most the longest operation (about 600 cycles) or the rest of the bin sweep (1,024 cycles after reset), unless a result waits on a stalled consumer, such as a deposit that waits out a memory reset.
The completion unit writes completions and events during the wait, and the register interconnect's time-out ends an access that waits too long, after which the preset is still taken.

The host sets up a queue by writing ``CQ_INDEX``, then ``CQ_BASE``, then ``CQ_SIZE``.
Writing the size clears the producer, the consumer and the overflow flag, and ``CQ_CONSUMER`` takes the index of the next entry that the host will read.
Completion writes are not waited for, and a failed one is only counted in ``WRITE_ERRORS``.

.. list-table:: Completion registers (block 0x7000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x7000
     - ``CQ_INDEX``
     - RW
     - bits 5:0, the completion queue that 0x7004 to 0x7014 address
   * - 0x7004
     - ``CQ_BASE``
     - RW
     - byte address, bits 26:5 (32-byte aligned)
   * - 0x7008
     - ``CQ_SIZE``
     - RW
     - bits 3:0, log2 of the entries (4 to 14, other values disable the queue), and a write clears the queue
   * - 0x700C
     - ``CQ_PRODUCER``
     - RO
     - index of the next entry the engine writes
   * - 0x7010
     - ``CQ_CONSUMER``
     - RW
     - index of the next entry the host reads
   * - 0x7014
     - ``CQ_STATUS``
     - RW
     - bit 0 overflow, write 1 to clear
   * - 0x7020 to 0x7030
     - ``EQ_BASE``, ``EQ_SIZE``, ``EQ_PRODUCER``, ``EQ_CONSUMER``, ``EQ_STATUS``
     - as for the completion queue
     - the event queue
   * - 0x7040
     - ``STAMP_PRESET_LOW``
     - RW
     - bits 31:0 of the matcher stamp preset
   * - 0x7044
     - ``STAMP_PRESET_HIGH``
     - RW
     - bits 47:32, and a write loads the whole preset into the matcher (``stamp_preset_valid``) and is answered once the matcher has taken it
   * - 0x7080
     - ``COMPLETIONS_WRITTEN``
     - RO
     -
   * - 0x7084
     - ``COMPLETIONS_DROPPED``
     - RO
     - entries for full or disabled queues
   * - 0x7088
     - ``EVENTS_WRITTEN``
     - RO
     -
   * - 0x708C
     - ``EVENTS_DROPPED``
     - RO
     -
   * - 0x7090
     - ``WRITE_ERRORS``
     - RO
     - completion and event writes acknowledged as failed
   * - 0x7094
     - ``CYCLE_COUNT``
     - RO
     - the ``time`` counter

Register bus
^^^^^^^^^^^^

``engine_top`` decodes address bits 14:12 into a registered request for each of the four blocks, so every engine register access takes one cycle more than its block needs.
Each block answers one access and then waits for ``register_request`` to fall before it takes the next, because the boundary registers delay the request and the acknowledge by a cycle each.
While ``reset_engine`` is high the engine acknowledges every request at once with ``register_busy``, reads zero and drops writes.
An address inside a block that no register uses is answered with ``register_error``.

Reset
^^^^^

An engine reset clears every queue, list, buffer and counter, the queue-pair contexts and the completion and event queue settings, and the queue-pair engine then spends 2,048 cycles rebuilding its free list.
The 64 completion-queue states are held in a RAM without reset, so the completion unit writes them to zero in a 64-cycle sweep after reset.
Until the sweep ends it takes no completion or event request and does not answer on block 0x7000.
The copy channel's slot table has no reset either, and the matcher hands out the same bounce slots again after a reset, so the copy channel writes its 2,048 entries to zero in a sweep after reset.
Until that sweep ends it takes no slot report from the receive channels and starts no copy.
Writes and reads already granted to the shell are not waited for, and acknowledges or data that arrive for them after the reset are ignored.
The host must set up the contexts and queues again.

Channel rates
^^^^^^^^^^^^^

At the rate target each port receives and sends 1.1 Gb/s of 256-byte messages, so each direction of a port sees one message every 92.8 engine cycles at link capacity (539,045 per second) and every 93.1 cycles at the deposit figure.

A receive channel takes one message at a time.
For a 256-byte message it spends one cycle offering the header, one starting the deposit job, 33 moving the 32 payload words into its writer and one writing the summary, which is 36 cycles, plus the time from offering the header to the matcher's result.
The matcher budget is about 20 cycles per arrival, and an arrival can wait for one arrival of the other port, so the channel needs about 36 + 2 x 20 = 76 cycles.
The matcher rate runs measured 44.7 cycles from offer to result on average in the compute image and 41.5 in the service image (256 waiting messages, receives matched among the oldest 256), which gives 80.7 and 77.5 cycles per message.
Both are below 92.8, so the channel holds the link rate on average with at least 13 % to spare.
A single slow match (78 cycles at worst in those runs) costs about one message time, and the receive buffer has credit for 25 such messages (5 units each of 128), so the channel is kept as it is.
The writer stages 64 words, so one deposit can wait for its write grant while the next one is moved in.

A send reader needs per message one cycle to take the job, two to judge room, one or two for the arbiter grant, the read round trip, 32 data beats and two cycles to publish, which is about 38 cycles plus the round trip.
With an idle controller and an open row the round trip is about 16 cycles: two boundary registers each way, the two crossing FIFOs (4 cycles of the far clock each), the command pipeline to the first word (9 memory cycles) and the registered data valid.
That leaves about 39 cycles (97 memory cycles) per read for waiting in the controller.
The channel is occupied about 74 % of the time at the rate target (84 M data cycles and 8.6 M lost of 125 M per second), and a read can wait behind four writes of 8 bursts, because the scheduler keeps one direction for up to four selections.
The SDRAM budget gives 1.75 M requests per channel and second, or 0.014 per memory cycle, of which two thirds take 8 bursts (70 cycles with their overhead), a third a single burst (12 cycles) and 1 % are host reads of 32 bursts (260 cycles).
That is a mean service of 53 and a mean square of 4,004 cycles, and a read that arrives at random waits 0.014 x 4,004 / (2 x 0.26) = 108 memory cycles, or 43 engine cycles, on average.
With one read outstanding the compute image, which has one reader per port, would then need about 97 cycles per message and could not hold 92.8.
A reader therefore keeps two reads outstanding on one channel.
When the next message lies on the same channel its read waits while the data of the one before arrives, and the pair takes about max(37, 97 / 2) = 49 cycles per message.
When it lies on the other channel the read waits for the first to finish, as before.
With buffers spread evenly over the two channels that averages (97 + 49) / 2 = 73 cycles per message, which holds 92.8 with 21 % to spare.
The service image has two readers per port, which take the messages in turn, so each reader has 185.6 cycles per message.

Limits
^^^^^^

- The receive channel handles one message at a time. The arithmetic above rests on the matcher's measured latency and was not confirmed by a top-level rate run, which does not exist yet.
- The controller waiting time above is a queueing estimate for random arrivals and was not measured.
- Out of context the engine does not reach 67 MHz on any seed. The service engine reaches 57 to 62 MHz, limited by the host channel writer, whose staging RAM is placed far from its control logic, and by matcher paths. The compute engine does not finish routing with the current matcher.
- A failed send read with a second read outstanding behind it is handled as described above, but no test resets the memory domain of a node while it reads a send payload.
- A copy that waits for its slot holds up the copies behind it.
- A message published before its payload is fully read (service image only) is aborted on the link when a later read of it fails. Its final beat waits for the outcome of the last read, which can add a read round trip to such a message.
