# Link port testbench

The testbench connects two `link_port` instances back to back, port A (`PORT` 0) and port B (`PORT` 1), with the physical layer, the link layer and the register block of each. It drives the boundary of both ports from engine models and checks every message against what was handed over. The expected behaviour is taken from the specification's sections "Link frame", "Link message streams", "Physical layer", "Link layer" and "Reset behaviour", and from "Link layer cases from the protocol model". The RTL is not used to decide what is correct.

It runs in Verilator 5 with `--timing`. The ECP5 gearing cells come from the behavioural models in `tb/primitives`.

## Boards and cables

Each board has its own 150 MHz edge clock and 50 MHz engine clock, both offset by the same amount, because both come from one reference on a real board. The default offsets are +160 ppm on A and -160 ppm on B, so the boards differ by 320 ppm, and a second run swaps the signs.

A cable (`link_wire.sv`) carries one direction. It samples the four lanes and the forwarded clock in the middle of every bit and puts each bit back on the far end after its own delay:

| Signal | A to B delay (ns) | B to A delay (ns) |
|---|---|---|
| lane 0 | 120.00 | 126.92 |
| lane 1 | 122.15 | 120.00 |
| lane 2 | 125.33 | 128.99 |
| lane 3 | 128.71 | 123.41 |
| forwarded clock | 121.27 | 124.48 |

The 120 ns base delay is longer than nine wire words. The cable decodes each word at the sending end before it leaves the far end, so it can still change it. A flip table indexed by bit slot carries these faults:

- the start word of a chosen frame inverted, so the receiver never sees the frame (the last DATA frame of a message, a NAK, or every ACK for a while)
- one bit of the last body word of a DATA frame flipped, so the CRC fails
- the same flip with both CRC words corrected, which only the stream check can catch (negative run)
- a recorded SYNC_ACK written over eight idle words, standing in for a SYNC_ACK still in flight
- the start word of every frame with epoch 1 inverted while a switch is set, decided from the fourth header word, which the cable reads while the start word is still on the wire
- the forwarded clock held low for a set time

The cable also follows the sender's training. It counts the `TS2` blocks sent in a row and notes when the sender starts frames, `IDLE` or `SKIP` after a training block, so that a scenario can place a trigger between two points of a training.

The cable also checks the transmitter. Every frame must have a legal link header and a good CRC-32, and a `SKIP` must follow within 1,024 words. A frame cut by a retrain is counted apart and is not an error. The word boundary is taken from the training block, which matches at one bit offset only.

## Engine models

The sender of each side hands over messages from a queue, with random gaps after accepted beats and an optional pause after a chosen beat.
A message can be marked aborted, and then `link_tx_abort` goes with its final beat. The message header carries the message number as `tag` and the sending side as `source`, and the payload is a hash of side, number and beat, with zero padding. Done pulses are matched to handed-over messages in send order.

The receiver takes beats with random or held-off `link_rx_ready`, and works out the frame boundaries and credit cost of each frame from the message length. It frees the units of a frame after a random delay, at most 15 per cycle, and can hold them back.

The register master issues one access at a time and holds `register_request` until the one-cycle acknowledge.

## Checks

These run all the time:

- Every header beat has `first`, belongs to a message that was handed over, and comes after the last message delivered from that side. `last` marks exactly the last beat, and every payload beat equals the one sent.
- An error beat has `last`, zero data, and follows a frame boundary, unless it is the final beat of an aborted message. That beat carries all ones in place of its payload, or the unchanged header for an empty message.
- Every aborted message arrives with `link_rx_error` on its final beat and every other message without it.
- The abort bit (link header bit 6) appears only in a last DATA frame.
- The receiving engine never holds more than 128 units.
- A new DATA frame on the wire never costs more than the latest credit limit its peer has put on the wire, and DATA sequence numbers never skip ahead. This check is suspended from an engine reset until the next settle point.
- A done pulse with status 1 only follows a `PEER_EPOCH` event.
- A `PEER_EPOCH` event that comes before the first `LINK_UP` after an engine reset is counted apart, for the scenarios where the port finds its peer fresh.
- During an engine reset `link_tx_ready`, `link_rx_valid`, `link_up` and `link_tx_done_valid` stay low.
- Every event code is `LINK_UP`, `LINK_DOWN` or `PEER_EPOCH`.

