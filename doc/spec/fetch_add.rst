Fetch-and-add
~~~~~~~~~~~~~

A fetch-and-add adds a 64-bit operand to an aligned 64-bit word in the peer's node memory and returns the word's old value.
It is not built in this release, and the Fetch-and-add section of the interface document gives what the chip does instead.
It belongs to the engine alone, so the shell netlist and its placement stay as released.
The requester sends a request message with header opcode 1, the peer's atomic unit applies it, and the peer answers with a response message with header opcode 2.
The link layer cuts both like any message, because it reads no opcode.
The entry, message and completion formats, the statuses and the outcomes seen by the host are given in the Fetch-and-add section of the interface document.
This section gives the design behind them.

We keep three rules in mind throughout:

- an add is applied at most once, and exactly once when its entry completes with ``OK``,
- an entry completes exactly once, from its slot, whatever order its response, the link acknowledge of its request and a peer epoch arrive in,
- the word and every returned old value agree with one serial order of the adds and the other writes to that word.

Modules
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Role
   * - queue-pair engine
     - ``queue_pair_engine``
     - reads all four words of an opcode 3 entry and checks its result address
   * - send channels
     - ``send_channel``
     - allocate a slot, send the request in the entry's place among the queue pair's sends, inject responses at message boundaries
   * - fetch-and-add tables
     - ``fetch_add_table``, one per port
     - 8 requester slots and the port's life and epoch state
   * - receive channels
     - ``receive_channel``
     - pass requests to the atomic unit, check responses, write old values, apply the epoch marker
   * - atomic unit
     - ``atomic_unit``
     - one for both ports: response slots, read, add, write, responses
   * - SDRAM write arbiters
     - ``memory_write_arbiter``
     - hold writes to the atomic's burst, report the writes still unacknowledged
   * - completion unit, DMA registers
     - ``completion_unit``, ``dma_registers``
     - two new event codes, the life register and the counters

Requester
^^^^^^^^^

The host posts an opcode 3 entry on a send queue.
The queue-pair engine reads all four words of such an entry, which adds two cycles to its scheduling (9 instead of 7).
An entry whose result address is not 8-byte aligned or lies in the bounce region, or whose words hold an uncorrectable error, is handed on marked as a queue error.
The engine does not check the remote address, because the target owns that memory map and checks it.
While ``FETCH_ADD_LIFE`` reads zero after an engine reset, every opcode 3 entry is marked as a queue error.

The send channel treats an opcode 3 entry as a job with no payload read, so it keeps its place among the sends of its queue pair.
When the job reaches the streamer, the channel takes the lowest free slot of its port's table, waiting if all 8 are busy, and sends the 16-byte request.
The slot keeps the result address, the queue pair, its send completion queue and the ``request_id``.
The request carries the slot number, the slot's generation bit and the value of ``FETCH_ADD_LIFE``.
The request enters the channel's queue of messages waiting for ``link_tx_done_valid`` like any message, and its done pulse completes nothing, whatever its status.
A queue-error job is not sent and completes from that queue with ``QUEUE_ERROR`` in its turn, without a slot.

Note that a job waiting for a free slot holds the sends behind it on that port, because the sends of a queue pair must stay in order.

Responses reach the receive channel of the port in arrival order, behind every message that arrived before them.
The receive channel does not offer opcode 1 or 2 headers to the matcher, but it takes them only in their turn, so they keep their place among the messages of the port, including one waiting at the port head.
A response is accepted only when all of the following hold:

- its ``life`` equals ``FETCH_ADD_LIFE``,
- its slot is busy,
- its generation bit equals the slot's,
- the message is whole (neither cut by ``link_rx_error`` nor aborted).

