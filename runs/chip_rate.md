# Chip rate runs

The two-node rate testbench (`tb/rate/rate_tb.sv`) cables two chips port to port with the lane skews of the top-level testbench and references 350 ppm apart.
Every node sends and receives on both ports at once, and each host drives its chip through the RGMII host port.
`make rate-top VARIANT=...` builds the testbench in Verilator 5.046 and runs a rate run of 600 messages per stream and a worst-case run against a full posted list.
`make release-rate` does the same for both images on two cores and fails on any missed target or failed check.
Every run below was made on a clean export of the commit named with it.

## Workload

- Messages are 256 bytes in 32-byte-aligned buffers, 600 per stream (sending node and port), four streams in all.
- One message in every block of ten is late, at a random place in its block. Its receive is posted only after the host has read the completion of a later message on the same port, so it arrives unexpected, is written to a bounce slot and is copied when its receive is posted. The other nine receives are posted ahead of their messages.
- Receives are 70% exact and 10% each any tag, any source and both wildcards.
- Each stream has one source rank and two contexts of its own (one for the late messages), so every message pairs with its own receive in any order of arrivals and posts. The reference model takes each stream in one legal order and gives every expected buffer and completion entry.
- The host keeps up to three requests in flight, rings doorbells of up to 32 entries, keeps receives up to 128 ahead of the completions it has read and sends up to 192 ahead per port, and reads each completion queue to the end of its 1 KB block at most every 30 us. A send batch waits until the peer host has had the doorbell with its normal receives answered.
- Send payloads and receive buffers are loaded into the SDRAM models before the run, because payload loaded before sending is not part of the rate mix. The SDRAM power-up is cut to 20 us.

## Checks

- Every receive buffer and the 32 bytes behind it against the model, read from the SDRAM models after the run.
- Every completion queue against the model's entries in any order: the count, the missing entries and the entries not in the model.
- Receive completions of each context and source in message order, and send completions in request order.
- Every completion that the hosts read has status `OK`, and every host request is answered `OK` in sequence.

The short CI run (`make test-rate`, 24 messages per stream) checks the same and then plants a bad delivery (two messages of one stream trade buffers and completions, and one completion is written twice), on which the checks must fail with exactly 7 failures.

## How the rates are measured

The measurement starts 100 us after both hosts have had their first send doorbell answered.
The counters sit at the engine's boundary streams, at its memory clients, inside each link layer, at each transmitter's wire words, at the SDRAM command scheduler and pins and at the RGMII pins.

| Figure | Target | Counted over |
|---|---|---|
| message data received per port | 1.1 Gb/s | 43 whole blocks of ten messages, from the first header of the first block to the first header of the next block |
| unexpected copies per node | 0.44 Gb/s | bounce write and copy read (512 bytes) of every late message in those blocks, over the same spans |
| deposits per node | 2.2 Gb/s | buffer writes of the deposit writers and the copy channel over the node's window |
| send reads per node | 2.2 Gb/s | send reader data beats over the node's window |
| SDRAM efficiency while busy, per channel | 67.4% | data cycles at the pins over the `clk_memory` cycles with a request in the scheduler, over the node's window |

A node's window is nominally 800 us long. It closes at the first engine cycle after 800 us in which as many received messages wait to be deposited (in the receive buffer, behind the matcher or in a bounce slot) as at its opening, and a window that cannot close that way within 200 us fails the run.
The reasons for both rules are given under the window edges below. No target changed.

The link meter of each port counts the wire words in idle, skip and frame start, the frames chosen by kind (data, replay, ACK, NAK, SYNC), and for every idle word and every standalone ACK the first of these that holds: the next frame waits for credit, a written frame's table entry is being refreshed, a frame is on its way to the wire, the engine is writing a frame, no send entry is queued for the port, or entries are queued and no frame has started.

## Results

| Figure | Target | Compute 0f6fe3e, A and B | Service 0f6fe3e, A and B | Compute 47f2401, A and B | Service 47f2401, A and B |
|---|---|---|---|---|---|
| deposits (Gb/s) | 2.2 | **2.194**, 2.207 | 2.209, **2.176** | 2.205, 2.209 | 2.207, 2.207 |
| message data per port (Gb/s) | 1.1 | 1.103 and **1.088**, 1.104 and 1.103 | 1.103 and 1.103, **1.091** and **1.088** | 1.103 and 1.103, 1.104 and 1.104 | 1.103 and 1.103, 1.104 and 1.103 |
| send reads (Gb/s) | 2.2 | 2.214, 2.202 | **2.179**, 2.206 | 2.207, 2.217 | 2.207, 2.206 |
| unexpected copies (Gb/s) | 0.44 | 0.443, 0.443 | 0.445, 0.442 | 0.441, 0.441 | 0.441, 0.441 |
| efficiency while busy, channels A and B | 67.4% | 84.2% and 79.0%, 84.3% and 78.1% | 83.5% and 77.6%, 83.7% and 78.0% | 83.2% and 78.6%, 84.1% and 79.2% | 84.1% and 76.9%, 83.6% and 78.2% |
| result | | two missed | four missed | all met | all met |

