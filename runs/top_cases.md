# Two-node cases

The cases are in `tests/cases/top_cases.txt` and run on the short build (`-DSHORT_POWER_UP`, Verilator 5.046, one thread) as `top_tb +script=<case>.script +limit_us=3000`, the command that `make test-top` issues.
The release 1.1 runs were made on exports of 6c6d47b with the testbench files of the working tree at the time, so that work in progress in other units did not reach the build.
6c6d47b holds the engine fixes of 25a472a and b61af1f.
The "before" export is the same tree with `rtl/` taken from f8d7fc6, the commit before those fixes.

## Release 1.3 reset cases

The in-step host reset changes when `reset_host` rises (two `clk_engine` edges after the request copy, where it rose at once) and what the host port refuses while it is high, so the long cases that reset the host domain or every domain were run again on the short build of 6733384, whose RTL is that of release 1.3, four side by side with `+limit_us=6000`.

| Case | Result |
|---|---|
| `host_reset_access` | 30 passed, 0 failed |
| `resets` | 542 passed, 0 failed |
| `reset_edges` | 471 passed, 0 failed |
| `reset_traffic` | 354 passed, 0 failed |

The other long cases were not run on this RTL.
A zero-delay simulation clears every host flop in the same step, so none of these cases can show the partial capture that the mend removes; that is shown by `make check-reset-crossings` (`runs/reset_crossings.md`).

## Release 1.1 results

| Case | What it checks | RTL | Simulated | Wall time | Result |
|---|---|---|---|---|---|
| `reset_traffic` | two 4 KB deposits cut by a memory reset, each receive's status decided from the failed acknowledges | 6c6d47b | 795 us | 12 min | 354 passed, 0 failed |
| `reset_reads` | two send reads open on channel A when node A's memory domain resets | 6c6d47b | 340 us | 5 min | 210 passed, 0 failed |
| `reset_edges` | each domain of node B reset alone, with requests in the first cycles after the reset | 6c6d47b | 1.0 ms | 13 min | 471 passed, 0 failed |
| `event_fifo` | link events of port 1 while the event writer is held | 6c6d47b | 1.0 ms | 14.5 min | 275 passed, 0 failed, but 0 of 12 events raised while held (see below) |
| `engine_fixes` | bounce writes on both channels, stamp preset during the bin sweep and during arrivals | 6c6d47b | 460 us | 6 min | 507 passed, 0 failed |
| `engine_fixes` | the same | before | about 460 us | 11 min with the build | 504 passed, 3 failed: bounce writes 8 on channel A and 0 on channel B (one at 0x7C0_0000, outside every slot), and `STAMP_HIGH` 0 against 1 twice after the preset that met the bin sweep |
| `service_abort` | aborted service sends on a posted receive and through the unexpected list | 6c6d47b | 549 us | 9 min | stopped by hand after the first failed check (below) |
| `service_abort` | the same | before | 549 us | 10 min with the build | stopped by hand after the same first failed check |
| `service_unaligned` | the unaligned 4,096-byte service send of `service_abort` with no reset | 6c6d47b | 273 us | 4 min | 128 passed, 0 failed |
| `ci`, then `test-top-negative` | the CI case with the new end checks | 6c6d47b | | 17 min with `reset_reads` and `event_fifo` | 226 passed, 0 failed, and the planted script fails on its 2 checks |

Every case now also checks at its end that each SDRAM acknowledge and last read beat pairs with a request, and that no crossing FIFO takes or offers a transfer while it is not up.
An answer with no request after an engine reset is counted as stale and allowed, because the engine ignores it.

## Memory resets at a known point

`reset_traffic` first resets the memory domain of node B with the controllers' power-up wait stretched to 256 us by the testbench.
The deposits of the two 4 KB messages that follow are taken into the controllers and wait there, and a second memory reset 40 us later cuts them.