Otherwise it is dropped, ``FETCH_ADD_STALE`` counts it and the port raises ``FETCH_ADD_STALE`` unless that port's event is still waiting to be taken.
An accepted response with status ``OK`` is written by the port's deposit writer as an 8-byte job at the result address, and the completion follows its acknowledge, with ``MEMORY_ERROR`` if the write failed.
A response with an error status writes nothing and completes at once with that status.
The slot is freed and its generation bit flips when its completion request is handed to the completion unit.

Peer epoch at the requester
"""""""""""""""""""""""""""

The fetch-and-add logic takes ``PEER_EPOCH`` straight from ``link_event_valid`` at the boundary, not from the link-event FIFO of the event queue, so it sees the event within about 4 cycles of the link layer raising it.
It then marks every busy slot of the port as doomed and records the write position of the port's receive buffer as the epoch marker.
Frames delivered on ``link_rx`` before that lie ahead of the marker, and their responses are accepted as usual.
When the receive channel has taken every message ahead of the marker, every doomed slot that is still busy completes with ``PEER_RESET`` and length 0, frees and flips its generation bit.
A slot taken after the event is not doomed, because its request goes to the peer's new life, and it completes from its response.
A port keeps one marker, so a second event before the marker is reached moves the marker to the new write position and dooms the slots taken since.

A request can be taken by the link layer after its flush and before the event reaches the engine, or it can wait in the boundary slice behind a full replay buffer until the flush empties it.
Either way it goes to the peer's new life, which applies it, while its slot fails at the marker.
Its response arrives later with the old generation bit and is dropped, so the entry still completes once, with ``PEER_RESET``.
The slot can flip back to that generation only by a later response, which the link delivers after this one, or by a later marker.
A later marker needs another peer engine reset, and the new life stays quiet for 2,000 cycles before its first frame, so every frame of the earlier life has reached the receive buffer, ahead of that marker, by then.

The rules rest on three timing facts of the link layer, which the model assumes:

- The new life's first DATA reaches this node at least a SYNC_ACK flight and a DATA flight (about 70 cycles with the shortest frames and both physical layers) after the link layer raises ``PEER_EPOCH``, so the event is always taken before any message of the new life is delivered.
- The quiet time of a reset engine (2,000 cycles) is far longer than the link layer needs to deliver the frames that it has committed, because the receive buffer has room for every frame that the credit allows (1,024 words against at most 128 units of 8 words).
- The link layer takes a message from the boundary slice whenever its replay buffer has room, so a message waits there only behind a full buffer and is taken right after a flush.

Own engine reset at the requester
"""""""""""""""""""""""""""""""""

An engine reset clears the slots, so nothing in the engine remembers which requests are still answered by the peer.
The peer drops its queued requests and responses of our old life when it takes the ``PEER_EPOCH`` of our reset, but a response that it had already handed to the shell's boundary slice is taken by its link layer after the flush and delivered to our new life.
A slot number and a generation bit cannot tell that response from one of the new life, so every request carries the life value that the host wrote into ``FETCH_ADD_LIFE`` after the reset, and a response with another life is dropped.
The host must write a value that no earlier life of this engine used, and a 16-bit count of engine resets kept by the host will do.

Target
^^^^^^

The receive channel takes a request in its turn and hands its header and two payload words to the atomic unit, waiting while the port's response slots are full.
The atomic unit keeps 8 response slots per port, which is the requester's limit of requests in flight, so within one life of the requester the slots do not fill and the atomic unit does not wait for link credit.
It serves one request at a time, the ports round robin and each port in arrival order.

A request that arrives cut by ``link_rx_error`` or aborted is dropped without a response.
Only a requester whose engine was reset leaves a request cut, and no requester aborts one, because a request reads no payload.
A request is checked first.
A remote address with any of bits 2:0 or 63:27 set, or inside the bounce region, gives status ``QUEUE_ERROR`` with no memory access.
Otherwise the unit does the following on the SDRAM channel that holds the word (address bit 10):

