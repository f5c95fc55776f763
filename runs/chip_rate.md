# Chip rate runs

The two-node rate testbench (`tb/rate/rate_tb.sv`) cables two chips port to port with the lane skews of the top-level testbench and references 350 ppm apart.
Every node sends and receives on both ports at once, and each host drives its chip through the RGMII host port.
`make rate-top VARIANT=...` builds the testbench in Verilator 5.046 and runs a rate run of 800 messages per stream and a worst-case run against a full posted list.
`make release-rate` does the same for both images on two cores and fails on any missed target or failed check.
Every run below was made on a clean export of the commit named with it, except where a section says otherwise.

## Workload

- Messages are 256 bytes in 32-byte-aligned buffers, 800 per stream (sending node and port), four streams in all.
- One message in every block of ten is late, at a random place in its block. Its receive is posted only after the host has read the completion of a later message on the same port, so it arrives unexpected, is written to a bounce slot and is copied when its receive is posted. The other nine receives are posted ahead of their messages.
- Receives are 70% exact and 10% each any tag, any source and both wildcards.
- Each stream has one source rank and two contexts of its own (one for the late messages), so every message pairs with its own receive in any order of arrivals and posts. The reference model takes each stream in one legal order and gives every expected buffer and completion entry.
- The host keeps up to three requests in flight and up to 192 sends and 192 receives per port ahead of the completions it has read. A match still lies within the first 193 posted entries, because only the other port's receives can be older.
- Doorbells carry 32 entries. A shorter one is rung only at the end of a stream or after 150 us without a doorbell on the port.
- A completion queue with 64 or more operations outstanding is read 64 entries at a time every 118 us, the time in which it fills 64 entries at the rate. A queue with fewer is read every 30 us for just those entries.
- A send batch waits until the peer host has had the doorbell with its normal receives answered.
- Send payloads and receive buffers are loaded into the SDRAM models before the run, because payload loaded before sending is not part of the rate mix. The SDRAM power-up is cut to 20 us.

## Checks

- Every receive buffer and the 32 bytes behind it against the model, read from the SDRAM models after the run.
- Every completion queue against the model's entries in any order: the count, the missing entries and the entries not in the model.
- Receive completions of each context and source in message order, and send completions in request order.
- Every completion that the hosts read has status `OK`, and every host request is answered `OK` in sequence.

The short CI run (`make test-rate`, 24 messages per stream) checks the same and then plants a bad delivery (two messages of one stream trade buffers and completions, and one completion is written twice), on which the checks must fail with exactly 7 failures.

## How the rates are measured

The measurement starts 350 us after both hosts have had their first send doorbell answered.
A late receive now waits for a completion read, so the bounce backlog takes about 300 us to settle. With the window opened at 100 us (testbench of fd1031e), the compute run on the RTL of f8d7fc6 found 16 messages waiting at the end of the close allowance against 11 at the opening, and the window never closed.
The counters sit at the engine's boundary streams, at its memory clients, inside each link layer, at each transmitter's wire words, at the SDRAM command scheduler and pins, at the RGMII pins and in the host.

| Figure | Target | Counted over |
|---|---|---|
| message data received per port | 1.1 Gb/s | 43 whole blocks of ten messages, from the first header of the first block to the first header of the next block |
| unexpected copies per node | 0.44 Gb/s | bounce write and copy read (512 bytes) of every late message in those blocks, over the same spans |
| deposits per node | 2.2 Gb/s | buffer writes of the deposit writers and the copy channel over the node's window |
| send reads per node | 2.2 Gb/s | send reader data beats over the node's window |
| SDRAM efficiency while busy, per channel | 67.4% | data cycles at the pins over the `clk_memory` cycles with a request in the scheduler, over the node's window |
| host line, host to chip and chip to host | 61% and 35% | line time of every request (or response) per work-queue entry rung (or completion entry taken) in the node's window, scaled to 2.148 M entries per second |

A node's window is nominally 800 us long. It closes at the first engine cycle after 800 us in which as many received messages wait to be deposited (in the receive buffer, behind the matcher or in a bounce slot) as at its opening, and a window that cannot close that way within 200 us fails the run.
The reasons for both rules are given under the window edges below.
The hosts ring ahead of their messages, so a window holds a few doorbells more or fewer than its messages need, and the host line is judged per entry for that reason.
The run also prints the host line at the RGMII pins and, from the host's own count, by frame kind and by part of the frame (preamble and gap, Ethernet header and FCS, request header, padding, entries, completion entries written or not yet written).
Each SDRAM channel's bytes are counted at the client requests by kind (deposits, bounce writes, copy writes, completion writes, send reads, copy reads, host reads), because a request never crosses a 1 KB block.