At the end of each scenario the testbench waits until every queue is empty and every unit is freed, and then checks each message:

| Outcome | Allowed when |
|---|---|
| delivered once, done status 0 | always |
| not delivered, done status 0 | the receiving engine was reset after the message was handed over |
| done status 1 | the receiving engine was reset before the done pulse, and any delivery came before that reset |
| no done pulse, delivered at most once | the sending engine was reset before the pulse |
| cut by an error beat | the sending engine was reset |

Both ports must then show `phy_up`, `link_up`, the clock present, both link domains out of reset, the receiver locked, no elastic overflow, own and peer epoch 1, and 128 credits available.

During `ack_ahead` a meter on each side watches the headers entering the link layer's transmit queue, which is where the transmitter makes its choice.
It counts an ACK chosen while the next new DATA frame had its last beat written in an earlier cycle and the port's available credit covered that frame in both cycles before the choice.
The meter takes every DATA header as the next new frame, so the scenario also checks that nothing was replayed.
The specification does not hold the repeat ACK of an idle transmitter, so an ACK chosen 480 cycles or more after the last header is counted apart as a possible repeat.
It prints the share of wire time taken by ACK frames (7 wire words each) in each direction.

## Scenarios

| Name | What happens | Main checks |
|---|---|---|
| power-up | reset, an access during and right after the engine reset | busy during reset, links up within 100 us, one `LINK_UP` and one `PEER_EPOCH` each, `PEER_EPOCH` first |
| `traffic` | 30 random messages each way (0 to 4,096 bytes), gaps, stalls, slow frees | frame counters agree with the wire |
| `lengths` | 0, 1, 8, 9, 248, 255, 256, 257, 4,095 and 4,096 bytes both ways | delivery and credit return |
| `small` | 400 messages of 0 to 8 bytes each way | the 64-frame window |
| `blocking` | one side sends one message at a time and waits for its done pulse, the other sends nothing | done within 8 us, carried by standalone ACKs |
| `crc` | a damaged single-frame message, then a damaged second frame of four | NAK recovery in under 12 us, CRC and NAK counters |
| `lost_start` | the start word of the last frame lost, for 200 and 1,000 bytes | no NAK, one replay timeout |
| `lost_nak` | second of three frames damaged and B's NAK lost | sequence error, one NAK only, replay timeout |
| `credit` | B holds its units while A sends 30 messages of 256 bytes, then frees them and its credit returns are lost for 3 us | A stops at 25 messages with 3 credits left, the repeat ACK 10 us after the lost one |
| `stall` | B's engine stops taking beats for 60 us | later frames dropped and replayed |
| `clock_stop`, `clock_stop_long` | B's received clock stopped for 3 us, or A's for 20 us, with traffic both ways | clock reported absent, both links up within 100 us of its return, no `PEER_EPOCH` |
| `link_rx_a`, `link_local_a`, `link_rx_b`, `link_local_b` | a 1 us reset request of one domain in mid-message, a message offered across it | access served in the first cycle after the reset, links up within 100 us, `LINK_DOWN` then `LINK_UP` on both ports |
| `engine_b` | B's engine reset while both sides are half-way through a message | access busy during and served after the reset, `PEER_EPOCH` at A once and none at B, A's message failed with status 1, error beat at A, B's first frame a SYNC with epoch 0 after the quiet time |
| `engine_a` | a forced retrain through `LINK_CONTROL`, then the same with A reset and B's last SYNC_ACK written onto the wire during A's quiet time | as for `engine_b` with the sides swapped |
| `engine_retrain` | as `engine_b`, with a 1 us `link_local` reset of A at the same moment | as for `engine_b` |
| `engine_both` | both engines reset at the same moment in mid-message | one `PEER_EPOCH` on each port ahead of its `LINK_UP`, no send failed, no error beat |
| `engine_both_apart` | as `engine_both`, with B reset 5 us after A | as for `engine_both` |
| `engine_random` | one engine reset of random side and length at a random moment of random traffic | `PEER_EPOCH` at the other port only, once |
| `link_random` | one link domain reset of random side, domain and length (0.1 to 3 us) at a random moment of random traffic | both links down and up again within 100 us, no `PEER_EPOCH` |
| `traffic_end` | the `traffic` scenario again after all the faults | as for `traffic` |
| `ack_ahead` | 30 random messages each way with both writers paced near the wire rate (a gap after 60% of beats) | no ACK chosen while a written frame had credit, no NAK or replay |
| `abort` | 28 messages of 0 to 4,096 bytes, half of them aborted, then aborted messages whose last frame is damaged, lost, or lost whole as a single frame | `link_rx_error` on exactly the aborted messages, seven abort bits each way on the clean pass, NAK and timeout replays keep the bit |
| `epoch_lost` | B reset once, and 0.6 us after its next handshake closes reset again, with every B frame of epoch 1 lost in between; A sends before and after the second reset | nothing delivered to the life that A never heard at epoch 1, A's sends delivered once to the next life with status 0, A's send from before the first reset failed with status 1, one `PEER_EPOCH` at A and none at B |
| `escape` | a payload bit flipped under a good CRC (negative run only) | must fail |
| `retrain_late` | a `LINK_CONTROL` write at one port, then a second trigger at the same port once its peer has seen eight `TS2` blocks from it (ten sent after the peer sends `TS2`), 0 and 0.8 us later and once the peer has started frames, before the port starts frames; the second trigger is a `LINK_CONTROL` write, a 2.56 us `link_rx` reset or a 2.56 us `link_local` reset, at A and at B (18 points) | the trigger lands in the window, both ports up within 100 us of it, messages across it delivered once, `RETRAINS` up by two for the writes, no `PEER_EPOCH` |
| `retrain_sweep` | a `LINK_CONTROL` write at A, then one at A or at B 2 to 46 us later in steps of 4 us (24 points) | both ports up within 100 us of the second write, messages across it delivered once |
| `retrain_search` | a `LINK_CONTROL` write at A, then one at B 0 to 8.8 us after A's receiver starts its word alignment and deskew search, in steps of 0.2 us (45 offsets), then up to 15 more points aimed at the middle of the widest gap left by the points inside | B sends training word 0 after its write, both ports up within 100 us of B's write, messages across it delivered once, no `PEER_EPOCH`. Over the sweep, at least one point lands inside the search and one after its lock, and the largest gap between points inside is reported |