#. It raises the hold of that channel's write arbiter with the word's 32-byte burst address.
#. Two cycles later it samples the number of write requests that the arbiter has granted and that are not yet acknowledged, and it waits for that many acknowledges.
#. It reads the burst, takes the word from data beat ``address[4:3]`` and adds the operand modulo 2\ :sup:`64`.
#. It writes the sum as one burst with only the word's 8 bytes unmasked, and waits for its acknowledge.
#. It drops the hold and stores the response (status and old value) in the request's response slot.

The arbiter samples its grant a cycle ahead, so a grant already chosen when the hold rises still passes, and the two-cycle delay before the sample counts it.
While the hold is up the arbiter grants no other client a write whose bursts cover the held burst (same 1 KB block, ``address <= burst <= address + bursts``), and other writes go on.
Every write granted before the hold has landed before the read, and no write to the burst granted after the hold lands before the atomic's write, so a host write, a deposit, a copy or a completion write to the word falls wholly before or wholly after the atomic.
The atomic unit is a client of both arbiters of each channel, and its own write is not held.

A failed read gives ``MEMORY_ERROR`` with nothing written, and a failed write gives ``MEMORY_ERROR`` with the word holding either value.
A response with an error status carries an old value of zero.

Responses go out at the next message boundary of their port, ahead of the messages queued in the send channel.
The streamer checks for a waiting response each time it would start a message, and it does not place one inside a message, whose frames must go back to back.
A response takes a place in the channel's queue of messages waiting for ``link_tx_done_valid`` like any message, and its done pulse completes nothing.
Its response slot is freed when its last beat is handed to the link layer.

Peer epoch at the target
""""""""""""""""""""""""

The atomic unit takes ``PEER_EPOCH`` from ``link_event_valid`` in the same way.
It drops every request and response of that port that waits in its slots, and it records the port's epoch marker.
A request that it is executing finishes its memory access, because the write may already be granted, and its response is then dropped.
Requests of the old life ahead of the marker are dropped when the receive channel takes them, and a second event moves the marker as at the requester.
A response that waited in the boundary slice when the event came is still taken by the link layer after its flush and reaches the requester's new life, where the life check drops it.

Resets and errors
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Requester
     - Target
   * - peer engine reset, request not yet applied
     - ``PEER_RESET`` at the epoch marker
     - request lost or dropped, nothing applied
   * - peer engine reset, request applied, response not yet taken
     - ``PEER_RESET`` at the epoch marker, response dropped if it arrives
     - add applied once
   * - response taken before the marker
     - completes with the response's status, then the marker finds the slot free
     - add applied once
   * - own engine reset at the requester
     - slots lost with no completion, old responses dropped by ``life``
     - old-life requests and responses dropped on its ``PEER_EPOCH``, an executing one finishes
   * - own engine reset at the target
     - ``PEER_RESET`` at the epoch marker
     - a granted atomic write may or may not land
   * - memory reset at the target during the read
     - ``MEMORY_ERROR``
     - nothing written
   * - memory reset at the target during the write
     - ``MEMORY_ERROR``
     - the word holds the old value or the sum
   * - memory reset at the requester during the old-value write
     - ``MEMORY_ERROR``
     - add applied once
   * - memory domain in reset when the atomic wants the channel
     - waits
     - the read waits in the controller queue until initialization ends, with the hold up
   * - full completion queue at the requester
     - entry dropped and counted as for any completion, slot freed
     -
   * - retrain of either link domain
     - nothing, the link replays
     - nothing

A ``PEER_RESET`` or ``MEMORY_ERROR`` entry therefore may or may not have had its add applied, and never twice.
The link layer sends no DATA to a peer's life until it has heard epoch 1 from it, so a request taken by a life that is then reset is never delivered again to the next life, and the flush fails it instead.
The rule that an add is applied at most once needs this guarantee, and the Murphi model below fails without it.

Flow control and its limit
^^^^^^^^^^^^^^^^^^^^^^^^^^