The link meter of each port counts the wire words in idle, skip and frame start, the frames chosen by kind (data, replay, ACK, NAK, SYNC), and for every idle word and every standalone ACK the first of these that holds: the next frame waits for credit, a written frame's table entry is being refreshed, a frame is on its way to the wire, the engine is writing a frame, no send entry is queued for the port, or entries are queued and no frame has started.
A standalone ACK frame takes 7 wire words.

## Results of release 1.3

`make release-rate` in the release 1.3 run (66c4487, `runs/release_1.3.md`) met every target in both images with 0 replayed frames and 0 SDRAM violations, with the same summary figures as release 1.2: deposits 2.207 and 2.210 Gb/s, send reads 2.205 and 2.213 Gb/s (compute) and 2.210 and 2.217 Gb/s (service), copies 0.441 and 0.442 Gb/s, host line 59.9 to 60.1% and 33.4 to 33.7% per entry, worst-case match 536 and 535 cycles, and channel efficiency while busy 79.2 to 82.3%.
No host reset comes during the window, so the in-step host reset changes nothing that the run measures.

## Results of release 1.2

`make release-rate` in the release 1.2 run (47b0273, `runs/release_1.2.md`) met every target in both images with 0 replayed frames and 0 SDRAM violations.
The summary figures equal those of release 1.1 to the digits given: deposits 2.207 and 2.210 Gb/s, send reads 2.205 and 2.213 Gb/s (compute) and 2.210 and 2.217 Gb/s (service), copies 0.441 and 0.442 Gb/s, host line 59.9 to 60.1% and 33.4 to 33.7% per entry, and worst-case match 536 and 535 cycles.
The workload does not reach most of the mends: its 256-byte payloads need no padding, and no reset or lost frame comes during the window.
Channel efficiency while busy was 79.2 to 82.3%, and the matcher's share of the receive service time 57.5 to 61.7%.

## Results of release 1.1

The RTL changed twice after release 1.0.
At d1da527 the link layer holds a due acknowledgement for the cycle in which a written frame's table entry is not yet trusted, instead of sending it as a standalone ACK ahead of that frame.
At 25a472a the bounce slots lie 5 KB apart from 0x760_0000, so consecutive slots start on alternate SDRAM channels.
The f8d7fc6 columns have the link change only. They ran on the RTL of f8d7fc6 with the testbench of 18e557b, whose meter takes the bounce area from `BOUNCE_START` of the engine package, so there it reads `BOUNCE_BASE` (0x780_0000), the slot base of that RTL.
The 18e557b and 17f9d9c columns have both changes, and the two commits differ only in the host line budget that the testbench judges (60% and 34% at 18e557b).
The 2167f66 column is the release 1.0 RTL and host, with the new counters and the 600-message run of that commit.

