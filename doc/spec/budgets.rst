Budgets
~~~~~~~

Link rate
^^^^^^^^^

Each direction of a link port carries four lanes at 300 Mb/s, so the line rate is 1.2 Gb/s (150 MB/s).
A 256-byte message goes out as one frame:

.. list-table::
   :header-rows: 1

   * - Item
     - Bytes
   * - start word
     - 2
   * - link header
     - 8
   * - message header
     - 8
   * - payload
     - 256
   * - CRC-32
     - 4
   * - clock compensation (one 2-byte word per 2,048 bytes)
     - 0.27
   * - total
     - 278.27

The requirements ask for 1.1 Gb/s of payload per port, which allows 1.2 / 1.1 x 256 = 279.27 byte times per 256-byte message, so 23.27 bytes of overhead.
We use 22.27, and one port carries 150 MB/s / 278.27 B = 539,045 messages per second, or 1.104 Gb/s of message data.
Both ports together deliver 2.208 Gb/s, which covers the 2.2 Gb/s of deposits with 0.4% to spare.
Any extra word per frame (a longer header, an inter-frame gap, a second CRC) would break the deposit figure, so the frame layout in `Link frame`_ is fixed.

The architecture counted a 16-byte message header as frame payload, which makes a 256-byte message 272 bytes and two frames.
Then 1.1 Gb/s of payload and 2.2 Gb/s of deposits could not both hold (one port would carry about 0.97 Gb/s of message data).
With the header inside the 23-byte overhead the two figures agree, and we keep both.

Engine cycles per operation
^^^^^^^^^^^^^^^^^^^^^^^^^^^

At full link rate both ports together deliver 1.078 M messages per second, and the host posts as many receives.
The 2.2 Gb/s deposit figure alone gives 2.2e9 / (8 x 256) = 1.074 M per second.
At 50 MHz that leaves 46.4 engine cycles per arrival at link capacity and 46.5 at the deposit figure.
The matcher serves arrivals and posts on separate engines, so each gets the whole interval.
We budget about 20 cycles per arrival (four bin-head reads, one or two entries per bin, 8 cycles of stamp minimum and commit).

A worst-case match against a full list reads 512 colliding entries per bank in parallel, one per cycle, plus the pipeline.
That is about 536 cycles or 10.7 us, against the 12 us (600 cycles) target.
The target is the service time of one match, from the matcher taking the header.
When both ports deliver a worst-case header in the same cycle, the second waits for the first, and that waiting time is reported separately.

Node memory
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Load at the rate target
     - Gb/s
   * - deposits
     - 2.20
   * - send reads
     - 2.20
   * - unexpected copies (a tenth of received bytes, written to a bounce slot and read back)
     - 0.44
   * - completion entries written in pairs (2.15 M per second at 16 bytes)
     - 0.28
   * - completion entries read by the host in 1 KB reads
     - 0.28
   * - total
     - 5.39

Two 32-bit channels at 125 MHz give 8.0 Gb/s raw, so the controllers must reach 67.4% on this mix.
The requirements quote 5.6 Gb/s at 70% for both channels, which covers 5.39 Gb/s.
The mix assumes 32-byte-aligned buffers.
An unaligned 256-byte transfer takes a ninth burst, which raises the deposit and send-read loads by an eighth and the need to about 75%.
Payload that the host loads into node memory before sending is not part of the rate mix.

Host line
^^^^^^^^^

The host line carries 125 MB/s each way.
A frame takes its length with FCS plus 20 byte times of preamble, delimiter and gap, and a frame shorter than 64 bytes is padded.
Every request gets one response, so each doorbell is answered by a 64-byte frame and each completion read is asked for by one.

At the rate target a node serves 1.074 M sends and 1.074 M receives per second.
The host rings 2.148 M work-queue entries of 32 bytes and reads as many completion entries of 16 bytes (275 Mb/s).
With 32 entries per doorbell and 64 per read the line carries:

.. list-table::
   :header-rows: 1

   * - Frame
     - Byte times
     - Per second
     - Host to chip
     - Chip to host
   * - doorbell of 32 entries (14 + 12 + 1,024 + 4, preamble and gap)
     - 1,074
     - 67,125
     - 57.7%
     -
   * - doorbell response
     - 84
     - 67,125
     -
     - 4.5%
   * - completion read request
     - 84
     - 33,563
     - 2.3%
     -
   * - completion read response of 64 entries
     - 1,074
     - 33,563
     -
     - 28.8%
   * - total
     -
     -
     - 59.9%
     - 33.4%

That is 34.9 byte times host to chip per work-queue entry and 19.4 chip to host per completion entry.
We budget 61% host to chip and 35% chip to host, which leaves about a point each way for doorbells and reads that go out part full.
The figures of release 1.0 (58% and 29%) counted the doorbells and the read responses only, and left out the 64-byte frame that goes the other way for each of them.
No requirement fixes a host-line figure, so we correct the derivation and keep the protocol.

The budget holds only with full batches.
A doorbell of ``n`` entries costs 50 + 32n byte times and its 84-byte response, and a read of ``n`` entries costs an 84-byte request and 50 + 16n byte times (at least 84).
The host must therefore ring doorbells of 32 entries and read a queue 64 entries at a time, which at the rate is one read per queue about every 118 us.
Entries that a read finds not yet written are read again and count against the budget, because the host sees the producer index only through a register read.

The chip rate run of release 1.0 did not batch this way.
It read every queue every 30 us to the end of its 1 KB block, 37 to 39 entries at a time of which 29 were written, and rang a receive doorbell as soon as a late receive fell due (20 to 21 entries on average).
That took 65% to 66% of the line host to chip and 45% to 46% chip to host.
The extra traffic was the testbench's own, and the run now drives the host as above.
The chip rate run judges the host line per entry, scaled to 2.148 M entries per second, against this budget.

Buffers
^^^^^^^

- Receive buffer: 8 KB per port, 128 credit units of 64 bytes. One credit round trip is about 3.4 us (1.85 us for a 278-byte frame, up to 1 us before an acknowledgement leaves, and about 0.5 us through the physical layers), which is about 510 bytes at line rate. The rest absorbs the matcher. Two worst-case headers arriving together stall a port for about 21.4 us, which is 3.2 KB at line rate, so the buffer still holds a whole 4 KB message behind it.
- Replay buffer: 4 KB per port holds the frames sent in one acknowledgement round trip (about 510 bytes) eight times over.
- Transmit buffer: 8 KB per port holds two 4 KB messages, so the send channel reads the next message while the link sends the current one.
- Clock compensation: 300 ppm between boards slips one 16-bit word every 3,333 words. One compensation word per 1,024 words absorbs that with a factor of three to spare.

Pins
^^^^

The requirements place SDRAM and Ethernet at 3.3 V on the top and bottom.
A 32-bit SDR channel needs 57 pins (32 DQ, 4 DQM, 13 address, 2 bank, CS, RAS, CAS, WE, CKE and CLK), so two channels and RGMII need 129.
In the CABGA554 package the top (banks 0 and 1) has 72 pins and the bottom 27, of which 13 are bank 8 configuration pins, so only 86 are free there.
We keep the device figures, which are external, and put SDRAM channel A on the top, channel B on banks 3 and 4 (lower right and bottom) and Ethernet on bank 6 (lower left).
Every bank keeps the voltage that the requirements ask for.