```
365.113 us: node B memory reset with a write of 256 bytes at 00010000 open on channel 0
365.133 us: node B write of 256 bytes at 00010000 failed
488.114 us: node B receive into 00010000 expected MEMORY_ERROR, 9 of its writes failed
500.250 us: node B receive into 00016000 expected MEMORY_ERROR, 8 of its writes failed
```

The earlier placement (a wait of 12 us after the send) cut no write in two runs, at acaaa64 and at 6c6d47b, so the receive completed with `OK` and row 10 could not show.
A receive is now expected to complete with `MEMORY_ERROR` exactly when a write into its buffer came back failed, and `lostwrites` fails the case if the reset cuts no write of a buffer.

In `reset_reads` the reset of node A lands while the send reader has the reads of the first two 1 KB messages open on channel A, and both come back failed.
Those two sends complete with `MEMORY_ERROR` and are not sent, and the six after them are read once the controllers have initialized and are sent whole.
The first run expected the second and third messages to be cut, and the open reads that the testbench printed showed the first two.

## First cycles after a reset

`reset_edges` resets each domain of node B alone and counts, for each crossing FIFO of the domain, the writes taken in the first cycle that `write_ready` is high after a unit reset.

| Domain | Traffic at the reset | First-cycle writes | Outcome |
|---|---|---|---|
| `ethernet_tx` | a `SCRATCH` read right behind the `SOFT_RESET` write | 1 | the response waited at the FIFO and was taken in its first ready cycle; the reset write's own response was lost, and its retransmission was answered from the status cache without a second reset |
| `ethernet_rx` | a 1 KB memory write right behind the `SOFT_RESET` write | 0 | the frame was lost in the reset, and the retransmission ran once |
| `host` | a `SCRATCH` read right behind the `SOFT_RESET` write | 0 | both requests were answered `UNSYNCED` |
| `link_rx[0]`, `link_local[0]`, `link_rx[1]`, `link_local[1]` | a 2 KB message on the port | 0 | retrain and replay, each message delivered once |
| `engine` | a 2 KB message arriving | 0 | the send completes `PEER_RESET`, and traffic after the reset passes both ways |
| `memory` (`reset_traffic`, `reset_reads`) | deposits, send reads | at least 1 at the boundary (`reset_traffic`), 0 in the FIFOs (`reset_reads`) | as above |

Only the Ethernet transmit and memory domains had a transfer waiting as their FIFOs came up.
In the others nothing was offered in that cycle, and the cases check only that the ports held off and that the traffic after the reset completed.

## Link-event FIFO

`event_fifo` does not reach its point.
The memory reset with the stretched power-up wait did not hold the event writer: port 1 raised 12 link events and none of them while channel A's write port held a request back, so all 12 reached the event queue.
The write buffer of 64 bursts per channel and the 32 acknowledges that each write arbiter may wait for take the event writes that a single reset holds, and the four 4 KB deposits did not keep channel A full while port 1 retrained.
After that run the case was made to fail when fewer than nine events are raised while the writes are held, and it has not been run since.
Note that the completion unit also queues up to eight event requests of all sources behind the writer, so the interface document's "a ninth event of one port is lost" can only hold once that queue is full as well.

## Aborted service sends

The release 1.1 `service_abort` failed because its expectation was wrong, not the engine.
The memory reset of node A cut the first 1 KB read of the unaligned 4,096-byte send, before the message could start on the link.
The interface document's races table gives that send no frame on the link and a `MEMORY_ERROR` completion, and the receive stays posted.
The case expected the abort path instead, so it polled node B for a matched receive that can never come.

We ran a copy of the case with the send marked as a lost read, a drain of node A's send queue, the frame and message counters of both nodes, and a check that no later read of the job was open at the reset.
It ran on 25318eb with `build/.../short/top_tb +script=service_abort.script +limit_us=6000` on the short service build (5 min 2 s).

```
142.460 us: node A memory reset with a read of 1024 bytes at 00020000 open on channel 0
142.480 us: node A read of 1024 bytes at 00020000 failed
145.020 us: node A domains 004 out of reset
185.006 us: step 4
203 passed, 0 failed
```