| Figure | Target | Compute 2167f66, A and B | Compute f8d7fc6, A and B | Service f8d7fc6, A and B | Compute 18e557b, A and B | Service 17f9d9c, A and B |
|---|---|---|---|---|---|---|
| deposits (Gb/s) | 2.2 | 2.205, 2.209 | 2.207, 2.247 | 2.207, 2.209 | 2.207, 2.210 | 2.207, 2.210 |
| message data per port (Gb/s) | 1.1 | 1.103 and 1.103, 1.104 and 1.104 | 1.103 and 1.103, 1.104 and 1.104 | 1.103 and 1.103, 1.104 and 1.104 | 1.103 and 1.103, 1.104 and 1.104 | 1.103 and 1.103, 1.104 and 1.104 |
| send reads (Gb/s) | 2.2 | 2.207, 2.217 | 2.201, 2.210 | 2.211, 2.211 | 2.205, 2.213 | 2.210, 2.217 |
| unexpected copies (Gb/s) | 0.44 | 0.441, 0.441 | 0.441, 0.442 | 0.441, 0.442 | 0.441, 0.442 | 0.441, 0.442 |
| SDRAM data, channels A and B (Gb/s) |  | 3.096 and 2.643, 3.129 and 2.653 | 3.048 and 2.619, 3.090 and 2.624 | 3.078 and 2.620, 3.063 and 2.628 | 2.824 and 2.844, 2.836 and 2.835 | 2.851 and 2.845, 2.847 and 2.847 |
| SDRAM requests waiting or running, channels A and B |  | 93.1% and 84.1%, 93.0% and 83.8% | 91.4% and 84.3%, 93.0% and 83.9% | 91.9% and 83.6%, 90.6% and 82.2% | 87.4% and 88.6%, 89.5% and 88.0% | 88.2% and 88.0%, 86.5% and 86.6% |
| efficiency while busy, channels A and B | 67.4% | 83.2% and 78.6%, 84.1% and 79.2% | 83.4% and 77.6%, 83.1% and 78.2% | 83.7% and 78.4%, 84.5% and 79.9% | 80.7% and 80.2%, 79.2% and 80.6% | 80.8% and 80.8%, 82.3% and 82.2% |
| host line per entry, host to chip | 61% | 63.3%, 63.2% | 60.0%, 60.1% | 60.1%, 59.9% | 59.9%, 60.0% | 60.1%, 59.9% |
| host line per entry, chip to host | 35% | 44.5%, 45.3% | 33.6%, 33.4% | 33.4%, 33.7% | 33.7%, 33.6% | 33.4%, 33.6% |
| host line at the pins, host to chip and chip to host |  | 66.0% and 45.2%, 64.9% and 46.0% | 57.2% and 31.5%, 55.7% and 31.9% | 58.1% and 33.3%, 60.2% and 32.2% | 58.2% and 31.5%, 57.1% and 31.1% | 57.9% and 33.4%, 58.0% and 31.8% |
| standalone ACKs, ports 0 and 1 of A and B |  | 4, 1, 0, 1 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| worst-case match, port 0 and port 1: wait and service (cycles) | 600 | not run | not run | not run | 0 and 536, 503 and 536 | 0 and 535, 500 and 535 |
| rate targets met |  | 14 of 14 | 16 of 18, window of node B not closed | 17 of 18 | 18 of 18 | 18 of 18 |

The host-line figures per entry of 2167f66 are worked out from that run's counts by kind, because its testbench did not print them.
The worst cases ran at 18e557b only, so the service column's worst case is that of 18e557b.
A compute worst case on the RTL of f8d7fc6 was stopped in its first minute to leave the core to the later runs, and neither change reaches the matcher path that it times.
The f8d7fc6 runs judged the host line against 60%, as the testbench of 18e557b does.
Their host line came to 60.0% and 60.1% host to chip on the nodes of the compute run and 60.1% on node A of the service run, which missed there and meets the budget of 61%. Node B of the compute run opened its window with 37 messages waiting to be deposited, at a peak of its receive-buffer backlog, and never came back to 37 (19 at the end of the allowance), so that run fails and its deposit figure of 2.247 Gb/s holds 18 messages that arrived before the window.

In every release 1.1 run no wire idled on any word, no frame was replayed, NAKed or resynchronized, no frame waited for credit, and no standalone ACK was sent.
Each block window held exactly 43 late messages in 430, and the hosts read only completions with status `OK`.
The compute figures of 6c6d47b and 18e557b, and the service figures of 18e557b and 17f9d9c, are the same to the last digit, because those commits differ only in the judged limits and a report line. The service run at 18e557b missed its limit of 60% on node A (60.1%).

```
compute 18e557b: node A: window 442.560 to 1366.700 us (924.140 us), 25 and 25 messages waiting to be deposited at the opening and the close, 19 and 16 of them for their copy
compute 18e557b: node A channel A: written 169952 bytes (1.471 Gb/s: deposits 0.971, bounce writes 0.106, copy writes 0.129, completions 0.266, host 0.000), read 156640 bytes (1.356 Gb/s: send reads 1.106, copy reads 0.113, host 0.137)
compute 18e557b: node A channel B: written 173120 bytes (1.499 Gb/s: deposits 1.011, bounce writes 0.113, copy writes 0.098, completions 0.278, host 0.000), read 155872 bytes (1.349 Gb/s: send reads 1.101, copy reads 0.115, host 0.133)
compute 18e557b: node A port 0 wire: 498 frames started, 498 data (0 replayed), 0 ACK, 0 NAK, 0 SYNC; idle on 0.00%, skip on 0.102% and standalone ACK frames on 0.000% of words
compute 18e557b: node A host line per entry: 34.89 byte times host to chip per work-queue entry and 19.59 chip to host per completion entry, 59.9% and 33.7% of the line at 2.148 M entries per second
service 17f9d9c: node A host: 32.0 entries per send doorbell, 30.1 per receive doorbell, 64.0 completion entries asked for and 63.9 written per read, 1986 work-queue entries and 2046 completion entries taken in the window
service 17f9d9c: node A host line per entry: 34.96 byte times host to chip per work-queue entry and 19.43 chip to host per completion entry, 60.1% and 33.4% of the line at 2.148 M entries per second
```