`clock_stop_long`, `link_random` and `traffic_end` run by default only with `+long`, and `retrain_late`, `retrain_sweep` and `retrain_search` only when named.
A point of `retrain_late` or `retrain_sweep` that still finds a port down 400 us after its trigger forces a retrain of the peer, so that the next point starts with both links up. A point that waits for the peer to start frames first retrains again, at most four times, when the port starts first, and each retry starts 0.73 us later than the one before so that the two ports may finish training in the other order.

In `retrain_search` the search is the time that A's receiver spends in the `TRAIN_ALIGN` states and `TRAIN_UNWRAP`, read by state name, so a renamed state leaves every point outside and fails the coverage check. Offsets count from the first entry into the search after A's write. A point lands where the first word of B's run of training word 0 reaches A, which the cable times at B's end and moves on by its 120 ns base delay. Only a point that lands while A is searching counts as inside. The search of each training has its own length, because the block phase between B's transmitter and A's block counter differs, so points late in the sweep often find the search locked. The largest gap between points inside is reported up to the upper quartile of the searches that locked before their point's words changed, and it is not judged, because the sweep does not reach every block phase often enough to close it. A point still down 110 us after B's write is failed, and the host then forces a retrain of A (and of B if that is not enough) before the next point.

The cases from the protocol model are covered as follows: case 1 (lost single-frame message) by `lost_start`, with its bad-CRC variant in `crc`, case 2 (lost credit return) by `credit`, case 3 (stale SYNC_ACK after an engine reset) by `engine_a`, case 4 (receiver engine reset) by `engine_b`, case 5 (both engines reset together) by power-up, `engine_both` and `engine_both_apart`, and case 6 (one engine reset against a surviving peer) by `engine_b`, `engine_a` and `engine_random`. Case 7 (a reset before the peer hears epoch 1) is covered by `epoch_lost`, and by the link layer's own pair testbench.

