# Defects at the pins, release 1.2

Nine defects were found against the interface document by two-node runs of both images and by reading the flow.
Each mend has a case that fails on the RTL before it and passes after it, written from the interface document by someone who did not write the mend.
The "before" runs used the RTL of 1722f3c (release 1.1 plus documents), the "after" runs the merged mends (489eec9 RTL, which is also the RTL of the release 1.2 run).
Times are simulated, with wall time on the loaded 15-core machine in brackets.

## Two-node cases (`tb/top`, Verilator 5.046)

| Case | Before | After |
|---|---|---|
| `doorbell_multiples` (queue pairs 0, 8, 16, 24, 32, 64, 128, 200, 248 and others) | 61 checks failed in 808 us: 2 of 11 receives posted (`6030 reads 00000002 ... expected 0000000b`), `link send 2..13 never left the engine` | 323 passed in 310 us (257 s) |
| `service_doorbell_multiples` | 65 failed in 723 us, the same failures | 341 passed in 324 us |
| `bounce_reuse`, `service_bounce_reuse` (eight unexpected 64-byte messages, engine reset, 4 KB arrival raced by its receive) | 4 failed each: every completion 0x40 long where 0x1000 was expected, `4016 of 4128 bytes at 0040000 unlike the model` | 284 passed each in 529 us |
| `send_padding` (1, 7, 9 and 300 bytes before 0xA5 bytes) | 4 failed: `link send 0 has 7 padding bytes that are not zero` | 151 passed |
| `doorbell_address_bits` and the service copy (bits 10 to 31 except 16) | 13 failed: `doorbell at 08000005 answered 0, expected 2`, bits 27 to 31 only | 152 passed in 173 us |
| `host_ring_full` and the service copy (1 KB write behind the SDRAM start, 6 frames of 930 bytes and 18 reads) | 2 failed: `FRAMES_IGNORED rose by 15`, `7 frames taken and 3 counted dropped of 25 sent` | 25 passed, `FRAMES_DROPPED` +18, `FRAMES_IGNORED` +0 |
| `late_retrain` (soft resets and `LINK_CONTROL` writes 37 to 46 us apart, 3 KB message across) | 2 failed: the `LINK_CONTROL` pair 41 us apart, `node B port 0: not up 100 us after the second retrain trigger` | 403 passed, both ends up 43 to 49 us after the second trigger |
| `late_retrain_window` (second write aimed between the two ends leaving training) | 2 failed: port 0 reset again at 43.92 us, inside its window of 43.79 to 44.02 us, and not up within 100 us | 246 passed |
| `host_reset_access` | passed (30 checks) | passed |

`host_reset_access` does not reach item 8: the host-domain reset starts before the port takes the `LINK_CONTROL` request behind it, and the link block answers in one cycle, so no access is open when the reset starts.
The case stays in the long set as a check that the dropped request does not execute.
In `late_retrain` the soft-reset pairs at 37, 40, 43 and 46 us pass without the mend too, and only the write pair at 41 us lands in the window.
The padding is checked on the engine's transmit stream into the link port, not decoded from the lanes.
CI runs `doorbell_multiples`, `bounce_reuse` and `send_padding` on the compute image and the four service cases side by side (`make test-top-defects-compute`, 11 min 26 s, and `make test-top-defects-service`, 12 min 9 s, on the loaded machine).

## Unit testbenches

| Case | Before | After |
|---|---|---|
| `retrain_late`, link port bench (A and B, `LINK_CONTROL`, `link_rx` and `link_local` resets, at 0 and 0.8 us after the peer saw eight `TS2` and after it started frames) | 12 of 179 failed: `both ports up within 100 us of the last trigger (238.5 to 244.1 us)` | 179 passed, up 41.6 to 45.9 us after the trigger |
| `retrain_sweep` (second write 2 to 46 us after the first) | 1 failed: B at 42 us, up after 240.2 us | 179 passed, up 36.8 to 50.5 us |
| acknowledgement cases, link layer pair (`+replay`) | 6 failed: `side 0 sent 1 DATA frames that side 1 had acknowledged before they were chosen`, and with the wire stalling 70% `12 to 17 words of replayed frames differ from the first sending` | 133,026 passed, 446 replays equal to their first sending |
| register bus across a host reset (80 points of block latency, reset start and length) | 20 failed: `the write open at the reset is executed at most once (2 times)` | 640 passed |
| address-bit loop and ring-full case, host testbench | all 21 doorbells answered `OK` and executed; `FRAMES_IGNORED` +1, `FRAMES_DROPPED` +0 | 817 passed |

The `link_local` points of `retrain_late` passed before the mend as well (up in 21.4 to 28.9 us), because a soft reset of `link_local` alone leaves the receiver locked and the port trains by itself.
CI runs the retrain and acknowledgement cases also on the receiver and link layer of 1722f3c and fails unless they fail there (`make test-link-retrain-before`, `make sanity-link-layer-replay-before`).

## Padding mend and routing

The first padding mend masked the output word with a registered mask (about 66 LUT4 per send channel).
A second form cleared the bytes as the words entered the byte multiplexer, one LUT level shorter before the boundary flop, at about 175 LUT4 per channel (engine 18,656 to 19,137 LUT4 in the compute image).
With it, all eight compute runs with the shell locked diverged in router2 (`runs/pnr_shell_1_2.md`), and the release uses the first form.
Both forms passed `send_padding`.

## Not run or not covered

- Item 8 at the pins, for the reason above.
- `make test-top-long` and `make test-top-faults` as a whole after the mends; the long defect cases ran alone.
- The hand-off from the host executor (host reset) to the register bus master (board reset) still meets an asynchronously asserted host reset in the cycle of an issue; no case reaches it.