## Host line

Release 1.0 measured 65% to 66% of the host line host to chip and 45% to 48% chip to host against a budget of 58% and 29%.
We counted every frame of the run by kind and by part in the host and compared each with the budget's derivation.
Node A of the compute run, 806 us window at 2167f66 and 924 us at 6c6d47b:

| Part of the line | Release 1.0 budget | 2167f66 | 6c6d47b |
|---|---|---|---|
| host to chip, send doorbells | 58% for all doorbells | 30.9% (29 frames of 32 entries) | 28.8% (31 frames of 32 entries) |
| host to chip, receive doorbells | | 30.6% (44 frames of 20.3 entries) | 27.8% (31 frames of 30.8 entries) |
| host to chip, completion read requests | not counted | 5.1% (61 frames) | 2.2% (30 frames) |
| chip to host, doorbell responses | not counted | 6.2% (74 frames) | 4.5% (62 frames) |
| chip to host, completion read responses | 29% | 39.2% (61 frames, 37.2 entries asked and 28.9 written per read) | 27.0% (29 frames, 61.9 entries asked and 61.9 written) |
| of which entries not yet written | | 8.1% | 0.0% |
| host to chip, at the pins | | 66.0% | 58.2% |
| chip to host, at the pins | | 45.2% | 31.5% |
| host to chip per entry, at 2.148 M entries per second | | 63.3% | 59.9% |
| chip to host per entry, at 2.148 M entries per second | | 44.5% | 33.7% |

```
2167f66 node A host to chip by kind: 66.6% in all, send doorbells 29 frames 30.9%, receive doorbells 44 frames 30.6%, completion reads 61 frames 5.1%, register accesses 0 frames 0.0%
2167f66 node A chip to host by part: preamble and gap 2.7%, Ethernet header and FCS 2.4%, request header 1.6%, padding 2.6%, work-queue entries 0.0%, completion entries 28.0%, entries read before written 8.1%, register data 0.0%
6c6d47b node A host line per entry: 34.89 byte times host to chip per work-queue entry and 19.59 chip to host per completion entry, 59.9% and 33.7% of the line at 2.148 M entries per second
```

The difference had three causes:

- The budget left out the 64-byte frame that answers every doorbell and the one that asks for every read. At full batches they take 4.5% chip to host and 2.3% host to chip. They belong to the host protocol, where every request gets one response, so we corrected the derivation (specification, Budgets, Host line: 59.9% and 33.4% at full batches, budgeted at 61% and 35%).
- The testbench read every completion queue every 30 us to the end of its 1 KB block. Each read asked for 37 entries and found 29 written, so the reads came twice as often as 1 KB reads would, and the entries not yet written took 8.1% of the line chip to host on their own.
- The testbench rang a receive doorbell as soon as a late receive fell due, at 20 entries on average, which cost another 0.8% host to chip and 1.3% chip to host in frame overhead and responses.

The last two were the testbench's own traffic.
Firmware that polls a queue for whole blocks and batches its work-queue entries behaves as the host now does (see Workload).
The host keeps 192 receives per port ahead instead of 128, because a part batch can now wait a read period and a send batch waits for the peer's receives.
The batched host comes within 0.3% of the full-batch figures. The rest is receive doorbells of 30 to 31 entries on average, because each stream's last normal receives are posted inside the window and the late receives after them go out in short doorbells.
The release 1.0 figures also belong to the window, which held 4.8% more work-queue entries than its messages used.

We did not find host-line traffic that comes from the host port's RTL, so no change to the frozen shell was asked for.

The host-line targets were seen to fail once.
The compute testbench of 17f9d9c, run by hand with `+block_interval_us=60 +bell_patience_us=20 +receive_ahead=128` (reads every 60 us, short receive doorbells), missed all four of them and met the other 14:

```
node A host line per entry: 35.90 byte times host to chip per work-queue entry and 29.75 chip to host per completion entry, 61.7% and 51.1% of the line at 2.148 M entries per second
TARGET missed: node A host line chip to host 51.1% at the rate against 35%
```