- Node A's send completed with `MEMORY_ERROR`, seen by the drain before 185.0 us.
- No message or frame left node A's port 0 (link monitor count 0, `MESSAGES_SENT` and `FRAMES_SENT` 0).
- Node B's receive stayed posted (`POSTED_COUNT` 1) and wrote no completion.

The send reader gives the streamer its outcome early only when the buffer runs out of room, which for this job is after the fourth read is issued. The first read had already failed then, so the record carries `failed` and the streamer skips the job's words without sending. The completion waits for the job's last read, which follows the SDRAM's power-up wait after the reset, and that accounts for the 40 us.
The committed `service_abort` is that copy.

`service_abort_late` keeps the abort path, with the reset delayed so that it cuts the fourth or fifth read.
With a 5 us delay it still cut the third read (`147.460 us: node A memory reset with a read of 1024 bytes at 00020800 open`), so the message again was not sent and the case failed on its own window check and on node B's poll.
The reads of the job start about 2.5 us apart, and the committed case waits 8 us.

| Case | Read cut | Result |
|---|---|---|
| `service_abort`, release 1.1 | first | failed, node B poll at 548.8 us |
| `service_abort`, corrected | first | 203 passed, 0 failed |
| `service_abort_late`, 5 us delay | third | failed, no read open at 0020c00 to 002101f |
| `service_abort_late`, 8 us delay | fourth, in both halves | 194 passed, 0 failed |

The 8 us run (`service_abort_late` as committed, 296.7 us simulated, about 7 min) cut the fourth read in both halves (`150.460 us: ... at 00020c00 open on channel 1` and `290.580 us: ... at 00024c00 open on channel 1`).
Node B completed both receives `REMOTE_ERROR`, once posted and once through the unexpected list, and node A both sends `MEMORY_ERROR`.
Neither case was run with the full SDRAM power-up, and row 16 of the planted faults was not run on them.

## Planted faults

Rows 8 and 10 ran with `TOP_JOBS=4 python3 scripts/mutation.py run --state long --only 10 8 --timeout 5400` on the export of 6c6d47b (37 min 34 s for both), and rows 14 and 15 with `--only 15 14 --timeout 1500`.

| Row | Line | Case | State | Result |
|---|---|---|---|---|
| 6 | `if (table_read.complete) begin` negated (copy channel) | `copy` | top-ci | caught in the release 1.0 record, not run again |
| 7 | SECDED `!odd && syndrome != 7'd0` to `==` | `ecc` | long | caught in the release 1.0 record, not run again |
| 8 | `result_kind == RESULT_POST_TOOK_HEAD` to `!=` (engine top) | `took_head`, case limit 4,200 s | long | caught, 5 failed at 1,943 us (receive producer 0 against 1, its completion and deposit missing, `MESSAGES_RECEIVED` 0x400 against 0x401, `COMPLETIONS_WRITTEN`), 26 min with the build |
| 9 | `completions_dropped` increment `1'b1` to `1'b0` | `counters` | long | caught in the release 1.0 record, not run again |
| 10 | `write_acknowledge_tag[channel] == 2'(s)` to `!=` (DMA writer) | `reset_traffic` | long | caught, 2 failed (both cut receives `OK` against `MEMORY_ERROR`), 11 min with the build |
| 11 | `POSTED_BANKS` test `VARIANT == 1` to `!=` | `service` | long | caught in the release 1.0 record, not run again |
| 12 | `if (event_epoch) begin` negated (link layer) | `engines_together` | long | caught in the release 1.0 record, not run again |
| 13 | `MEMORY_RESET` edge condition negated (engine top) | `reset_traffic` | long | caught in the release 1.0 record on the old `reset_traffic`, not run on the new one |
| 14 | `if (read_failed)` negated (send reader) | `reset_reads` | long | caught, 16 failed (a cut send sent and completed `OK`, seven link sends against six, payloads unlike the model), 12 min with the build |
| 15 | `take_allowed` `&&` to `\|\|` (tag matcher) | `engine_fixes` | survivor | survived, 507 passed, 0 failed, 8 min with the build: after the bin sweep the matcher keeps starting operations while the preset is offered, yet takes the preset at its next idle cycle, which no check of the case sees |
| 16 | `job.failed \|\| aborted` to `&&` (send channel) | `service_abort` | long | not run, because the case fails on the clean RTL |
| 17 | `host_response_sender` cut-frame condition negated | `reset_edges` | long | not run for lack of time |