The 0f6fe3e columns are the rate part of `make rate-top` with the testbench of that commit (fixed 800 us window, 96 sends ahead), and the compute column repeats the figures of 5ca4c78 exactly.
The 47f2401 columns are the rate runs of `make release-rate`.

In the 47f2401 runs no wire idled on any word, no frame was replayed, NAKed or resynchronized, and no frame waited for credit.
Each window closed within 20 us of its nominal end with the same number of messages waiting to be deposited, and each block window held exactly 43 late messages in 430.

```
compute: node A: window 192.560 to 998.720 us (806.160 us), 11 and 11 messages waiting to be deposited at the opening and the close, 9 and 10 of them for their copy
compute: node A port 0 wire: 439 frames started, 434 data (0 replayed), 4 ACK, 0 NAK, 0 SYNC; idle on 0.00% and skip on 0.103% of words
service: node B port 1: messages 50 to 479 (43 blocks, 43 late) from 208.471 to 1006.610 us, 1.103 Gb/s of message data, 0.221 Gb/s of copies
service: node B: deposits 2.207 Gb/s (quarters 2.222 2.191 2.212 2.202, largest step from the mean 0.7%)
```

## Causes of the misses

### The host let the send queue run dry

Every shortfall on a port at 0f6fe3e (compute node A port 1 at 1.088 Gb/s, service node B ports at 1.091 and 1.088 Gb/s) sits behind a sending port whose link_tx stream was idle on 9.6% to 11.3% of cycles against 5.4% to 6.5% on the ports at the link's limit.
The service image's send-read miss on node A (2.179 Gb/s) is the same gap seen from the sender, and node B's deposit quarters fell to 2.089 Gb/s in the last one.

The rate run at 325007a, with the link meters and the same host, showed where the wire time went:

```
node B port 1 wire: 534 frames started, 498 data (0 replayed), 36 ACK, 0 NAK, 0 SYNC; idle on 2.81% and skip on 0.103% of words
node B port 1 wire idle words: 0 waiting for credit, 314 with a frame on its way, 132 while the engine wrote a frame, 1401 with no send entry queued, 163 with entries queued and no frame started
node B port 0 wire idle words: 0 waiting for credit, 124 with a frame on its way, 51 while the engine wrote a frame, 1118 with no send entry queued, 64 with entries queued and no frame started
```

Most idle words fall while no send entry is queued for the port, and the rest follow such a gap while the send path refills.
No word waited for credit, and no frame was replayed, NAKed or resynchronized, so the receivers and the link protocol did not limit the rate.
The host counts a send as done only when it reads the completion, which can be 30 us or a 1 KB block late, so with 96 sends ahead it stopped ringing for tens of microseconds at a time.

The shortfall was in how the testbench drove the chip, not in the chip.
We raised the host's limit to 192 sends ahead per port, which with the receives uses at most 640 of the 2,048 work-queue entries.
The same build rerun with `+send_ahead=192` met all 14 rate targets of the compute image, with no idle word on any of the four wires:

| Compute image, 325007a build | Host sends ahead | Port data A0, A1, B0, B1 (Gb/s) | Deposits A, B (Gb/s) | Wire idle words, four ports | Standalone ACKs, four ports |
|---|---|---|---|---|---|
| as committed | 96 | 1.077, 1.063, 1.101, 1.094 | 2.146, 2.195 | 53, 511, 1,357, 2,010 | 15, 8, 16, 36 |
| `+send_ahead=192` | 192 | 1.103, 1.103, 1.104, 1.104 | 2.208, 2.209 | 0, 0, 0, 0 | 5, 1, 0, 1 |

### The window edges