## Running

| Target | Runs |
|---|---|
| `make test-link` | the negative runs, every scenario at +160/-160 ppm (`test-link-main`), and `traffic`, `clock_stop`, `link_local_a` and `engine_a` at -160/+160 ppm (`test-link-swapped`) |
| `make test-link-negative` | `escape`, the credit check made 4 units stricter, an 80 us time-out, and `engine_both` and then `ack_ahead`, `abort` and `epoch_lost` on a copy of the link layer with four planted faults (no `PEER_EPOCH` for a fresh peer, no ACK hold, DATA before the peer's epoch 1 is heard, no abort bit), each of which must fail |
| `make test-link-before` | `ack_ahead`, `abort` and `epoch_lost` on the link layer of 7a90bd7, before those three changes, each of which must fail |
| `make test-link-retrain` | `retrain_late` at +160/-160 ppm, in a binary of its own |
| `make test-link-retrain-sweep` | `retrain_sweep` at -160/+160 ppm, seed 5 |
| `make test-link-retrain-before` | the first point of `retrain_late` on the receiver of 1722f3c, before peers that have not run were heard, which must fail |
| `make test-link-retrain-search` | `retrain_search` at +160/-160 ppm, seed 7, in a binary of its own |
| `make test-link-retrain-search-before` | the first 20 offsets of `retrain_search` on the receiver and lanes of 6ceb604, which lock on lanes matched in different shift trials and must fail a point inside the search |
| `make test-link-long` | every scenario with `+long` at both signs, 300 traffic messages, 5,000 small messages (the sequence numbers wrap), and one DATA frame in fifty damaged at random |

Plusargs select the rest: `+tests=a,b` (power-up always runs, and an unknown name fails the run), `+late_points` (the first points of `retrain_late` only), `+search_points`, `+search_first_us`, `+search_step_us` and `+search_budget` (the offsets and the total points of `retrain_search`), `+long`, `+ppm_a`, `+ppm_b`, `+seed`, `+messages`, `+small`, `+damage` (per million DATA frames), `+credit_shift` and `+timeout_us`. Logs go to `build/test_link/`.

## Results

We ran every target on the link layer of d1da527. Verilator simulates about 37 us per second of wall time on a loaded machine.

| Run | Checks | Simulated | Wall time |
|---|---|---|---|
| `test-link-main` | 250 passed, 0 failed | 2.8 ms | 78 s |
| `test-link-swapped` | 56 passed, 0 failed | 0.65 ms | 20 s |
| `test-link-negative` | each of the five runs fails as it must (the planted copy with 3 failed checks in `engine_both` and 12 in the three new scenarios) | | 27 s |
| `test-link-before` | each of the three scenarios fails (`ack_ahead` 1, `abort` 6 and `epoch_lost` 4 failed checks) | | 40 s with its build |
| `test-link-long`, +160/-160 ppm | 274 passed, 0 failed | 11 ms | 315 s |
| `test-link-long`, -160/+160 ppm | 274 passed, 0 failed | 12 ms | 313 s |

Each of the two builds takes about 40 s, and `make -j2 test-link` took 143 s from an empty build folder, against 121 s before the three new scenarios. In each long run about 10,600 DATA frames cross each way, so the sequence numbers wrap twice, and the two traffic scenarios damaged 167 and 172 of them. The random reset scenarios also ran with seeds 20 to 70, alternating the clock signs, before the link layer raised `PEER_EPOCH` for a fresh peer, and that sweep was not repeated.
The runs on the link layer before the change are recorded in `runs/link_fixes.md`.

Some figures from `test-link-main`:

- Both links come up 41.2 us after the power-up reset, and 38 to 46 us after a link domain reset or a returning clock.
- A single-frame send completes 4.8 us after its last beat is handed over when the peer sends nothing.
- A damaged frame is recovered by NAK 7.7 us after its message was handed over, and a lost last frame by the replay timeout after 24 to 31 us.
- The lost credit return is repeated 10.0 us after the lost ACK.
- In `ack_ahead` ACK frames took 0.68% of the wire time from B to A and none from A to B, and no ACK went ahead of a written frame.
- In `epoch_lost` the first of A's held sends reached B 2.06 us after B's third handshake closed, against the interface document's estimate of about 7 us.

No check has failed on the RTL. These faults were found in the testbench and fixed:

- The rule for a send that failed with `PEER_RESET` although it had been delivered was inverted. It now allows a delivery only before the peer reset.
- A send handed over after the peer reset, but before the survivor saw the new epoch, was wrongly refused `PEER_RESET`. The rule now asks for a peer reset before the done pulse.
- The peer epoch was read before the 10 us acknowledgement repeat had carried an epoch-1 frame, so the settle point now waits for it.
- `PEER_EPOCH` and the first failed send can come in the same cycle, as the specification allows.
- The blocking scenario timed its wait from the handover of a message that had not been handed over yet.
- The NAK case of `abort` read a damage counter that `crc` had left at 2, so it now clears the counter first.

A first version of the engine reset scenario kept the survivor's half-sent message paused and expected its done pulse (status 1) within 150 us. The pulse came only after the remaining beats were handed over. The specification says that such a message gets a status 1 pulse but not whether the pulse may wait for its last beat, so the scenario now hands over the rest 5 us after `PEER_EPOCH` and then expects the pulse.

The retrain cases ran on the physical layer before and after peers that have not run were heard as asking for training.

| Run | Before | After |
|---|---|---|
| `test-link-retrain` | 167 passed, 12 failed: every `LINK_CONTROL` and `link_rx` point up 238.5 to 244.1 us after its trigger | 179 passed, 0 failed: every point up 41.6 to 45.9 us after its trigger, in 2 min 8 s with the build |
| `test-link-retrain-sweep` | 178 passed, 1 failed: the second write at B 42 us after the first, up after 240.2 us | 179 passed, 0 failed: up 36.8 to 50.5 us after the second write, in 1 min 49 s with the build |

Before the change the six `link_local` points passed (21.4 to 28.9 us), because a `link_local` reset alone leaves the receive domain locked with its count of the peer's `TS2` blocks, so the port finishes training by itself.

`retrain_search` failed 6 of 60 points on the receiver of 6ceb604 and passed every point once the receiver locked only on one trial, with both ports up 36.3 to 52.2 us after the peer's write. The runs are recorded in `runs/link_alignment_search.md`.

## Limits

- The stale SYNC_ACK is a copy written onto the wire, and whether A's link layer dropped it is seen only through what follows (B's `PEER_EPOCH`, A's epoch-0 SYNC after the quiet time, the error beat at B).
- The lanes carry no jitter, and the sampling point of the receiver is not checked against the eye.
- Frames cut by a retrain are not checked for CRC, and the credit check on the wire is suspended from an engine reset to the next settle point.
- The ACK meter reads the transmit queue input inside the link layer, and it holds only for runs without replays.
- `epoch_lost` resets only B, at one moment after its handshake.
- Icarus is not used, and line coverage is not measured.
- `retrain_search` sweeps A's receiver only, and its points inside leave gaps of more than one shift where long searches are rare.
