Design review
=============

The plan was read against the requirements by readers who had no part in it, working concrete cases through it and recomputing its budgets.
Each row is a fault shown with a failing case, with its severity (H high, M medium), the fix now in the specification or the reason for none, and the test or run that covers it.
Rows R1 to R13 come from the first review of the architecture and R14 to R19 from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 5 30 25

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - R1
     - A miss walked the whole posted list: 2,048 live receives in 8 banks with a tenth of arrivals unexpected cost 62 cycles per arrival against 46.5, and 88 with a full list.
     - H
     - Posted receives are kept in hash bins per shape, so a miss reads only colliding entries.
     - Matcher rate run with 4,096 live receives and a tenth unexpected (``rate-matcher``).
   * - R2
     - Arrival and post retired in lockstep: with 256 waiting unexpected messages every missing post read 64 entries per bank, 72 cycles per pair.
     - H
     - Arrivals and posts retire on separate engines, the unexpected list is binned by its four projections, and a miss is checked at commit against the other side's appends.
     - Matcher rate runs with 256 and 2,048 waiting unexpected messages, exact and wildcard receives.
   * - R3
     - Four service banks missed the rate: 255 long-lived receives ahead of the match cost 72 cycles, and an idle peer's receives stranded in one bank cost 208.
     - H
     - With bins the cost does not depend on list position, and receives go to banks in rotation.
     - Service-image matcher rate run with 255 stale receives ahead of every match.
   * - R4
     - A 4 KB unexpected message matched 1 us after its header was copied from a bounce slot still being written, and a freed slot could be reused during a slow copy.
     - H
     - A copy starts only when every bounce write of its slot is acknowledged, the slot is freed after the copy's last read has returned, and a host write is executed only once acknowledged.
     - Top-level test posting the receive during a 4 KB unexpected message, and a doorbell right after a payload write.
   * - R5
     - Consecutive unlinks in one bank used a stale next pointer (a, W1, W2, c: W2 stayed linked and matched twice), and a tail unlink racing an append lost the new receive.
     - H
     - A bank's writes land in issue order before the next walk starts in that bank, and the pipeline model contains exactly these stalls and the commit check.
     - Matcher pipeline model; matcher directed tests of back-to-back matches on adjacent entries and on a tail with a racing append.
   * - R6
     - Acknowledgements rode only in frame headers, so two nodes each waiting on the other's frame never acknowledged.
     - M
     - A standalone ACK frame that needs no credit is sent within 1 us.
     - Link protocol model; top-level test with one-way blocking sends.
   * - R7
     - An arrival waiting on a full unexpected list could wait forever when the matching receive was refused as list-full.
     - H
     - A missing post is compared with the waiting port heads, and a waiting head is walked again when a receive joins or a slot frees.
     - Matcher directed tests with both lists full and the matching receive posted, and with the unexpected list drained first.
   * - R8
     - A link-domain soft reset announced a new epoch, lost credits and left a half-received message open.
     - H
     - The link layer runs on the engine clock, so a link-domain reset is an ordinary retrain with replay. Only a peer engine reset starts a new epoch.
     - Link protocol model; top-level tests resetting each link domain in mid-message, and a peer engine reset.
   * - R9
     - Resetting one side of a Gray-pointer FIFO replayed 21 stale writes.
     - H
     - Each crossing FIFO is reset as a unit by handshake, and lost entries are reported as failed.
     - Crossing FIFO unit-reset test; top-level tests resetting each domain alone in mid-traffic.
   * - R10
     - The memory budget left out completion reads and unaligned bursts, raising the need to 78% of 8.0 Gb/s.
     - M
     - Completion entries are written in pairs, the host reads them in 1 KB reads, and the rate workload uses 32-byte-aligned buffers, which needs 67.4%.
     - Rate run reporting controller efficiency per channel.
   * - R11
     - Caching 16 read responses of 1 KB needed about 9 RAMs against 6.
     - M
     - Only the status of state-changing requests is cached, and a retransmitted read runs again.
     - Host-port test dropping requests and responses, including a retransmitted doorbell.
   * - R12
     - Two message rates were in use, giving the matcher 49.5 or 46.5 cycles.
     - M
     - The engine is budgeted at link capacity (1.078 M per second, 46.4 cycles), which is stricter than 1.074 M per second.
     - Matcher rate runs at the higher rate.
   * - R13
     - The 12 us target excluded queueing: two worst-case headers arriving together give the second result after 21 us.
     - H
     - No change. Under a stream of worst-case headers any design's waiting time grows without bound, so the target is the service time of one match, and the waiting time is reported.
     - Matcher worst-case run, with two simultaneous worst-case headers.
   * - R14
     - Commits were not atomic. A bin holds one receive E, an arrival matches E and is in its stamp minimum, a post P with the same key is appended behind E, and the arrival then unlinks E with its stale next pointer, so P is lost. An arrival and a post that both miss in the same cycle never meet.
     - H
     - Only one side commits at a time, and the commit re-reads the winner's links and the bin's head and tail and checks new appends before writing.
     - Matcher pipeline model; matcher directed tests of an append between a match and its unlink, and of a simultaneous miss.
   * - R15
     - A message whose start word is corrupted, or a lost standalone NAK, left the link idle with nothing to trigger a replay.
     - H
     - The sender replays from the oldest unacknowledged frame when acknowledgements make no progress within the replay timeout, and acknowledgements and credits are repeated while the link is idle.
     - Link protocol model with loss of any frame; link test dropping the last frame of a burst.
   * - R16
     - A doorbell could run after its payload write was refused as busy during a memory-domain reset, and old data was sent with a good CRC.
     - H
     - A refused request leaves the expected sequence number where it is, so every later request is refused until the host resends from the refused one, and ``BUSY`` is never cached.
     - Host-port test with a memory reset between a payload write and its doorbell.
   * - R17
     - A walk could match a receive appended after it began and pass over an older one appended to a bank it had already walked.
     - H
     - A walk ignores entries stamped after it began, and on a miss the commit check takes the oldest match among the new appends.
     - Matcher pipeline model; matcher directed test with two receives posted during a long walk.
   * - R18
     - An asynchronous reset of one side of an empty crossing FIFO cleared its pointer, so the other side saw false entries or false acknowledgements.
     - H
     - A domain reset does not clear FIFO pointers. They are cleared only after the handshake shows that both sides have stopped, and a board reset clears both together.
     - Crossing FIFO unit-reset test with both pointers at 5.
   * - R19
     - A 16-byte message header counted as frame payload made a 256-byte message two frames, and one port carried 0.97 Gb/s of message data.
     - H
     - One frame holds the 8-byte message header and 256 data bytes with 22.27 bytes of overhead, and the rate run must show 2.2 Gb/s of deposits.
     - Budget arithmetic in the specification; top-level rate run.