Requests and responses share the port's link credits with all other messages, each costing one credit unit.
A second credit class would change the link layer in the frozen shell.
Both kinds wait in the receive buffer behind the messages ahead of them, so a port whose head waits on a full unexpected list holds all fetch-and-add traffic of that port, requests for this node and responses to it, until a receive is posted that lets the head go.
The epoch marker of that port is also reached only then.
The engine raises ``HEAD_WAITING`` when an arrival begins to wait, so that software can post receives, and ``MATCHER_LISTS`` shows the waiting bits.
Note that a requester whose 8 slots are busy then also holds its sends on that port behind the waiting fetch-and-add job.

Without the 8 response slots per port, two nodes that send each other fetch-and-adds could each fill the other's receive buffer with requests whose responses have no credit left.
With them a request always finds a slot, so the receive channel keeps taking messages and the credits come back.

Cycle figures
^^^^^^^^^^^^^

The atomic unit's service time with an idle controller and an open row is about 52 engine cycles, so one node serves about 0.96 M fetch-and-adds per second for both ports together.

.. list-table:: Atomic unit, one request, unloaded
   :header-rows: 1

   * - Step
     - Engine cycles
   * - take the request and check the address
     - 2
   * - raise the hold and sample the unacknowledged writes
     - 2
   * - read request through the arbiter (grant a cycle ahead)
     - 2
   * - read round trip to the last data beat (two boundary registers each way, two crossing FIFOs, 9 memory cycles to the first word)
     - 20
   * - add and stage the write
     - 1
   * - write request and 4 data beats through the arbiter
     - 6
   * - acknowledge after the last data beat (crossing FIFO, write buffer fill at one beat per two memory cycles, 13 memory cycles from the WRITE decision, crossing FIFO back)
     - 18
   * - drop the hold and store the response
     - 1
   * - total
     - 52

Under load the unit also waits for the writes granted before its hold.
At the rate target about one 8-burst deposit is outstanding on a channel, which adds about 50 cycles.
The controller's write buffer (64 bursts) and crossing FIFO bound the writes ahead of the atomic to about 72 bursts, 580 memory cycles or 230 engine cycles, plus the reads that the scheduler places between write selections.
A write held behind the atomic waits for the rest of its service, at most about 52 cycles after the writes ahead of it.

.. list-table:: Request to completion, unloaded
   :header-rows: 1

   * - Step
     - Engine cycles
   * - queue-pair engine schedules the entry and reads its four words
     - 9
   * - send channel takes a slot and hands over three beats
     - 6
   * - link to the peer: link layer, 19 wire words (253 ns), both physical layers (about 0.5 us), commit and delivery, boundary registers
     - 47
   * - peer receive channel passes the request
     - 4
   * - atomic unit
     - 52
   * - response handed to the link layer
     - 3
   * - link back: 15 wire words (200 ns) and the same stages
     - 43
   * - receive channel checks the response, writes the old value and waits for its acknowledge
     - 26
   * - completion request and the completion unit's entry write handed to memory
     - 8
   * - total
     - 198

That is about 4.0 us, and the entry lands in memory about 18 cycles later.
With 8 slots a port can keep about 2 M fetch-and-adds per second in flight, so the peer's atomic unit is the limit when both ports of one peer are loaded.

At the rate target a 1% mix of fetch-and-adds adds about 10,700 requests and as many responses per second and node.
Each is one frame of 19 or 15 wire words against 139 for a 256-byte message, so the link carries them in about 0.14% of its time, and the atomic unit is busy about 1.1% of the time.

Size
^^^^

