Reset behaviour
~~~~~~~~~~~~~~~

The table gives, for a reset of one domain alone, what it clears, what the other domains see and what happens to transfers in flight.
In every case the ports in front of the domain hold ``ready`` low until the domain and its crossing FIFOs are out of reset, and the first transfer after release is accepted in the first cycle that ``ready`` is high.

.. list-table::
   :header-rows: 1

   * - Domain
     - Cleared
     - Seen by the other domains
     - Transfers in flight
   * - ``engine``
     - queue-pair contexts and work queues, matcher lists, DMA state, packet buffers, completion and event state, both link layers (sequence numbers, replay buffers, credits)
     - the host port answers ``BUSY`` to memory, doorbell and engine-register requests; the SDRAM controllers drop requests from the reset FIFOs and report nothing back; each peer sees a new epoch after its link retrains
     - lost; the peers complete their unacknowledged sends with ``PEER_RESET`` and cut any partly received message from this node with ``link_rx_error``; the host must restore the contexts and queues
   * - ``host``
     - MAC-side protocol state, expected sequence number, status cache, the interconnect's cut-off marks
     - units see no new register access; the engine sees no new host requests
     - a request being executed finishes in the engine, and its response is dropped; an open register access finishes once, because the register bus master and the interconnect are reset by the board only, and its answer is dropped; an access or request beat that the executor had not handed over before the reset is not started, because the soft reset asserts on a ``clk_engine`` edge and the master and the engine channel refuse new work while ``host_in_reset`` is high; every request after release gets ``UNSYNCED`` until a ``SYNC`` arrives
   * - ``memory``
     - both SDRAM controllers, their request queues and open rows; the SDRAM contents are kept only if the reset is shorter than the refresh interval (they are not guaranteed)
     - write requests in the crossing FIFOs are acknowledged with ``memory_write_failed``, and read requests end with ``memory_read_failed``; a ``MEMORY_RESET`` event is raised
     - every engine operation that loses a transfer completes with ``MEMORY_ERROR``; host requests complete with ``MEMORY_ERROR`` and do not advance the expected sequence number
   * - ``ethernet_rx``
     - MAC receive state
     - the host port sees no frames
     - the frame being received is lost, and the host retransmits it
   * - ``ethernet_tx``
     - MAC transmit state
     - responses queue in the host port until its FIFO fills, then the executor stalls
     - the response being sent is lost, and the host retransmits the request
   * - ``link_rx[p]``, ``link_local[p]``
     - gearing, training, elastic buffer, framing and CRC state of port ``p``
     - the link layer sees ``phy_up`` fall and frames stop; the other port keeps running
     - frames in flight in the link domains are dropped; after training the link layers exchange SYNC and replay from the peer's next expected sequence number, so no message is lost or delivered twice

A board reset or a loss of PLL lock resets every domain together, clears every crossing FIFO on both sides at once and returns the chip to its power-up state.