The clean `took_head` case was not run again in this release, and row 8's check gives it 4,200 s against the 1,719 s of its last clean run.

## Not checked in release 1.1

- The cancel of a pending `COMPLETION_OVERFLOW` by a clearing write has no top-level case. The completion writer takes the overflow event from the event FIFO within a few cycles of the drop, because it serves events before completions, and a host register write takes microseconds to arrive, so no host write can meet the pending event. Holding the writer back on a memory write also stops it from handling the drop. The engine testbench's `overflow_cancel` drives the completion unit directly.
- The stamp preset during a stream of arrivals was taken on the RTL before the fix too, so only the preset that meets the bin sweep tells the two apart.
- The `service` case and the four-state run were not run with the new testbench. The four-state testbench was compiled with Icarus only.
- `event_fifo` never held the event writer, and the link-event FIFO was not filled.
- Bounce copies are not checked by channel, only bounce writes.
- Node memory written before a memory reset is read again after it in `reset_reads` (the six sends after the cut ones). The specification does not guarantee those contents, and the SDRAM model keeps them.

## Release 1.0 runs

We added seven cases to `tests/cases/top_cases.txt` and ran each once on the short build (`-DSHORT_POWER_UP`, Verilator 5.046, one thread).
The compute cases ran on two builds: the working tree of 0d1b90f, which held the link-layer change shortly before it was committed as 944556b, and a clean export of 480e780 with later script fixes.
The service case ran on the first build with `-DNIC_VARIANT_SERVICE`.
Each case was run by hand as `build/.../top_tb +script=<case>.script +limit_us=6000`, the same command that `make test-top` and `make test-top-long` issue.

### Results

| Case | Build | Simulated | Wall time | Result |
|---|---|---|---|---|
| `ecc` | working tree of 0d1b90f | 308 us | 345 s | 309 passed, 0 failed |
| `copy` | working tree of 0d1b90f | 413 us | 502 s | 243 passed, 0 failed |
| `service` | working tree of 0d1b90f, service | 501 us | 583 s | 371 passed, 0 failed, 8 DMA channels of node B busy in one cycle |
| `reset_traffic` | working tree of 0d1b90f | 605 us | 708 s | 313 passed, 0 failed |
| `engines_together` | 480e780, script of 38129e0 | 377 us | 458 s | 250 passed, 0 failed |
| `counters` | 480e780, script of 38129e0 | about 1.1 ms | 1,195 s | 878 passed, 0 failed |
| `took_head` | 480e780, case of f6384f3 | about 1.6 ms | 1,719 s | 6,597 passed, 0 failed |
| `ci` and `test-top-negative` | clean export of b1c5cf1, `make test-top && make test-top-negative` | | 12 min 34 s with the build | 224 passed, 0 failed, and the planted script fails on its 2 checks |
| `service` | clean export of b1c5cf1, `make test-top VARIANT=service` | 513 us | 13 min 19 s with the build | 371 passed, 0 failed, 8 DMA channels busy at 314 us |
| four-state run | clean export of b1c5cf1, `make test-top-fourstate` | 250 us window | 2 min 6 s | 73 passed, 0 failed, and the planted unknown on `led[3]` caught |

The full build of either variant took 4.5 min on an idle machine and up to 10 min while the machine was loaded.

### Planted faults

`scripts/mutation.py run --state top-ci` and `--state long --only N` ran the rows below on copies of the working tree, which then also held uncommitted edits to other units.