The limit is the smaller of 720 LUTs with one block RAM and a tenth of the DMA unit as synthesized.
We synthesized the engine of 70acc0b with its hierarchy kept (``synth_ecp5 -nowidelut -noflatten`` after ``read_slang --keep-hierarchy``), which counts the DMA unit as the host, receive, send and copy channels, the four SDRAM arbiters and the DMA register block.
Without the packet buffers (the receive and transmit buffers), it has 8,990 LUTs and 14 block RAMs in the compute image and 10,181 LUTs and 14 block RAMs in the service image, so a tenth is 899 and 1,018 LUTs and one block RAM.
The limit is therefore 720 LUTs and one block RAM in both images.
The arbiters were synthesized alone at 0afb7ae with one client more than today to price the atomic unit as a client of its own.
A write arbiter grows from 396 to 501 LUTs with a sixth client, and a read arbiter from 114 to 157 LUTs with a fifth (compute image) and from 179 to 270 with a seventh (service image).
The other lines are estimates from the widths involved, about one LUT per bit for each input added to a multiplexer.

.. list-table:: Estimate of the growth, LUTs (``LUT4``), flops, carry cells and block RAM
   :header-rows: 1

   * - Unit
     - LUTs
     - Flops
     - Carry
     - Block RAM
   * - queue-pair engine (words 2 and 3, result address checks)
     - 40
     - 10
     -
     -
   * - send channels, two (request header, operand beat, response input on the data register, slot request)
     - 190
     - 20
     -
     -
   * - fetch-and-add tables, two (8 slots of 57 bits in distributed RAM, busy, doomed and generation flops, life compare)
     - 50
     - 50
     -
     -
   * - receive channels, two (opcode path, response checks, 8-byte deposit job, epoch marker)
     - 110
     - 40
     -
     -
   * - atomic unit (response slots in one block RAM as 36-bit halves, state machine, round robin, address checks, adder)
     - 220
     - 300
     - 32
     - 1
   * - write arbiters, two (atomic client 210 measured, hold compare for five clients, outstanding count)
     - 360
     - 10
     -
     -
   * - read arbiters, two (atomic client, measured)
     - 86 (compute), 182 (service)
     - 4
     -
     -
   * - events and counters (two event sources, three counters, life register, register read)
     - 60
     - 130
     - 48
     -
   * - total
     - 1,116 (compute), 1,212 (service)
     - 564
     - 80
     - 1

The estimate is far above the limit.
The largest items are the new clients of the SDRAM arbiters and the 64-bit data paths that the operation adds to existing multiplexers.
These reductions are open to the RTL, in order of their saving:

- The atomic write can be carried by the completion unit's write client, which already writes single masked bursts on both channels. Only the atomic's 64-bit word and its address join the completion unit's multiplexers (saves about 140).
- The atomic read can be carried by the host channel's read client through a small multiplexer in front of it, because read data reaches every client anyway. The atomic then waits behind a host read of up to 1 KB (saves about 55 in the compute image and 150 in the service image).
- The write arbiters can hold every other write of the channel during an atomic instead of comparing each client's burst range (saves about 130). At a 1% mix the channel's writes are then held about 1.1% of the time. Under a stream of atomics each release must let at least one waiting write through, which keeps deposits moving at one 256-byte chunk per atomic.
- The request's operand can reach the link through the response input of the data register instead of a path of its own (saves about 60).

With all four the estimate is about 730 LUTs in both images, just above the limit.
The flat engine of the flow has 18,510 LUTs against 20,854 with the hierarchy kept, so the growth measured in the flat netlist may come out about a tenth lower, near 660.
The figure that counts is the growth of the flat engine of both images from release 1.1, measured by synthesis, and we expect the limit to be met only with all four reductions.

Protocol model
^^^^^^^^^^^^^^

The Murphi model (``model/murphi/fetch_add.m``) checks the protocol of requester and target before the RTL is written.
It has one requester and one target joined by one port, 2 requester slots and 2 response slots, 3 fetch-and-adds to one word and a host write of a fixed value to the same word at the target.
Either engine may be reset, up to twice in all and one reset at a time.
The link is reduced to what its specification guarantees:

- a boundary slice between each engine and its link layer, taken whenever the replay buffer has room,
- a replay buffer with separate delivery and acknowledge steps, so a message can be delivered long before it is acknowledged,
- the delivery ring between a link layer and its engine,
- the DATA gate, the flush with done status 1 on a new epoch, and the quiet time, which lets the survivor see a new life only when its delivery ring is empty,
- ``PEER_EPOCH`` taken by the engine at any time after the flush and before the new life's first delivery.

The SDRAM channel lands granted writes in grant order, each some time before its acknowledge, and a read returns whatever has landed.
Each operand is a different power of two and the host writes 8, so every lost or repeated add shows in the word.

The model checks the following:

- an add lands at most once, and an entry completed with ``OK`` had its add land once and returns the value that its read saw,
- every entry completes at most once, and an entry whose response reached the receive buffer ahead of any marker completes from that response,
- the atomic's read value equals the word of the serial order when its write lands, so no other write falls between them and the word and every old value agree with one serial order,
- no state is stuck, so every fetch-and-add completes, or is abandoned by its requester's reset, once the resets are over.

``make model-fetch-add`` runs the model at three sizes and then once with each rule of the design, and each timing fact above, removed, through the model runner with two verifier threads and stuck-state detection.
A removed rule must give a counterexample with the assertion named below, and each such run stops within 15 s.
With two verifier threads the number of states explored before a counterexample varies from run to run.
The whole target took about 6 min 30 s on a loaded machine, compiles included.

.. list-table:: Passing runs
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - ``fetch-add``
     - 2 slots, 3 fetch-and-adds, 2 resets
     - 1,247,546
     - 18 s
   * - ``fetch-add-resets``
     - 3 resets
     - 4,228,363
     - 66 s
   * - ``fetch-add-requests``
     - 4 fetch-and-adds (word modulo 32)
     - 5,765,013
     - 117 s

.. list-table:: Rules removed, and a counterexample found for each
   :header-rows: 1

   * - Run
     - Rule removed
     - Counterexample
   * - ``no-hold``
     - write hold
     - the host write is granted between the atomic's read and its write and is lost
   * - ``no-wait``
     - wait for granted writes
     - a host write granted before the hold lands after the atomic's read and is lost
   * - ``no-life``
     - life check
     - the requester's engine is reset, the target hands its response to the link layer after the flush and before it takes the event, and the response completes the new life's fetch-and-add in the same slot
   * - ``no-generation``
     - generation check
     - a request taken after the requester's flush reaches the target's new life, its slot fails at the marker and is taken again, and the late response completes the new request
   * - ``no-slot-only``
     - completion only from the slot
     - a request whose done pulse says peer reset is completed by the send path and again at the marker
   * - ``no-marker``
     - marker
     - slots fail when the event is taken, and a response already in the receive buffer is then dropped
   * - ``no-doomed``
     - doomed slots only
     - a slot taken after the event fails at the marker, is taken again with the old generation after two resets, and the late response of its first request completes it
   * - ``no-one-marker`` (3 resets)
     - one marker per port
     - the marker of the first event fails the slots doomed by the second, and a response of the second life then completes a reused slot
   * - ``no-gate``
     - DATA gate
     - the requester delivers a request to a target life that it has not heard at epoch 1, the target is reset, the requester misses the new epoch and delivers the request again, so the add lands twice

Two more runs remove a timing fact of the link layer that the model builds in.

.. list-table:: Timing facts removed
   :header-rows: 1

   * - Run
     - Fact removed
     - Counterexample
   * - ``no-event-first``
     - ``PEER_EPOCH`` taken before the new life's first delivery
     - the target takes the event after a request of the requester's new life has arrived, drops it with the old life's slots, and the request is never answered (stuck state)
   * - ``no-eager-take``
     - the boundary slice taken when the replay buffer has room
     - a request waits in the slice across two peer resets and reaches a later life after its slot was failed and reused, and its response completes the reuse

