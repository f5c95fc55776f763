Design review
=============

The plan was read against the requirements by readers who had no part in it, working concrete cases through it and recomputing its budgets.
Each row is a fault shown with a failing case, with its severity (H high, M medium), the fix now in the specification or the reason for none, and the test or run that covers it.
Rows R1 to R13 come from the first review of the architecture, R14 to R19 from a second reading of the plan, R37 to R43 from a reading of the changed matcher plan, R70 to R80 from the review and the model of the remote fetch-and-add plan, which is specified and not yet built, and the other rows from runs and readings of the design.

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
     - ``make rate-matcher``, compute image with 4,096 live receives and a tenth unexpected (met, 37.4 cycles per arrival).
   * - R2
     - Arrival and post retired in lockstep: with 256 waiting unexpected messages every missing post read 64 entries per bank, 72 cycles per pair.
     - H
     - Arrivals and posts retire on separate engines, the unexpected list is binned by its four projections, and a miss is checked at commit against the other side's appends.
     - ``make rate-matcher`` with 256 waiting messages and with the list held just below full (both met, see R36).
   * - R3
     - Four service banks missed the rate: 255 long-lived receives ahead of the match cost 72 cycles, and an idle peer's receives stranded in one bank cost 208.
     - H
     - With bins the cost does not depend on list position, and receives go to banks in rotation.
     - ``make rate-matcher``, service image with 255 stale receives (met, 35.1 cycles per arrival).
   * - R4
     - A 4 KB unexpected message matched 1 us after its header was copied from a bounce slot still being written, and a freed slot could be reused during a slow copy.
     - H
     - A copy starts only when every bounce write of its slot is acknowledged, the slot is freed after the copy's last read has returned, and a host write is executed only once acknowledged.
     - Engine copy-channel gating in ``make test-top`` short cases; host-port testbench (``make test-host``) for a doorbell after its payload write. The top-level ``copy`` case posts the receive while a 4 KB unexpected message is still arriving.
   * - R5
     - Consecutive unlinks in one bank used a stale next pointer (a, W1, W2, c: W2 stayed linked and matched twice), and a tail unlink racing an append lost the new receive.
     - H
     - A bank's writes land in issue order before the next walk starts in that bank, and the pipeline model contains exactly these stalls and the commit check.
     - ``make model-matcher``; ``make test-matcher`` cases ``adjacent_unlinks``, ``adjacent_unlinks_in_one_bin``, ``tail_unlink_racing_append``.
   * - R6
     - Acknowledgements rode only in frame headers, so two nodes each waiting on the other's frame never acknowledged.
     - M
     - A standalone ACK frame that needs no credit is sent within 1 us.
     - ``make model-link``; ``make test-link`` one-way blocking sends (completed through standalone ACKs in 4.7 us).
   * - R7
     - An arrival waiting on a full unexpected list could wait forever when the matching receive was refused as list-full.
     - H
     - A missing post is compared with the waiting port heads, and a waiting head is walked again when a receive joins or a slot frees.
     - ``make test-matcher`` cases ``both_full_matching_post``, ``both_full_unexpected_drained_first``, ``waiting_head_other_port_runs``, ``model_6`` to ``model_9``.
   * - R8
     - A link-domain soft reset announced a new epoch, lost credits and left a half-received message open.
     - H
     - The link layer runs on the engine clock, so a link-domain reset is an ordinary retrain with replay. Only a peer engine reset starts a new epoch.
     - ``make model-link``; ``make test-link`` resets of each link domain in mid-message and an engine reset of one side; the top-level ``resets`` and ``reset_traffic`` cases.
   * - R9
     - Resetting one side of a Gray-pointer FIFO replayed 21 stale writes.
     - H
     - Each crossing FIFO is reset as a unit by handshake, and lost entries are reported as failed.
     - ``make test-infra`` (unit reset at four clock ratios); domain resets in mid-traffic in ``make test-sdram``, ``make test-host`` and ``make test-link``; the top-level ``resets`` and ``reset_traffic`` cases.
   * - R10
     - The memory budget left out completion reads and unaligned bursts, raising the need to 78% of 8.0 Gb/s.
     - M
     - Completion entries are written in pairs, the host reads them in 1 KB reads, and the rate workload uses 32-byte-aligned buffers, which needs 67.4%.
     - ``make test-sdram`` rate mix, 94.1 to 95.0% efficiency against 67.4%; the chip rate run, 78 to 85% while busy (``runs/chip_rate.md``).
   * - R11
     - Caching 16 read responses of 1 KB needed about 9 RAMs against 6.
     - M
     - Only the status of state-changing requests is cached, and a retransmitted read runs again.
     - ``make test-host`` window, status cache and retransmission cases.
   * - R12
     - Two message rates were in use, giving the matcher 49.5 or 46.5 cycles.
     - M
     - The engine is budgeted at link capacity (1.078 M per second, 46.4 cycles), which is stricter than 1.074 M per second.
     - ``make rate-matcher`` offers one arrival and one post per 46.5 cycles.
   * - R13
     - The 12 us target excluded queueing: two worst-case headers arriving together give the second result after 21 us.
     - H
     - No change. Under a stream of worst-case headers any design's waiting time grows without bound, so the target is the service time of one match, and the waiting time is reported.
     - ``make rate-matcher`` worst case, 546 cycles (compute) and 545 (service); the second of two simultaneous headers 1,093 cycles from its offer.
   * - R14
     - Commits were not atomic. A bin holds one receive E, an arrival matches E and is in its stamp minimum, a post P with the same key is appended behind E, and the arrival then unlinks E with its stale next pointer, so P is lost. An arrival and a post that both miss in the same cycle never meet.
     - H
     - Only one side commits at a time, and the commit re-reads the winner's links and the bin's head and tail and checks new appends before writing.
     - ``make model-matcher``; ``make test-matcher`` cases ``append_between_match_and_unlink``, ``simultaneous_miss``, ``model_1``, ``model_10``.
   * - R15
     - A message whose start word is corrupted, or a lost standalone NAK, left the link idle with nothing to trigger a replay.
     - H
     - The sender replays from the oldest unacknowledged frame when acknowledgements make no progress within the replay timeout, and acknowledgements and credits are repeated while the link is idle.
     - ``make model-link``; ``make test-link`` lost start word of the last frame (recovered by the replay timeout in 24 to 31 us) and lost NAK.
   * - R16
     - A doorbell could run after its payload write was refused as busy during a memory-domain reset, and old data was sent with a good CRC.
     - H
     - A refused request leaves the expected sequence number where it is, so every later request is refused until the host resends from the refused one, and ``BUSY`` is never cached.
     - ``make test-host`` memory reset between a payload write and its doorbell (BUSY, then OUT_OF_ORDER until the resend).
   * - R17
     - A walk could match a receive appended after it began and pass over an older one appended to a bank it had already walked.
     - H
     - A walk ignores entries stamped after it began, and on a miss the commit check takes the oldest match among the new appends.
     - ``make model-matcher``; ``make test-matcher`` cases ``receives_posted_during_walk``, ``receives_posted_during_a_long_walk``, ``model_2``.
   * - R18
     - An asynchronous reset of one side of an empty crossing FIFO cleared its pointer, so the other side saw false entries or false acknowledgements.
     - H
     - A domain reset does not clear FIFO pointers. They are cleared only after the handshake shows that both sides have stopped, and a board reset clears both together.
     - ``make test-infra`` stale-pointer case with both pointers at 5, and its planted fault.
   * - R19
     - A 16-byte message header counted as frame payload made a 256-byte message two frames, and one port carried 0.97 Gb/s of message data.
     - H
     - One frame holds the 8-byte message header and 256 data bytes with 22.27 bytes of overhead, and the rate run must show 2.2 Gb/s of deposits.
     - Budget arithmetic in the specification; ``make test-link`` frames back to back at 0.998 of the wire; the chip rate run (``runs/chip_rate.md``), 2.207 and 2.212 Gb/s of deposits at cf467c7 and 2.194 to 2.207 at 5ca4c78.
   * - R20
     - With the unexpected list full (2,048 messages waiting), a freed slot went to whichever waiting head was walked next, so one port could win every slot and the other starved for up to 142,683 cycles.
     - H
     - A freed slot goes to the head that began waiting first. Each fresh unexpected message still holds its port until a slot frees (about 850 cycles at the rate workload), so the rate is still missed with a full list.
     - ``make rate-matcher`` full-list limit case: back-pressure, result order and absence of loss checked; the rate is missed there by rule, and the bar is the near-full run of R36.
   * - R21
     - An engine soft reset left the 64 completion-queue settings in place, while the specification says the reset clears them, so the host could not tell a live queue from a stale one.
     - M
     - The completion unit clears the 64 queue states in 64 cycles after an engine reset and takes nothing meanwhile.
     - ``make test-top`` resets case (soft engine reset while idle); the engine's own harness, kept outside the repository.
   * - R22
     - A ``QUEUE_ERROR`` completion went straight to the completion unit and could overtake earlier sends of the same queue pair still waiting for their acknowledgement.
     - M
     - A bad send entry travels through its port's send channel marked as a queue error and completes in order behind the earlier sends.
     - The engine's own harness only, kept outside the repository.
   * - R23
     - The routed service image at d111257 reached 88.4 MHz on ``clk_memory``: channel A's core spread along the top edge, its reset took 5.47 ns to reach the crossing FIFO, and one flop drove the output enable of all 32 DQ pins (5.65 ns against a 5.03 ns bound).
     - H
     - Each pin group has an edge register stage with its own reset flop, each DQ byte lane its own output-enable flops in a kept module, the buffers use the block RAM's output register, and the core has a reset flop of its own.
     - ``make ooc-sdram`` (179.0 MHz on seed 1 of four, the others limited by the crossing FIFO); the routed chip still misses 125 MHz (see README.md).
   * - R24
     - A request that crossed its 1 KB block wrapped inside the row and wrote the next block unchecked.
     - M
     - The controller refuses such a request with a failed answer in request order, and nothing of it reaches the memory side.
     - ``make test-sdram`` crossing phase and ``make test-sdram-planted``.
   * - R25
     - The longest delay of a refresh behind queued bursts was neither derived nor checked against the device limit.
     - M
     - The specification derives a wait of at most 543 cycles against a 560-cycle limit and at least 8,332 refreshes per 64 ms against the assumed 8,192.
     - ``make test-sdram`` asserts the bound on every refresh (longest 464 cycles over four seeds) and its planted fault.
   * - R26
     - The acknowledge FIFO of a controller assumed it never fills and had no back-pressure.
     - M
     - Its occupancy is bounded by rate to 3 of 16 entries, with the arithmetic in the specification.
     - Testbench assertion in ``make test-sdram`` (limit 4) and its planted fault.
   * - R27
     - A register block that never acknowledges (for example the completion block behind an SDRAM initialization) stalled the interconnect and the host port, and a late acknowledge could answer a later access.
     - H
     - The interconnect answers an access left unacknowledged for 32,768 cycles with error and busy (``TIMEOUT`` at the host), holds the access open for a second bound while refusing others with ``BUSY``, drops a late acknowledge and then cuts the block off.
     - ``make test-interconnect`` with late, silent and deaf units and its planted fault.
   * - R28
     - A memory or doorbell request whose engine response never came left the host waiting forever.
     - H
     - The host port answers ``TIMEOUT`` 32,768 cycles after the first beat was offered, finishes the request with clear byte enables and drops the late response.
     - ``make test-host`` time-out phase and ``make test-host-timeout-negative``.
   * - R29
     - Two engines reset together, or both ports at power-up, raised no ``PEER_EPOCH``, so firmware never learned that its peer had restarted.
     - M
     - A fresh link layer whose first good frame from the peer carries epoch 0 raises ``PEER_EPOCH`` once and flushes nothing.
     - Link-layer pair testbench, ``make test-link`` power-up, ``engine_both`` and ``engine_both_apart``, and the link model's report run.
   * - R30
     - A peer reset within the 10 us ACK repeat after its handshake went unseen by the surviving side.
     - M
     - An ACK with epoch 1 follows the handshake within the ACK delay, and the window that remains is stated in the interface document.
     - Link-layer pair testbench phase for a second reset, link model case 7. Re-delivery in the remaining window is not covered.
   * - R31
     - ``clk_engine`` closed at 49.9 MHz in the routed service image, in link port 1's choice of the next DATA frame (frame table, cost, credit compare, queue push).
     - H
     - The table entry, the credit check and the sequence compares are registered a cycle ahead, and the receive room check a cycle early.
     - ``make ooc-link-layer``, 80.6 to 91.3 MHz on four seeds; 61.8 and 61.4 MHz for ``clk_engine`` in the routed images at 4238727.
   * - R32
     - The clock divider of a gearing direction can start on either edge of its edge clock, so the word boundary of IDDRX2F moves by two bits between configurations.
     - M
     - The training bit shift absorbs it, and the specification gives the edge-to-divided margin from an assumed design point. The device's stop, reset and restart sequence is not used.
     - ``make sanity-link-phy``: 18 trainings over both divider phases and lane skews of -12 to 12 bits, and a divider slipped after training that must fail.
   * - R33
     - Five synchronizers took logic into their first stage: the AND of the three PLL lock outputs and the decoded ``link_running`` of each port.
     - M
     - The three lock bits are synchronized apart and ANDed after, and ``link_running`` is registered before its synchronizer.
     - ``make check-crossing-cells``, 470 of 470 crossings in both images, and its planted bare crossing.
   * - R34
     - The compute image did not route after its first record: router2 diverged from 218 to 651 overused wires on three seeds, all of it in the matcher's banks in the lower band of block-RAM rows.
     - H
     - The shell's and the matcher's block RAMs are placed from a plan before placement, with each bank on every second site and the banks over three rows, and the banks lost their stamp and write-data copies.
     - ``runs/pnr_ram_plan.md``: compute seeds 1 and 2 and service seed 1 routed at 4238727; ``make test-ram-plan-negative``.
   * - R35
     - The matcher out of context missed 67 MHz on compute seeds (66.27, 65.05, 63.58 and 64.16 MHz), and two compute routes of the matcher alone did not converge.
     - H
     - The posted candidates are registered at the tree input, the age test is made once after the tree, an append's data comes from the sequencer's registers, the unexpected entry RAM is split into a link block and a body read a cycle later, and each posted bank keeps its own counters.
     - ``make ooc-matcher`` at e31c2af: 69.84 to 85.89 MHz (compute) and 76.39 to 91.02 MHz (service) on seeds 1 to 4.
   * - R36
     - The near-full rate workload crept to a full list because waiting messages reused a context every 32,768 serial numbers, so a wildcard post took the wrong message.
     - M
     - Each waiting message has its own context, the bar is a list held at 1,984 to 2,047 allocated slots, and the full list is kept as a checked limit case.
     - ``make rate-matcher`` (near-full and full-list runs) and its planted rate faults.
   * - R37
     - A post walked a 509-entry ring of colliding keys in unexpected bank 1 while three freed slots let waiting heads append into that bank, and each append held the walker about 24 cycles: 604 cycles against 600.
     - H
     - An arrival that found no receive holds its commit request while a post walks, which leaves at most one stall and bounds a post against a full bank at 587 cycles.
     - ``worst_post`` cases of ``make rate-matcher`` at e31c2af: 561 cycles measured, 573 with one stall on a 500-entry ring; 587 is derived, not measured.
   * - R38
     - A POST_APPENDED commit followed at once by an arrival commit, or by a stamp preset, could in the plan give two entries the same stamp, so the arrival would skip the new receive.
     - H
     - None needed in the design: the entry is written by the commit's second-last cycle and a registered busy flag holds every take and preset one more cycle. The rule is now in the specification.
     - ``append_then_arrival_commit``, ``appends_keep_stamps_apart`` and ``preset_held_through_an_append`` in ``make test-matcher``.
   * - R39
     - The plan did not say how a bank with no agreeing entry enters the oldest-candidate tree, so a walk that finds nothing could in principle hit entry 0 of bank 0.
     - M
     - None needed in the design: the valid flag travels through the tree and the age test needs it. The rule is now written.
     - ``nothing_found_in_any_bank`` in ``make test-matcher``.
   * - R40
     - With the stamp counter exhausted, a freed slot could in the plan start a re-walk that appends at 0xFFFF_FFFF_FFFF and wraps the counter.
     - M
     - None needed in the design: a re-walk passes the same gate as a new arrival and is refused once the stamp is exhausted. The rule is now written.
     - ``exhausted_head_not_rewalked`` in ``make test-matcher``.
   * - R41
     - ARRIVAL_HIT freeing a posted entry, followed at once by POST_APPENDED with the list full, could in the plan give POST_LIST_FULL or hand the freed entry out twice.
     - M
     - None needed in the design: the next decision comes at least three cycles after the freeing commit and the free head is read after its push lands. The rule is now written.
     - ``hit_then_append_list_full`` and ``hit_then_append_one_free_per_bank`` in ``make test-matcher``.
   * - R42
     - A slot freed in the cycle before an arrival's room check, with the head rising a cycle later, could in the plan leave a head waiting with a free slot and no re-walk.
     - M
     - None needed in the design: a free in the decision cycle marks the new head for a re-walk. The rule is now written.
     - ``slot_freed_around_the_room_check`` in ``make test-matcher``.
   * - R43
     - The plan gave neither the alone-or-head rule of a message removal nor the write schedule of POST_HIT's 21 cycles, nor how the split read takes the head from the bin word.
     - M
     - Both schedules and the head handover are in the specification. The head goes from the bin RAM output straight to the link address, which is safe because the walker reads its bin again after every claim.
     - ``removal_*`` cases and ``post_walk_with_commit_in_its_bank`` (31 offsets) in ``make test-matcher``.
   * - R44
     - A send reader kept one read outstanding, and with the controller 74% busy a 256-byte message needed about 97 of the 92.8 cycles the link allows.
     - M
     - A reader keeps up to two reads outstanding on one channel. The receive channel still takes one message at a time, at 80.7 of 92.8 cycles by the specification's arithmetic.
     - Channel-rate arithmetic in the specification and the chip rate run (``runs/chip_rate.md``): send reads 2.20 to 2.22 Gb/s per node; the receive channel was busy 90.5 to 91.6 of 92.8 cycles.
   * - R45
     - A host memory write whose header was already offered when the engine left reset was taken in the first cycle, while the host channel still held its ready low, so the header beat came back as the first data word and the last beat was never taken.
     - H
     - The host channel takes a header only once it is running, in the same cycle as its ready.
     - ``engine_reset`` case of ``make test-engine``, the engine's own testbench written from the specification.
   * - R46
     - A send doorbell to an empty queue that is cut before its first whole entry (a time-out or a host reset in mid-doorbell) put the queue pair on the scheduler with no entry linked, so the engine sent stale entries, freed pool slots twice and wrapped ``QP_SEND_STATE``.
     - H
     - The queue pair joins the scheduler only when the doorbell linked at least one entry.
     - ``make test-cut-doorbell`` (in CI), which also fails on the engine without the guard.
   * - R47
     - One asynchronous reset request per domain reached synchronizers across the die, and its routed release took 9.0 to 13.7 ns against the crossing bounds of 8.00 and 13.33 ns.
     - M
     - Every synchronizer takes a two-flop request copy of its own on the reference clock, placed beside it, and the SDRAM channels synchronize their memory requests in the channel. The soft-reset hold count is two shorter, so the request still lasts 64 reference cycles at each synchronizer.
     - ``make test-infra`` (reset hold lengths), ``make check-crossing-cells`` (475 of 475 with the copies listed) and the routed crossing bounds of the release run.
   * - R48
     - The shell synthesized inside each chip netlist got different generated cell names in the two images (10,544 of 21,409 cells of the shell module), so no placement written against one image could be applied to the other.
     - H
     - Each chip netlist takes the one shell netlist in place of its own shell (``scripts/merge_shell.py``), and the 34,284 shell cells then carry the same names in both images after packing.
     - The frozen-shell flow fails on any shell cell missing from either side, and ``make check-shell-placement`` compares the routed images.
   * - R49
     - The SDRAM and RGMII transmit outputs, which switch at 125 MHz, had the pads' default slow slew, which no I/O budget allowed for.
     - M
     - The LPF sets fast slew on them, and the pin tables are generated from the LPF.
     - ``make check-pin-table`` (in CI).
   * - R50
     - A carry chain, a distributed RAM or a LUT with the flop it feeds through DI, held partly in one placement region and partly in another, could never be placed, and both nextpnr placers legalised without end.
     - H
     - ``scripts/floorplan.py`` joins each such cluster into one group and gives the group one region, and the packer's feed cells of shell carry chains belong to the shell.
     - The free-shell runs of ``runs/pnr_frozen_shell.md``, which legalise in minutes.
   * - R51
     - The packer paired a LUT that feeds several shell flops with a different flop in each image, so the compute image could not route a DI arc against the shell placement written from the service image.
     - H
     - ``make paired-flops`` lists the flops paired in one image only, and the netlist that place and route read keeps DI only on the flop beside its LUT in the shell placement. The floorplan script stops on a locked flop whose LUT is not in its slice half.
     - The compute routes of the release run (``runs/release_1.0.md``).
   * - R52
     - The host port's receive chip-reset synchronizer took the engine domain's synchronized chip reset from across the die, and the routed release took 9.95 to 14.23 ns against its 8.00 ns bound on three routes of release 1.0.
     - M
     - It takes a request copy of its own on the reference clock, as every other reset synchronizer does (17 copies).
     - ``make check-crossing-cells`` and the routed crossing bounds of the release 1.1 run.
   * - R53
     - Channel A's command reset flop and link 0's lost-lock flag had constant data, which the packer paired with its constant cell through DI, and nextpnr moved both off their frozen sites.
     - M
     - Both take their data from logic with the same behaviour.
     - ``make check-shell-placement`` on every seed of the release 1.1 run.
   * - R54
     - Channel A's rectangle was a band of 8 rows across 87 columns, and a frozen scheduler LUT sat 31 tiles from the rest of its path (``clk_memory`` 123.7 MHz).
     - M
     - Only the pin stages keep the band; the channel's core is held in X 46 to 82, Y 2 to 21.
     - The free-shell runs of ``runs/pnr_shell_1_1.md`` (``clk_memory`` 124.6 to 152.9 MHz).
   * - R55
     - Flat shell synthesis shared the register address decode of the clock unit and link port 1, and a ``clk_engine`` path crossed the die three times (19.0 of 20 ns).
     - M
     - The link ports, the host port, the clock unit and the register interconnect are kept as modules of their own.
     - ``runs/pnr_shell_1_1.md``; ``make check-shell-hashes`` holds the shell netlist.
   * - R56
     - The shell placement was frozen from a service route, and with it the compute image diverged in router2 on three seeds of four at release 1.0.
     - H
     - The shell is frozen from a compute route with the shell free in its rectangles, and the placement and its shell netlist are fixed by SHA-256 sums in the specification.
     - The release 1.1 run; ``make check-shell-hashes`` (in CI).
   * - R57
     - The timing check failed every run with "hold not analysed", because nextpnr prints its hold lines only when it finds a violation, and it would have passed a log cut inside the post-route report.
     - M
     - Hold is judged from nextpnr's own report: any hold line fails, and so does a post-route report that is missing or cut short (paths, Fmax lines, slack histogram, normal end).
     - ``make test-timing-check`` (in CI): a trimmed passing log and four spoiled copies.
   * - R58
     - Between two related clocks nextpnr 0.11 reports the safe direction of a skewed transfer as a hold violation and passes the direction that violates.
     - M
     - None in the tool. The images have no transfer that nextpnr times between related clocks; the SDRAM capture transfers rest on the hold argument of the clock and reset plan.
     - ``make hold-demo`` (in CI) shows nextpnr printing a hold line on a small design; ``runs/hold.md``.
   * - R59
     - In the cycle after a frame was written the DATA choice was not yet trusted, and a due ACK went out alone ahead of the DATA frame that would have carried it (15 in the release 1.0 rate run, at most 0.06% of wire time).
     - M
     - A due ACK is held for that cycle while a written frame waits; an idle repeat ACK is not held.
     - ``ack_ahead`` in ``make test-link``; 0 standalone ACKs in the chip rate run against 7 without the hold.
   * - R60
     - The peer closed its handshake and was reset before any of its epoch-1 frames reached the survivor (within the ACK delay, or with those frames lost), so the survivor never saw a new epoch and replayed to the next life DATA that the old life had already delivered. A fetch-and-add would be applied twice.
     - H
     - A link layer sends no DATA until it has heard epoch 1 from the peer's current life.
     - ``make model-link`` (fails without the gate: a message delivered to two lives), ``epoch_lost`` in ``make test-link``.
   * - R61
     - In the service image an unaligned send longer than 4,064 bytes (or an aligned one over 3,072 bytes behind a buffered message) was published before its last read, and a read failure then sent zeros and completed ``OK``.
     - H
     - Only a job larger than the buffer is published early, its final beat waits for the last read, and a failed read raises ``link_tx_abort``: header bit 6 of the last frame, ``link_rx_error`` on the final beat. The send completes ``MEMORY_ERROR`` and the receive ``REMOTE_ERROR``, through a bounce slot too.
     - ``abort`` in ``make test-link``; ``aborted_send`` and ``aborted_receive`` in ``make test-engine``.
   * - R62
     - An abort and a cut by a new epoch both mark the final beat with ``link_rx_error``, and when the last frame holds 8 bytes or less they fall on the same beat count.
     - M
     - An aborted final payload beat is delivered as all ones, and a cut beat is zero.
     - ``abort`` in ``make test-link`` (a message of 257 to 264 bytes is not among its cases).
   * - R63
     - A ``STAMP_PRESET_HIGH`` write that met matcher traffic was acknowledged and dropped.
     - M
     - The write is held until the matcher is idle and answered then.
     - ``stamp_preset`` in ``make test-engine``.
   * - R64
     - A ``COMPLETION_OVERFLOW`` event waiting to be written was still raised after the host cleared the queue's overflow flag or set the queue up again.
     - M
     - A ``CQ_SIZE`` write or a ``CQ_STATUS`` write of 1 cancels the queue's pending event.
     - ``overflow_cancel`` in ``make test-engine``.
   * - R65
     - Every bounce slot started on a 4 KB boundary and the channels interleave every 1 KB, so every unexpected copy of up to 1 KB landed on channel A.
     - M
     - Slots lie 5 KB apart from 0x760_0000, so the starting channel alternates with the slot.
     - ``unexpected`` in ``make test-engine``; the per-channel load of the chip rate run.
   * - R66
     - The packer pairs its constant-0 and constant-1 cells each with one flop through DI, chosen by netlist order, so a different flop in each image. With that flop locked and its constant cell free, nextpnr moved the locked shell flop with the cell (a channel A byte-lane reset flop in every service route of the first release 1.1 run), and the annealing refinement stopped on an assertion on four of six compute seeds.
     - H
     - ``scripts/floorplan.py`` binds a constant cell that the packer paired with a locked shell flop to the LUT site of the flop's slice half, and stops if that site is taken.
     - ``make check-shell-placement`` in the release run; the compute seeds of ``runs/pnr_shell_1_1.md`` that passed the refinement only with it.
   * - R67
     - A memory reset on the sending node cut the first 1 KB read of an unaligned 4,096-byte send in the service image, and the top-level case waited for an abort on the link that never came. The message had not started, because the reader hands such a job to the streamer only once its buffer is full (after the fourth read), so the specified outcome applies: nothing is sent, the send completes ``MEMORY_ERROR`` and the peer's receive stays posted.
     - M
     - None in the design; the case expected the wrong outcome. ``service_abort`` now checks the specified one, and ``service_abort_late`` cuts the fourth read after the message has started and checks the abort path with a posted receive and through the unexpected list.
     - ``service_abort`` (203 passed) and ``service_abort_late`` (194 passed) in ``make test-top-long``, service image (``runs/top_cases.md``).
   * - R68
     - The interface document says that a ninth link event of one port is lost while the event writer is held, but the completion unit queues up to eight event requests of every source behind the writer, and one memory reset did not hold the writer long enough to fill either queue.
     - M
     - Open: the stated capacity must count both queues.
     - ``event_fifo`` in ``make test-top-long`` (never filled the FIFO; the case now fails when fewer than nine events are held).
   * - R69
     - The host-line budget counted the doorbells and the read responses only (58% and 29%), and the chip rate run measured 65 to 66% and 45 to 48%: the budget left out each doorbell's response and each read's request, and the testbench host read completions every 30 us in short reads and rang part-full doorbells.
     - M
     - The derivation counts every request and response: 59.9% and 33.4% at full batches, budgeted at 61% and 35% for part-full doorbells and reads (first set at 60% and 34%, and raised after a service run measured 60.1%). The testbench host reads 64 entries every 118 us and rings 32-entry doorbells, as firmware at the rate does.
     - The four host-line targets of ``make release-rate``.
   * - R70
     - A port's head waits on a full unexpected list, and fetch-and-add responses share the port's link credit with messages, so a response queued behind the held head waits with it; with requests outstanding both ways the two nodes stop until a receive is posted.
     - H
     - None in hardware, because a second credit class would change the frozen link layer. The limit is stated in the interface document and reported by the ``HEAD_WAITING`` event.
     - Not yet built; the case is listed in the tests of the fetch-and-add specification (list full with a fetch-and-add outstanding each way).
   * - R71
     - A response queued at the peer for the requester's old life reached the requester's new life after an engine reset and completed a slot of the new life.
     - H
     - The target drops the old life's requests and responses on ``PEER_EPOCH``, and the requester checks slot, generation and life of every response.
     - Not yet built; the case is listed in the tests of the fetch-and-add specification; ``make model-fetch-add`` fails without the life check (``no-life``).
   * - R72
     - A host write or a deposit to the atomic's word between its read and its write was lost.
     - M
     - The atomic unit reads only after every write already granted on the channel is acknowledged, and the write arbiter holds any other write to the atomic's 32-byte burst until the atomic's write is acknowledged.
     - Not yet built; the case is listed in the tests of the fetch-and-add specification; the model fails without either rule (``no-hold``, ``no-wait``).
   * - R73
     - A response injected while the port was inside a message split that message.
     - M
     - Responses go out at the port's next message boundary, ahead of queued sends.
     - Not yet built; the case is listed in the tests of the fetch-and-add specification (fetch-and-adds during 4 KB sends).
   * - R74
     - A peer reset completed a fetch-and-add entry twice: once from the flush and once from its late response.
     - M
     - An entry completes only from its slot, exactly once.
     - Not yet built; the case is listed in the tests of the fetch-and-add specification; the model fails with completion from the flush (``no-slot-only``).
   * - R75
     - The fix of R71 leaked: a response already in the shell's boundary slice was taken after the flush and matched slot 0, generation 0 of the new life.
     - H
     - Every request carries the host-written ``FETCH_ADD_LIFE``, and a response of another life is dropped and counted.
     - Not yet built; the case is listed in the tests of the fetch-and-add specification.
   * - R76
     - A request taken by the link after the requester's flush reached the peer's new life, and its late response completed the slot's next use.
     - H
     - Each slot has a generation bit, carried in the request and checked on the response.
     - Not yet built; the case is listed in the tests of the fetch-and-add specification; the model fails without it (``no-generation``).
   * - R77
     - Slots taken between the ``PEER_EPOCH`` event and the flush marker were failed at the marker although their requests went to the new life (found by the model).
     - H
     - Only the slots in flight before the event are failed.
     - Not yet built; the case is listed in the tests of the fetch-and-add specification; the model fails without it (``no-doomed``).
   * - R78
     - A target that took ``PEER_EPOCH`` late dropped a request of the new life, which was never answered (found by the model).
     - H
     - The target takes the event from the link event at the boundary, ahead of any frame of the new life, with a testbench assertion on that order.
     - Not yet built; the case is listed in the tests of the fetch-and-add specification; the model fails without it (``no-event-first``).
   * - R79
     - A ninth fetch-and-add, or busy slots behind a waiting head, hold the port's sends behind them.
     - M
     - None; stated in the interface document.
     - Not yet built.
   * - R80
     - The estimated growth of the engine, 1,116 LUTs (compute) and 1,212 (service), is above the limit of 720 LUTs and one block RAM.
     - M
     - Open: four reductions bring it to about 730 (the atomic write through the completion unit's client, the read through the host channel's client, a hold of the whole channel, a shared operand path).
     - ``runs/fetch_add_size.md``; measured only once the RTL exists.
   * - R81
     - A doorbell to a queue pair numbered a multiple of 8 (doorbell shift 0) passed the held word first, so every beat was one late, the last was lost and the entries went back to the pool while the doorbell was answered ``OK``.
     - H
     - With shift 0 the aligner passes the beat itself. The other hold-and-shift paths of the engine (DMA writer, send streamer) are right at shift 0.
     - ``doorbell_multiples`` and ``service_doorbell_multiples`` (``make test-top-defects``, in CI).
   * - R82
     - A bounce-slot entry of the copy channel kept its ``complete`` bit across an engine reset, so after the reset a copy that raced a 4,096-byte arrival copied the old slot's 64 bytes and completed ``OK``.
     - H
     - The copy channel sweeps its 2,048 slot entries to zero after every reset, within the engine's start-up, and takes no slot report or copy until then. The other engine tables held in RAM are rebuilt at start-up, written in full before they are linked, or read only below counters that reset.
     - ``bounce_reuse`` and ``service_bounce_reuse`` (``make test-top-defects``, in CI).
   * - R83
     - A retrain trigger that came after the peer had finished training but before this port sent a frame left the port down: the peer, with no ``START``, ``IDLE`` or ``SKIP`` heard since its own retrain, ignored the training words, and neither side had a way out.
     - H
     - A receiver that has not yet seen the peer run takes a ``TS1`` after the peer's ``TS2`` as a training request, because within one training a transmitter never goes back from ``TS2`` to ``TS1``. Both ports are up within 100 us of the last trigger (36.8 to 50.5 us measured).
     - ``retrain_late`` and ``retrain_sweep`` in the link port bench (``make test-link-retrain``, in CI, and ``make test-link-retrain-before`` on the receiver before the fix); ``late_retrain`` and ``late_retrain_window`` in ``make test-top-long``.
   * - R84
     - An acknowledgement that arrived while the send position stood at the oldest unacknowledged frame retired that frame in the cycle it was chosen, so it was sent again behind the acknowledgement, with words that the writer had overwritten.
     - M
     - A send position behind the acknowledged sequence is never chosen and is dragged forward, and the oldest frame is not retired while its body is being read.
     - The acknowledgement cases of the link layer pair testbench (``make sanity-link-layer-replay``, in CI, and ``make sanity-link-layer-replay-before`` on the link layer before the fix).
   * - R85
     - The last payload word of a DATA frame carried the node-memory bytes after the message end, onto the link and into the CRC.
     - M
     - The send streamer clears the bytes past the message end as the final beat's words are taken. The deposit, bounce-write and copy paths mask in the DMA writer.
     - ``send_padding`` (``make test-top-defects``, in CI).
   * - R86
     - A doorbell with address bit 27, 28, 29, 30 or 31 set was executed on the queue pair of bits 9:0.
     - M
     - The executor refuses a doorbell with any address bit other than 9:0 and 16 set, with ``ADDRESS_ERROR``.
     - ``doorbell_address_bits`` (``make test-top-defects``, in CI) and the address-bit loop of ``make test-host``.
   * - R87
     - A frame for the port that found the receive ring full was counted in ``FRAMES_IGNORED``, because its address and type were not decoded once it overflowed.
     - M
     - The frame store decodes the header of every open frame and stops only the ring writes at an overflow.
     - ``host_ring_full`` (``make test-top-defects``, in CI) and the ring-full case of ``make test-host``.
   * - R88
     - A host-domain reset while a register access was open cleared the interconnect but not the register bus master, so the interconnect forwarded the same access again after the reset (one write executed twice and answered once).
     - H
     - The interconnect and the acknowledge of the host port's own register block are reset with the master, by the board reset only, and the interconnect clears its cut-off marks while the host domain is in reset. The executor's hand-off to the master still meets an asynchronously asserted host reset (listed in the README).
     - ``make test-register-bus`` (in CI), 80 points of reset start and length; ``host_reset_access`` in ``make test-top-long`` checks the request that the reset drops.
   * - R89
     - ``make pnr`` and ``make bitstream`` defaulted to seed 1 for both images while the release committed another compute seed.
     - M
     - The Makefile defines each image's committed seed once, and it is the flow's default seed and the release's committed seed.
     - ``make check-committed-seeds`` (in CI) and its negative with a fixed seed.
   * - R90
     - A soft host-domain reset asserted between two ``clk_engine`` edges and cleared the host executor's flops while the register bus master and the engine request channel, which are reset by the board only, went on loading from them. A reset whose spread straddled an edge could start a register write at an address or with data that no request named (0x4100 with some bits cleared is 0x4000 or 0x0100), or send a request beat with its data partly cleared. The host stream slices, reset by the host domain too, could likewise hand the engine a half-cleared beat.
     - H
     - A soft host reset asserts on a ``clk_engine`` edge (``reset_in_step``), and ``host_in_reset`` is ``reset_host`` itself. The master, the engine channel and the host sides of the two crossing FIFOs take nothing from the host domain while it is high, and the host stream slices and the activity LED are no longer reset by it.
     - ``make check-reset-crossings`` (in CI) on the netlist of both images, with ``make check-reset-crossings-before`` on the netlist before the mend and ``make test-reset-crossings-negative``.
   * - R91
     - The engine, memory, Ethernet and link-local resets still asserted between clock edges into logic that runs on through them. A ``SOFT_RESET`` write of the engine bit followed by a node-memory write could leave the host executor in a state that waits for nothing (0110 from a mix of 0111, 1000 and 1010), so the host port answered nothing more until a board reset. A link or SDRAM register read open at the engine reset could be answered ``OK`` with some data bits cleared, and the crossing FIFOs' run and fire flops took the same kind of partial values from the memory, Ethernet and link resets.
     - H
     - Every domain reset whose clock runs while the PLLs are locked asserts on an edge of that clock (``reset_in_step``). The Ethernet receive reset asserts on a receive clock edge, and its soft request is held until the port reports it. Logic that runs on through a domain reset reads that flop itself and refuses the domain's work while it is high: the host executor and engine channel, the LED logic, the crossing FIFOs, the link ports' register and retrain logic, and the register interconnect, which answers the engine and SDRAM blocks ``BUSY`` at once during the engine reset. The link receive domain keeps an asynchronous assertion because its clock can stop.
     - ``make check-reset-crossings`` (in CI) with every domain reset in scope. The engine reset cases of ``make test-interconnect`` and its negative, and the stopped-clock receive reset of ``make test-infra``.
   * - R92
     - A peer that retrained again while the receiver searched for word alignment could leave the port down for good. Each lane kept the first shift that matched, so a lane aligned to the peer's old block phase and lanes aligned to the new one were locked together, every word was put together from two different words, and neither side ever saw a trigger.
     - H
     - A lane keeps its shift only while it keeps matching, lock needs every lane to match in one shift trial, and a lane that stops matching starts a new pass. Both ports are up within 100 us of the peer's second retrain at every point of the search (52.2 us worst measured).
     - ``retrain_search`` in the link port bench (``make test-link-retrain-search``, in CI, and ``make test-link-retrain-search-before`` on the receiver before the fix).