## Standalone ACKs

The release 1.0 runs sent 15 standalone ACK frames on the eight busy wires, each charged to a refreshing table entry, and 2167f66 sent 4, 1, 0 and 1 on the four wires of the compute run (at most 0.046% of a port's wire words).
With the link layer of d1da527 every release 1.1 run sent none, and the port figures stayed at 1.103 to 1.104 Gb/s.

## SDRAM channels

Before the slot change every bounce slot started on a 4 KB boundary, so the bounce writes and copy reads of every late message went to channel A.
From 25a472a they split evenly, and the two channels carry the same load.
Compute run, node A, in Gb/s over the window:

| Channel | Commit | Data at the pins | Requests waiting or running | Efficiency while busy | Deposits | Bounce writes | Copy writes | Completions | Send reads | Copy reads | Host reads |
|---|---|---|---|---|---|---|---|---|---|---|---|
| A | 2167f66 | 3.096 | 93.1% | 83.2% | 0.988 | 0.218 | 0.114 | 0.264 | 1.105 | 0.216 | 0.194 |
| B | 2167f66 | 2.643 | 84.1% | 78.6% | 1.001 | 0.000 | 0.102 | 0.272 | 1.103 | 0.000 | 0.163 |
| A | 18e557b | 2.824 | 87.4% | 80.7% | 0.971 | 0.106 | 0.129 | 0.266 | 1.106 | 0.113 | 0.137 |
| B | 18e557b | 2.844 | 88.6% | 80.2% | 1.011 | 0.113 | 0.098 | 0.278 | 1.101 | 0.115 | 0.133 |

Channel B's share of cycles with requests waiting or running rose from 84% to 89% and channel A's fell from 93% to 87%. Both stay at 79% or more efficient while busy in every release 1.1 run. Host reads of node memory fell from 0.36 to 0.26 Gb/s, because the batched host no longer reads completion entries before they are written.

## Release 1.0 runs

The release 1.0 runs used 600 messages per stream, a window opened 100 us after the first send, and a host that read each completion queue every 30 us and kept 128 receives ahead, with 14 targets per rate run.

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

### Causes of the misses

#### The host let the send queue run dry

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

#### The window edges

The service image at 5ca4c78 missed deposits (2.199 Gb/s) and copies (0.437 Gb/s) on node B while all four ports carried 1.103 to 1.104 Gb/s.
Node B's copy channel finished 85 copy reads in that window against 86 bounce writes, and the link's limit leaves only 0.4% above the targets (the specification's Budgets section gives 1.104 Gb/s of message data per port).
Two things in the fixed 800 us window moved the figures by more than that:

- A copy trails its message by tens of microseconds, and a received message can wait in the receive buffer behind the matcher, so a window cut at a fixed time holds a few deposits more or fewer than arrivals. One 256-byte message is 0.0026 Gb/s, and the deposit target has 0.008 Gb/s to spare. In a trial at 325007a with copies matched at both edges but not the receive buffer, node A deposited 2.199 Gb/s while both its ports received 1.103 Gb/s. The window now closes on an equal number of messages waiting to be deposited, so the deposits in it equal the arrivals in it.
- The plan puts one late message at a random place in each block of ten, so 431 messages hold 42 to 44 late ones. One copy (bounce write and copy read) is 0.6% of the copy target, which has 0.36% to spare. Port data and copies are now taken over whole blocks, which hold exactly the tenth of unexpected bytes that the requirements allow, and the copies of those messages are each checked against the model after the run.

Both are measurement rules, with the targets unchanged.

#### Standalone ACKs on a busy wire

With the host fixed, the release runs still sent 15 standalone ACK frames (14 bytes each, 0 to 5 per port) on the eight busy wires, at most 0.06% of the wire time of a port, and the meter charged every one of them to a refreshing table entry.
The link layer registers the next frame's table entry a cycle ahead and treats it as not current for one cycle after any frame closes.
If a header slot falls in that cycle while an acknowledgement is due, an ACK frame goes out ahead of the written data frame.
In the 325007a run with the host still at 96 sends ahead, node A port 0 sent 15 standalone ACKs while its wire idled on only 0.08% of words, which is 0.16% of its wire time.
We tried choosing an ACK only while the entry is current (`&& entry_current` on `send_ack` in `link_layer`) in a private copy of the RTL at 325007a, and no standalone ACK was sent on any busy wire, with the port figures unchanged at 1.103 to 1.104 Gb/s.
This was not a cause of any miss. The link layer of d1da527 holds the ACK in that cycle.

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
| service | 18e557b | 2,048 | 0, 535 (10.70 us) | 500, 535 | 600 |
| compute | 18e557b | 4,096 | 0, 536 (10.72 us) | 503, 536 | 600 |

While the list fills, the matcher appends about one receive per 25 cycles, slower than 1 KB doorbells deliver them, so the host keeps at most 1,024 receives in the work-queue pool to avoid `QUEUE_FULL`.

## Release step

`make release-rate` builds both testbenches side by side and then runs the compute worst case on one core while the compute rate run, the service rate run and the service worst case follow one another on the other.
A run never stops the make, and the judgement then reads each log.
A log fails when it is missing, holds a missed target or a FAIL line, ends without `N passed, 0 failed` and `0 targets missed`, exits non-zero or has other than 18 (rate) or 2 (worst case) targets met (14 before the host line was judged).
`make test-rate-judge`, which CI now runs beside the short rate run, passes a good log and fails each of seven spoiled ones.

At 47f2401, from a clean export with an empty build folder, the step passed in 40 minutes of wall time on two cores.
The release 1.1 runs above were made one at a time with `make rate-top` and its rate step, because the place-and-route runs held most cores, so `make release-rate` itself was not run for release 1.1.
A rate run of 800 messages now takes 965 to 1,041 s, a service worst case 892 s and a compute worst case 1,740 s on this loaded machine, so the step needs about 50 minutes on two cores.

| Run | Wall time | Checks | Targets met |
|---|---|---|---|
| compute rate | 711 s | 37 passed, 0 failed | 14 of 14 |
| compute worst case | 1,593 s | 33 passed, 0 failed | 2 of 2 |
| service rate | 704 s | 37 passed, 0 failed | 14 of 14 |
| service worst case | 853 s | 33 passed, 0 failed | 2 of 2 |

The short CI run passed at 2c5d5d7 and again at 17f9d9c (31 checks before planting, the 7 planted failures caught, the same 186 us of simulated time as before, since its streams stay below a block of outstanding operations), and so did the judgement's negative test at 18e557b.
The service image's non-zero exit of `make rate-top` at 5ca4c78 was the target judgement failing on the two window-edge misses, and it does not recur with the measurement above.

## Margins and what was not checked

- With the host fixed, each port carries 1.103 to 1.104 Gb/s, which is the link's limit. Every rate target then has 0.3% to 0.4% in hand and no more, so any extra word per frame or any gap in the send supply shows up as a miss.
- One receive channel per node is busy for 86 to 90 of the 92.8 cycles a message allows (node B port 0 of the compute release run: 89.9 cycles, 16.8 of them held by the matcher before the take). A slower match will cut the rate of that port.
- The send readers of the compute image take 82 to 90 cycles from a read being taken to its last beat, and a reader keeps a second read only on the same SDRAM channel.
- Each channel's data bus is busy on about 71% of cycles, which is its load and not what it can carry, and we judge the target by the efficiency while busy.
- The host line is within its budget by 0.9 to 1.1 points host to chip and 1.3 to 1.6 chip to host. The host's poll interval of 118 us is set for this rate, so a host that polls faster, or rings part-full doorbells, will exceed the budget (see the specification's Host line budget).
- The posting of each stream's last normal receives falls inside the window, and the late receives after it go out in short doorbells, which is most of what the host line measures above the full-batch figure.
- The host's 192 receives per port ahead were chosen by argument. 128 was not tried with the batched host.
- The window closes only when as many messages wait to be deposited as at its opening. With the batched host the receive buffers peak at 230 to 330 words against 163 to 184 in release 1.0, and a window that opens at a peak of that backlog may not close (node B of the compute run on the RTL of f8d7fc6 opened with 37 waiting and never came back to 37). No run at 18e557b hit this.
- The hosts never write `CQ_CONSUMER`, because every queue holds 16,384 entries, more than the run writes.
- The run covers aligned 256-byte messages without truncation, errors, resets, retrains or clock drift, and wildcards only within one source per context.
- The figures come from one seed and one window per image, and the worst case measures one pair of headers per image.
- The attribution of idle words is taken at the instant of each word, so a word after a host gap is charged to the refill step it falls in and not to the gap.