| Row | Line | Case | Result |
|---|---|---|---|
| 6 | `if (table_read.complete) begin` negated (copy channel) | `copy` | caught, 4 failed (deposit data and completions of both copies) |
| 7 | `!odd && syndrome != 7'd0` to `==` (SECDED decode) | `ecc` | caught at 490 us (the corrected receive was never posted); the run was stopped by hand after that to free the machine |
| 8 | `result_kind == RESULT_POST_TOOK_HEAD` to `!=` (engine top) | `took_head` | counted as caught, but only by the 1,800 s time-out of `make test-top` after the post that takes the waiting head (1,507 us), with no failed check printed before it |
| 9 | `completions_dropped` increment of `1'b1` to `1'b0` | `counters` | caught at 557 us (`COMPLETIONS_DROPPED` reads 0, expected 3); stopped by hand after that |
| 10 | `write_acknowledge_tag[channel] == 2'(s)` to `!=` (failed acknowledge in the DMA writer) | `reset_traffic` | survived, 313 passed, 0 failed |
| 11 | `POSTED_BANKS` test `VARIANT == 1` to `!=` | `service` | caught, 2 failed (`VARIANT` and `SIZES` registers) |
| 12 | `if (event_epoch) begin` negated (link layer) | `engines_together` | caught, 4 failed (31 or 32 `PEER_EPOCH` events per port, expected 1) |
| 13 | `MEMORY_RESET` edge condition negated (engine top) | `reset_traffic` | caught at 219 us (no memory transfer in the first ready cycle after the memory reset); stopped by hand after that |

Row 8 is not a real catch.
The clean `took_head` run takes 1,719 s, just under the 1,800 s limit that `make test-top` gives a case, so the row needs a check with a longer limit and a rerun.

Row 10 survived because `reset_traffic` accepts `OK` or `MEMORY_ERROR` for the receive cut by the memory reset, and a failed acknowledge only matters in a memory reset.
It stays in the table as a survivor with that reason, and row 13, on the `MEMORY_RESET` event of the same case, was drawn after it.

### What failed first

The first `service` run failed 5 checks.

```
FAIL at 285.950 us: node B: at most 7 DMA channels busy at once, expected 8
FAIL at 377.386 us: node B: completion at 0100800 is 8000000500070100 000300d408420102, model 8000000500070100 000300d208400102
```

The receive of the unexpected message was posted before its header had reached the matcher, so the message matched it on arrival and the copy channel never ran.
Both orders are allowed, and the model had taken the other one.
The case now polls `MATCHER_LISTS` for the unexpected message before it posts the receive, and that receive completes on a queue of its own, because completions from the copy channel and from a deposit have no order between them.

The first `engines_together` run on 480e780 failed because node B raised no `PEER_EPOCH` while node A raised one per port.
The script set up node A entirely before node B, so node B's event queue was enabled about 55 us after the reset, later than the link layers' handshake at about 40 us, and the events were dropped as for a disabled queue.
Both event queues are now set up first.
With that change the case passes on 944556b, so the rule that both engines raise `PEER_EPOCH` once per port holds at the top level.

The first `took_head` run sent the 1,024 messages of port 0 before those of port 1 and waited 400 us for the list to fill.
It found 1,825 of 2,048 slots taken after 1.3 ms, which is about one zero-length message every 1.2 us per port, so the case now alternates the ports and waits up to 1.5 ms.

The first `counters` run expected the producer of a resized completion queue to count the entries written before the resize.
The script now counts a queue's entries from its last setup.
The same run read the `MEMORY_RESET` event as zeros 22 us after the memory reset, before the event write held through the reset had landed, so the script now waits 30 us before its first look at node memory after a memory reset.

### Not checked

- The status of the receive cut by the memory reset in `reset_traffic` is not compared, because the reset loses a write only when one is inside the controllers at that moment. The receive completes with `OK` or `MEMORY_ERROR`, and the case checks only that it completes.
- The 8-entry link event FIFO limit is not reached at the top level, because a memory reset stalls the event writer for about 25 us and a port raises far fewer than nine events in that time.
- `WRITE_ERRORS` is read only as zero, in a run where no completion write fails.