The ``no-gate`` run lets the verifier stop in any state (``FINISH_ANYWHERE``), because the same case first shows as a hang, in which the requester's slots never complete.

While the model was written, it found two faults in the first version of this design, which are fixed above:

- Slots taken between the event and the marker failed at the marker, although their requests went to the new life (``no-doomed``).
- The target dropped its response slots at a ``PEER_EPOCH`` that it took after the new life's first request had arrived, and that request was never answered. The event is therefore taken at the boundary, at least about 65 cycles before any request of the new life can arrive.

The rule of one marker per port was in the design already, and ``no-one-marker`` shows that it is needed.
An earlier version of the model freed a failed slot only after the done pulse of its request.
With the boundary slice taken right after a flush, the model passes without that wait in the runs above, so we dropped it.

The model leaves out the following, which rest on the arguments of this section and on directed tests:

- the second port, the round robin between ports and requests in the other direction, so the response-slot reservation against mutual requests is not modelled,
- sends and message boundaries, so a response placed inside a message cannot occur in it,
- credits and waiting heads,
- memory-domain resets, error statuses, address checks and the completion queue,
- the burst compare of the hold, because the model has one word and every other write covers it,
- frames, CRC and retrains, which the link guarantees reduce to delay between the delivery and the acknowledge of a message,
- all cycle counts, of which the three timing facts above are built in as rule guards.

Tests
^^^^^

The RTL needs these cases, each in the top-level testbench against the reference model unless noted.

.. list-table::
   :header-rows: 1

   * - Case
     - Source
   * - a head waiting on a full unexpected list with a fetch-and-add outstanding in each direction, where the response completes once a receive is posted, ``HEAD_WAITING`` is raised and nothing is lost
     - review
   * - an engine reset of the requester while the peer holds a queued response, and while the peer's replay buffer is full so that the response waits in the boundary slice (``FETCH_ADD_STALE`` counts it)
     - review, ``no-life``
   * - host writes and deposits racing fetch-and-adds on one word, checked against both serial orders
     - review, ``no-hold``, ``no-wait``
   * - fetch-and-adds during 4 KB sends on the same port, in both directions
     - review
   * - a peer engine reset with a request unacknowledged, and with a response being deposited
     - review, ``no-slot-only``
   * - a peer engine reset while a fetch-and-add job waits at the head of the streamer, so that its request reaches the new life and its slot is reused
     - ``no-generation``
   * - a peer engine reset with a response already in the receive buffer behind a long message
     - ``no-marker``
   * - a fetch-and-add sent between the ``PEER_EPOCH`` event and the marker (receive channel held behind a long message)
     - ``no-doomed``
   * - two peer engine resets before the receive channel reaches the first marker
     - ``no-one-marker``
   * - a peer engine reset right after its handshake with a request in flight (the link protocol model also checks the gate)
     - ``no-gate``
   * - both nodes sending each other fetch-and-adds on both ports at 8 in flight
     - mutual requests
   * - both ports adding to one word, the word ends at the sum and the old values form one serial order
     - atomicity
   * - a retrain of each link domain with fetch-and-adds in flight, each applied and completed once
     - link
   * - a memory reset at the target during the read and during the write of an atomic, and at the requester during the old-value write
     - resets
   * - remote addresses unaligned, with bits 63:27 set and in the bounce region, and result addresses unaligned and in the bounce region
     - errors
   * - a full completion queue at the requester, and ``FETCH_ADD_LIFE`` left at zero after an engine reset
     - errors
   * - a ninth fetch-and-add on a port, which holds the sends behind it until a slot frees
     - limits
   * - the atomic unit's own testbench: the hold against every write client, the sample two cycles after the hold, acknowledges of earlier writes, failed reads and writes, and round robin between the ports
     - unit

The testbench must also assert, in every case with a peer reset, that the engine took ``PEER_EPOCH`` before any message of the new life reached the receive buffer, because the design and the model rely on it.