The service image at 5ca4c78 missed deposits (2.199 Gb/s) and copies (0.437 Gb/s) on node B while all four ports carried 1.103 to 1.104 Gb/s.
Node B's copy channel finished 85 copy reads in that window against 86 bounce writes, and the link's limit leaves only 0.4% above the targets (the specification's Budgets section gives 1.104 Gb/s of message data per port).
Two things in the fixed 800 us window moved the figures by more than that:

- A copy trails its message by tens of microseconds, and a received message can wait in the receive buffer behind the matcher, so a window cut at a fixed time holds a few deposits more or fewer than arrivals. One 256-byte message is 0.0026 Gb/s, and the deposit target has 0.008 Gb/s to spare. In a trial at 325007a with copies matched at both edges but not the receive buffer, node A deposited 2.199 Gb/s while both its ports received 1.103 Gb/s. The window now closes on an equal number of messages waiting to be deposited, so the deposits in it equal the arrivals in it.
- The plan puts one late message at a random place in each block of ten, so 431 messages hold 42 to 44 late ones. One copy (bounce write and copy read) is 0.6% of the copy target, which has 0.36% to spare. Port data and copies are now taken over whole blocks, which hold exactly the tenth of unexpected bytes that the requirements allow, and the copies of those messages are each checked against the model after the run.

Both are measurement rules, with the targets unchanged.

### Standalone ACKs on a busy wire

With the host fixed, the release runs still sent 15 standalone ACK frames (14 bytes each, 0 to 5 per port) on the eight busy wires, at most 0.06% of the wire time of a port, and the meter charged every one of them to a refreshing table entry.
The link layer registers the next frame's table entry a cycle ahead and treats it as not current for one cycle after any frame closes.
If a header slot falls in that cycle while an acknowledgement is due, an ACK frame goes out ahead of the written data frame.
In the 325007a run with the host still at 96 sends ahead, node A port 0 sent 15 standalone ACKs while its wire idled on only 0.08% of words, which is 0.16% of its wire time.
We tried choosing an ACK only while the entry is current (`&& entry_current` on `send_ack` in `link_layer`) in a private copy of the RTL at 325007a, and no standalone ACK was sent on any busy wire, with the port figures unchanged at 1.103 to 1.104 Gb/s.
This was not a cause of any miss, and the change is not committed here.

## Worst-case match

Node B fills its posted list with receives whose exact keys share one bin with the two test messages, and the last two receives posted are the ones those messages match, each the youngest of its bank.
Node A then rings one send on port 0 and one on port 1, so the two headers reach the matcher about 35 cycles apart.
The service time is counted from the matcher taking the header to the result, and the wait from the header being offered to it being taken.

| Image | Commit | Posted receives | Port 0 wait, service (cycles) | Port 1 wait, service (cycles) | Target |
|---|---|---|---|---|---|
| compute | f013d17 | 4,096 | 0, 536 (10.72 us) | 503, 536 | 600 |
| service | 5ca4c78 | 2,048 | 0, 535 (10.70 us) | 500, 535 | 600 |
| compute | 47f2401 | 4,096 | 0, 536 (10.72 us) | 503, 536 | 600 |
| service | 47f2401 | 2,048 | 0, 535 (10.70 us) | 500, 535 | 600 |

While the list fills, the matcher appends about one receive per 25 cycles, slower than 1 KB doorbells deliver them, so the host keeps at most 1,024 receives in the work-queue pool to avoid `QUEUE_FULL`.

## Release step

`make release-rate` builds both testbenches side by side and then runs the compute worst case on one core while the compute rate run, the service rate run and the service worst case follow one another on the other.
A run never stops the make, and the judgement then reads each log.
A log fails when it is missing, holds a missed target or a FAIL line, ends without `N passed, 0 failed` and `0 targets missed`, exits non-zero or has other than 14 (rate) or 2 (worst case) targets met.
`make test-rate-judge`, which CI now runs beside the short rate run, passes a good log and fails each of seven spoiled ones.

At 47f2401, from a clean export with an empty build folder, the step passed in 40 minutes of wall time on two cores:

| Run | Wall time | Checks | Targets met |
|---|---|---|---|
| compute rate | 711 s | 37 passed, 0 failed | 14 of 14 |
| compute worst case | 1,593 s | 33 passed, 0 failed | 2 of 2 |
| service rate | 704 s | 37 passed, 0 failed | 14 of 14 |
| service worst case | 853 s | 33 passed, 0 failed | 2 of 2 |

The short CI run passed at 2c5d5d7 (31 checks before planting, the 7 planted failures caught), and so did the judgement's negative test.
The service image's non-zero exit of `make rate-top` at 5ca4c78 was the target judgement failing on the two window-edge misses, and it does not recur with the measurement above.

## Margins and what was not checked

- With the host fixed, each port carries 1.103 to 1.104 Gb/s, which is the link's limit. Every rate target then has 0.3% to 0.4% in hand and no more, so any extra word per frame or any gap in the send supply shows up as a miss.
- One receive channel per node is busy for 86 to 90 of the 92.8 cycles a message allows (node B port 0 of the compute release run: 89.9 cycles, 16.8 of them held by the matcher before the take). A slower match will cut the rate of that port.
- The send readers of the compute image take 82 to 90 cycles from a read being taken to its last beat, and a reader keeps a second read only on the same SDRAM channel.
- Every bounce slot starts on a 4 KB boundary, so all unexpected-copy traffic lands on SDRAM channel A (3.1 Gb/s against 2.6 Gb/s on channel B). Channel B's data bus is busy on about 66% of cycles, which is its load and not what it can carry, and we judge the target by the efficiency while busy.
- The host uses more line time than the host port's budget (65% to 66% host to chip and 45% to 48% chip to host in the release runs, against 58% and 29%), because it rings short receive doorbells when late receives fall due and reads completion queues every 30 us.
- The hosts never write `CQ_CONSUMER`, because every queue holds 16,384 entries, more than the run writes.
- The run covers aligned 256-byte messages without truncation, errors, resets, retrains or clock drift, and wildcards only within one source per context.
- The figures come from one seed and one window per image, and the worst case measures one pair of headers per image.
- The attribution of idle words is taken at the instant of each word, so a word after a host gap is charged to the refill step it falls in and not to the gap.
